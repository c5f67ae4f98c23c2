// ============================================================================
// npd_corner_turn.sv
// Parallel beams into serial beam lanes
// ============================================================================
module npd_corner_turn
  import npd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       in_valid,
  input  logic [BEAMS*2*BEAM_W-1:0]  in_beams,
  input  slot_ctx_t                  in_ctx,
  output logic                       lane_valid,
  output logic [LANES*2*BEAM_W-1:0]  lane_beam,
  output logic [3:0]                 lane_beam_index,
  output slot_ctx_t                  lane_ctx
);

  localparam int BEAM_BITS = 2 * BEAM_W;
  localparam int INDEX_W   = $clog2(SLOT_CYCLES);
  localparam int LAST      = SLOT_CYCLES - 1;

  // --------------------------------------------------------------------------
  // Issue control and clock gate
  // --------------------------------------------------------------------------
  logic               gated_clk;
  logic               issuing_q;
  logic [INDEX_W-1:0] index_q;

  // in_valid is the transform's output flop
  npd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid | issuing_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing_q <= 1'b0;
      index_q   <= '0;
    end else if (in_valid) begin
      issuing_q <= 1'b1;
      index_q   <= '0;

      // The next slot may load in the last issue cycle, not before
      issue_overlap: assert (!issuing_q || index_q == INDEX_W'(LAST));
    end else begin
      if (index_q == INDEX_W'(LAST)) begin
        issuing_q <= 1'b0;
      end
      index_q <= index_q + 1'b1;
    end
  end

  assign lane_valid      = issuing_q;
  assign lane_beam_index = 4'(index_q);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_ctx <= '0;
    end else if (in_valid) begin
      lane_ctx <= in_ctx;
    end
  end

  // --------------------------------------------------------------------------
  // Beam shift registers, one per lane
  // --------------------------------------------------------------------------
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [BEAM_BITS-1:0] held_q [SLOT_CYCLES];

    for (genvar p = 0; p < SLOT_CYCLES; p++) begin : g_position
      localparam int BEAM = l * SLOT_CYCLES + p;

      if (p == LAST) begin : g_top
        // The top position loads on every open edge. Whatever it takes after
        // the slot's load reaches the lane output only after the last issue.
        always_ff @(posedge gated_clk or negedge rst_n) begin
          if (!rst_n) begin
            held_q[p] <= '0;
          end else begin
            held_q[p] <= in_beams[BEAM_BITS*BEAM +: BEAM_BITS];
          end
        end
      end else begin : g_shift
        always_ff @(posedge gated_clk or negedge rst_n) begin
          if (!rst_n) begin
            held_q[p] <= '0;
          end else if (in_valid) begin
            held_q[p] <= in_beams[BEAM_BITS*BEAM +: BEAM_BITS];
          end else begin
            held_q[p] <= held_q[p+1];
          end
        end
      end
    end

    assign lane_beam[BEAM_BITS*l +: BEAM_BITS] = held_q[0];
  end

endmodule
