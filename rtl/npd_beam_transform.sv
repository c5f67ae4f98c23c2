// ============================================================================
// npd_beam_transform.sv
// Sixteen-beam spatial DFT, radix 4 by 4
// ============================================================================
module npd_beam_transform
  import npd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         in_valid,
  input  logic [ANTENNAS*2*COMB_W-1:0] in_data,
  input  slot_ctx_t                    in_ctx,
  output logic                         out_valid,
  output logic [BEAMS*2*BEAM_W-1:0]    out_beams,
  output slot_ctx_t                    out_ctx
);

  // --------------------------------------------------------------------------
  // Word widths
  // --------------------------------------------------------------------------
  localparam int RADIX   = 4;
  localparam int HALF_W  = COMB_W + 1;
  localparam int Y_W     = COMB_W + 2;
  localparam int SUM_W   = 28;
  localparam int ROUND_W = SUM_W - BEAM_SHIFT;

  // --------------------------------------------------------------------------
  // Valid pipeline and clock gate
  // --------------------------------------------------------------------------
  logic [3:0] valid_q;
  logic       gate_enable;
  logic       gated_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[2:0], in_valid};
    end
  end

  // Slots come at least SLOT_CYCLES apart. One closer than four cycles would
  // replace the held output before out_valid.
  slot_spacing: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(in_valid && (|valid_q[2:0])));

  assign out_valid = valid_q[3];

  // Two register ranks carry the data. The gate opens only for the edges that
  // end the in_valid and valid_q[0] cycles, so the beams are ready two cycles
  // after in_valid and held through out_valid. in_valid comes straight from
  // the combiner's output flop.
  assign gate_enable = in_valid | valid_q[0];

  npd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Context
  // --------------------------------------------------------------------------
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_ctx <= '0;
    end else if (in_valid) begin
      out_ctx <= in_ctx;
    end
  end

  // --------------------------------------------------------------------------
  // First stage: 4-point DFTs over n1, antenna n = 4 n1 + n2
  // --------------------------------------------------------------------------
  logic signed [Y_W-1:0] y_re [RADIX][RADIX];
  logic signed [Y_W-1:0] y_im [RADIX][RADIX];

  for (genvar n2 = 0; n2 < RADIX; n2++) begin : g_first
    logic signed [COMB_W-1:0] x_re [RADIX];
    logic signed [COMB_W-1:0] x_im [RADIX];
    logic signed [HALF_W-1:0] a_re [RADIX];
    logic signed [HALF_W-1:0] a_im [RADIX];

    for (genvar n1 = 0; n1 < RADIX; n1++) begin : g_antenna
      assign x_re[n1] = in_data[2*COMB_W*(RADIX*n1+n2) +: COMB_W];
      assign x_im[n1] = in_data[2*COMB_W*(RADIX*n1+n2)+COMB_W +: COMB_W];
    end

    // Radix-2 butterflies
    assign a_re[0] = HALF_W'(x_re[0]) + HALF_W'(x_re[2]);
    assign a_im[0] = HALF_W'(x_im[0]) + HALF_W'(x_im[2]);
    assign a_re[1] = HALF_W'(x_re[0]) - HALF_W'(x_re[2]);
    assign a_im[1] = HALF_W'(x_im[0]) - HALF_W'(x_im[2]);
    assign a_re[2] = HALF_W'(x_re[1]) + HALF_W'(x_re[3]);
    assign a_im[2] = HALF_W'(x_im[1]) + HALF_W'(x_im[3]);
    assign a_re[3] = HALF_W'(x_re[1]) - HALF_W'(x_re[3]);
    assign a_im[3] = HALF_W'(x_im[1]) - HALF_W'(x_im[3]);

    // Y(k1) with the trivial rotations (-j)^(k1 n1)
    assign y_re[0][n2] = Y_W'(a_re[0]) + Y_W'(a_re[2]);
    assign y_im[0][n2] = Y_W'(a_im[0]) + Y_W'(a_im[2]);
    assign y_re[2][n2] = Y_W'(a_re[0]) - Y_W'(a_re[2]);
    assign y_im[2][n2] = Y_W'(a_im[0]) - Y_W'(a_im[2]);
    assign y_re[1][n2] = Y_W'(a_re[1]) + Y_W'(a_im[3]);
    assign y_im[1][n2] = Y_W'(a_im[1]) - Y_W'(a_re[3]);
    assign y_re[3][n2] = Y_W'(a_re[1]) - Y_W'(a_im[3]);
    assign y_im[3][n2] = Y_W'(a_im[1]) + Y_W'(a_re[3]);
  end

  // --------------------------------------------------------------------------
  // Middle twiddles Wr(k1 n2), registered in their narrowest exact form
  // --------------------------------------------------------------------------
  logic signed [SUM_W-1:0] z_re [RADIX][RADIX];
  logic signed [SUM_W-1:0] z_im [RADIX][RADIX];

  for (genvar k1 = 0; k1 < RADIX; k1++) begin : g_twiddle
    for (genvar n2 = 0; n2 < RADIX; n2++) begin : g_point
      localparam int M = k1 * n2;

      if (M == 0) begin : g_unity
        logic signed [Y_W-1:0] product_re_q;
        logic signed [Y_W-1:0] product_im_q;

        always_ff @(posedge gated_clk or negedge rst_n) begin
          if (!rst_n) begin
            product_re_q <= '0;
            product_im_q <= '0;
          end else begin
            product_re_q <= y_re[k1][n2];
            product_im_q <= y_im[k1][n2];
          end
        end

        assign z_re[k1][n2] = SUM_W'(product_re_q) <<< 10;
        assign z_im[k1][n2] = SUM_W'(product_im_q) <<< 10;
      end else if (M == 4) begin : g_minus_j
        // Y(2, 2) stays within +-16382, so its negation fits
        logic signed [Y_W-1:0] product_re_q;
        logic signed [Y_W-1:0] product_im_q;

        always_ff @(posedge gated_clk or negedge rst_n) begin
          if (!rst_n) begin
            product_re_q <= '0;
            product_im_q <= '0;
          end else begin
            product_re_q <= y_im[k1][n2];
            product_im_q <= -y_re[k1][n2];
          end
        end

        assign z_re[k1][n2] = SUM_W'(product_re_q) <<< 10;
        assign z_im[k1][n2] = SUM_W'(product_im_q) <<< 10;
      end else if (M == 2 || M == 6) begin : g_diagonal
        // Wr(2) = 724 (1 - j) and Wr(6) = -724 (1 + j) need one constant
        // product per component, taken on the sum and difference of I and Q.
        // The factor 4 of 724 = 4 x 181 is applied after the register.
        localparam int PRODUCT_W = Y_W + 9;
        localparam logic signed [PRODUCT_W-1:0] SCALE = PRODUCT_W'(181);
        logic signed [PRODUCT_W-1:0] sum;
        logic signed [PRODUCT_W-1:0] difference;
        logic signed [PRODUCT_W-1:0] product_re;
        logic signed [PRODUCT_W-1:0] product_im;
        logic signed [PRODUCT_W-1:0] product_re_q;
        logic signed [PRODUCT_W-1:0] product_im_q;

        assign sum        = PRODUCT_W'(y_re[k1][n2]) + PRODUCT_W'(y_im[k1][n2]);
        assign difference = PRODUCT_W'(y_im[k1][n2]) - PRODUCT_W'(y_re[k1][n2]);

        if (M == 2) begin : g_plus
          assign product_re = sum * SCALE;
          assign product_im = difference * SCALE;
        end else begin : g_minus
          assign product_re = difference * SCALE;
          assign product_im = -(sum * SCALE);
        end

        always_ff @(posedge gated_clk or negedge rst_n) begin
          if (!rst_n) begin
            product_re_q <= '0;
            product_im_q <= '0;
          end else begin
            product_re_q <= product_re;
            product_im_q <= product_im;
          end
        end

        assign z_re[k1][n2] = SUM_W'(product_re_q) <<< 2;
        assign z_im[k1][n2] = SUM_W'(product_im_q) <<< 2;
      end else begin : g_general
        // Wr(1) = 946 - 392j, Wr(3) = 392 - 946j and Wr(9) = -946 + 392j have
        // even components. The products are formed with the halves, and their
        // lowest bit, always 0, is not stored.
        localparam int PRODUCT_W = Y_W + 10;
        localparam logic signed [PRODUCT_W-1:0] HALF_RE = PRODUCT_W'((M == 1) ? 473 : (M == 3) ? 196 : -473);
        localparam logic signed [PRODUCT_W-1:0] HALF_IM = PRODUCT_W'((M == 1) ? -196 : (M == 3) ? -473 : 196);
        logic signed [PRODUCT_W-1:0] wide_re;
        logic signed [PRODUCT_W-1:0] wide_im;
        logic signed [PRODUCT_W-1:0] product_re_q;
        logic signed [PRODUCT_W-1:0] product_im_q;

        assign wide_re = PRODUCT_W'(y_re[k1][n2]);
        assign wide_im = PRODUCT_W'(y_im[k1][n2]);

        always_ff @(posedge gated_clk or negedge rst_n) begin
          if (!rst_n) begin
            product_re_q <= '0;
            product_im_q <= '0;
          end else begin
            product_re_q <= wide_re * HALF_RE - wide_im * HALF_IM;
            product_im_q <= wide_re * HALF_IM + wide_im * HALF_RE;
          end
        end

        assign z_re[k1][n2] = SUM_W'(product_re_q) <<< 1;
        assign z_im[k1][n2] = SUM_W'(product_im_q) <<< 1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Second stage: 4-point DFTs over n2, beam k = k1 + 4 k2
  // --------------------------------------------------------------------------
  logic signed [SUM_W-1:0] sum_re [BEAMS];
  logic signed [SUM_W-1:0] sum_im [BEAMS];

  for (genvar k1 = 0; k1 < RADIX; k1++) begin : g_second
    logic signed [SUM_W-1:0] b_re [RADIX];
    logic signed [SUM_W-1:0] b_im [RADIX];

    assign b_re[0] = z_re[k1][0] + z_re[k1][2];
    assign b_im[0] = z_im[k1][0] + z_im[k1][2];
    assign b_re[1] = z_re[k1][0] - z_re[k1][2];
    assign b_im[1] = z_im[k1][0] - z_im[k1][2];
    assign b_re[2] = z_re[k1][1] + z_re[k1][3];
    assign b_im[2] = z_im[k1][1] + z_im[k1][3];
    assign b_re[3] = z_re[k1][1] - z_re[k1][3];
    assign b_im[3] = z_im[k1][1] - z_im[k1][3];

    assign sum_re[k1]           = b_re[0] + b_re[2];
    assign sum_im[k1]           = b_im[0] + b_im[2];
    assign sum_re[k1+2*RADIX]   = b_re[0] - b_re[2];
    assign sum_im[k1+2*RADIX]   = b_im[0] - b_im[2];
    assign sum_re[k1+RADIX]     = b_re[1] + b_im[3];
    assign sum_im[k1+RADIX]     = b_im[1] - b_re[3];
    assign sum_re[k1+3*RADIX]   = b_re[1] - b_im[3];
    assign sum_im[k1+3*RADIX]   = b_im[1] + b_re[3];
  end

  // --------------------------------------------------------------------------
  // Round half away from zero, saturate, register
  // --------------------------------------------------------------------------
  localparam logic [BEAM_W-1:0] BEAM_MAX = {1'b0, {(BEAM_W-1){1'b1}}};
  localparam logic [BEAM_W-1:0] BEAM_MIN = {1'b1, {(BEAM_W-1){1'b0}}};

  logic [BEAMS*2*BEAM_W-1:0] beams;

  for (genvar k = 0; k < BEAMS; k++) begin : g_round
    logic signed [SUM_W-1:0] component [2];

    assign component[0] = sum_re[k];
    assign component[1] = sum_im[k];

    for (genvar c = 0; c < 2; c++) begin : g_component
      logic signed [SUM_W-1:0]   value;
      logic                      negative;
      logic                      carry;
      logic signed [ROUND_W-1:0] rounded;
      logic                      high;
      logic                      low;

      assign value    = component[c];
      assign negative = value[SUM_W-1];

      // Ties round away from zero, so a negative tie takes no carry
      assign carry    = value[BEAM_SHIFT-1] & (~negative | (|value[BEAM_SHIFT-2:0]));
      assign rounded  = value[SUM_W-1:BEAM_SHIFT] + ROUND_W'(carry);

      assign high = ~rounded[ROUND_W-1] & (|rounded[ROUND_W-2:BEAM_W-1]);
      assign low  = rounded[ROUND_W-1] & ~(&rounded[ROUND_W-2:BEAM_W-1]);

      assign beams[2*BEAM_W*k+BEAM_W*c +: BEAM_W] = high ? BEAM_MAX : low ? BEAM_MIN : rounded[BEAM_W-1:0];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_beams <= '0;
    end else begin
      out_beams <= beams;
    end
  end

endmodule
