// ============================================================================
// npd_lane.sv
// Differential multiply-accumulate for one beam lane
// ============================================================================
module npd_lane
  import npd_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Beams from the corner turn; arriving is high in the cycle before valid
  input  logic                                arriving,
  input  logic                                valid,
  input  logic [2*BEAM_W-1:0]                 beam,
  // Index bit 3 picks the bank lane only at LANES = 1, and carrier and
  // last_slot pass the lanes by
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                          beam_index,
  input  slot_ctx_t                           ctx,
  /* verilator lint_on UNUSEDSIGNAL */

  // Beam-group buffer: write parity ctx.parity, read the other parity
  output logic                                bgbuf_valid,
  output logic                                bgbuf_lane,
  output logic                                bgbuf_parity,
  output logic                                bgbuf_read,
  output logic [BANK_ADDR_W-1:0]              bgbuf_write_addr,
  output logic [BANK_ADDR_W-1:0]              bgbuf_read_addr,
  output logic [BANK_DATA_W-1:0]              bgbuf_write_data,
  input  logic [1:0][1:0][BANK_DATA_W-1:0]    bgbuf_read_data,

  // Accumulators: port A reads, port B writes
  output logic                                acc_read,
  output logic                                acc_read_lane,
  output logic                                acc_read_hop6,
  output logic [BANK_ADDR_W-1:0]              acc_read_addr,
  input  logic [1:0][1:0][BANK_DATA_W-1:0]    acc_read_data,
  output logic                                acc_write,
  output logic                                acc_write_lane,
  output logic                                acc_write_hop6,
  output logic [BANK_ADDR_W-1:0]              acc_write_addr,
  output logic [BANK_DATA_W-1:0]              acc_write_data,

  output logic                                busy
);

  localparam int MUL_W = 2 * BEAM_W;
  localparam int SUM_W = MUL_W + 1;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  logic gate_enable;
  logic gate_enable_next;
  logic gated_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= gate_enable_next;
    end
  end

  npd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Beam-group buffer access
  // --------------------------------------------------------------------------
  logic       bank_lane;
  logic [2:0] beam_in_lane;

  if (LANES == 2) begin : g_fixed_lane
    assign bank_lane = LANE[0];
  end else begin : g_beam_lane
    assign bank_lane = beam_index[3];
  end

  assign beam_in_lane     = beam_index[2:0];

  assign bgbuf_valid      = valid;
  assign bgbuf_lane       = bank_lane;
  assign bgbuf_parity     = ctx.parity;
  assign bgbuf_read       = valid && ctx.product_en;
  assign bgbuf_write_addr = {ctx.subcarrier, beam_in_lane};
  assign bgbuf_read_addr  = {ctx.prev_subcarrier, beam_in_lane};
  assign bgbuf_write_data = {{(BANK_DATA_W - MUL_W){1'b0}}, beam};

  // --------------------------------------------------------------------------
  // Stages 1 and 2: wait for the previous beam
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic       lane;
    logic       hop6;
    logic [5:0] candidate;
    logic [2:0] beam_in_lane;
  } target_t;

  typedef struct packed {
    target_t    target;
    logic       first;
  } op_t;

  // The bank lane is a constant at two lanes. Taking it from the parameter
  // rather than from the pipeline flops, which reset to 0, lets synthesis
  // drop those flops and the wider read-data multiplexers in lane 1.
  function automatic logic lane_of(input logic stored_lane);
    return (LANES == 2) ? LANE[0] : stored_lane;
  endfunction

  logic                     valid1;
  logic                     valid2;
  op_t                      op1;
  op_t                      op2;
  logic                     minus1;
  logic                     read_parity1;
  logic                     read_parity2;
  logic [MUL_W-1:0]         beam1;
  logic signed [BEAM_W-1:0] current_i1;
  logic signed [BEAM_W-1:0] current_q1;
  op_t                      op_in;

  assign op_in.target.lane         = bank_lane;
  assign op_in.target.hop6         = ctx.hop6;
  assign op_in.target.candidate    = ctx.candidate;
  assign op_in.target.beam_in_lane = beam_in_lane;
  assign op_in.first               = ctx.first;

  assign current_i1 = beam1[BEAM_W-1:0];
  assign current_q1 = beam1[MUL_W-1:BEAM_W];

  // The current beam is known two cycles before the previous one, so it
  // becomes the weight of the products. A minus hop negates the imaginary
  // weights, which conjugates the product.
  logic signed [BEAM_W-1:0] real_weight_i2;
  logic signed [BEAM_W-1:0] real_weight_q2;
  logic signed [BEAM_W:0]   imag_weight_i2;
  logic signed [BEAM_W:0]   imag_weight_q2;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1         <= 1'b0;
      valid2         <= 1'b0;
      op1            <= '0;
      op2            <= '0;
      minus1         <= 1'b0;
      read_parity1   <= 1'b0;
      read_parity2   <= 1'b0;
      beam1          <= '0;
      real_weight_i2 <= '0;
      real_weight_q2 <= '0;
      imag_weight_i2 <= '0;
      imag_weight_q2 <= '0;
    end else begin
      valid1         <= valid && ctx.product_en;
      valid2         <= valid1;
      op1            <= op_in;
      op2            <= op1;
      minus1         <= ctx.minus;
      read_parity1   <= !ctx.parity;
      read_parity2   <= read_parity1;
      beam1          <= beam;
      real_weight_i2 <= current_i1;
      real_weight_q2 <= current_q1;
      if (minus1) begin
        imag_weight_i2 <= -(BEAM_W + 1)'(current_q1);
        imag_weight_q2 <= (BEAM_W + 1)'(current_i1);
      end else begin
        imag_weight_i2 <= (BEAM_W + 1)'(current_q1);
        imag_weight_q2 <= -(BEAM_W + 1)'(current_i1);
      end
    end
  end

  // Accumulator read, timed so its data meets the product
  assign acc_read      = valid2 && !op2.first;
  assign acc_read_lane = lane_of(op2.target.lane);
  assign acc_read_hop6 = op2.target.hop6;
  assign acc_read_addr = {op2.target.candidate, op2.target.beam_in_lane};

  // --------------------------------------------------------------------------
  // Stage 3: partial products and carry-save reduction
  // --------------------------------------------------------------------------
  // Each row is one weight bit times a component of the previous beam. Its
  // sign bit is inverted so that no row needs sign extension, and one
  // constant row pays the inversions back. The sum is taken modulo 2^SUM_W,
  // which holds every result, and leaves the tree in carry-save form.
  localparam int TREE_ROWS = 2 * (BEAM_W + 1) + 2;

  function automatic logic [SUM_W-1:0] weight_constant(input int weight_bits);
    logic [SUM_W-1:0] total;
    total = '0;
    for (int k = 0; k < weight_bits; k++) begin
      total = total - (SUM_W'(1) << (BEAM_W - 1 + k));
    end
    return total + total;
  endfunction

  localparam logic [SUM_W-1:0] REAL_CONSTANT = weight_constant(BEAM_W);
  localparam logic [SUM_W-1:0] IMAG_CONSTANT = weight_constant(BEAM_W + 1);

  function automatic logic [SUM_W-1:0] product_row(input logic              select,
                                                   input logic              negative,
                                                   input logic [BEAM_W-1:0] value,
                                                   input int                shift);
    logic [BEAM_W-1:0] term;
    logic [BEAM_W-1:0] picked;
    term   = negative ? ~value : value;
    picked = select ? term : '0;
    return SUM_W'({~picked[BEAM_W-1], picked[BEAM_W-2:0]}) << shift;
  endfunction

  // Rows left after a number of 3:2 levels
  function automatic int rows_after(input int levels);
    int count;
    count = TREE_ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int TREE_LEVELS = tree_levels();

  logic [MUL_W-1:0]                     previous_beam;
  logic [BEAM_W-1:0]                    previous_i;
  logic [BEAM_W-1:0]                    previous_q;
  logic [1:0][TREE_ROWS-1:0][SUM_W-1:0] tree_rows;

  assign previous_beam = bgbuf_read_data[lane_of(op2.target.lane)][read_parity2][MUL_W-1:0];
  assign previous_i    = previous_beam[BEAM_W-1:0];
  assign previous_q    = previous_beam[MUL_W-1:BEAM_W];

  always_comb begin
    tree_rows = '0;

    // Real part, two spare rows stay zero
    for (int k = 0; k < BEAM_W; k++) begin
      tree_rows[0][k]          = product_row(real_weight_i2[k], k == BEAM_W - 1, previous_i, k);
      tree_rows[0][BEAM_W + k] = product_row(real_weight_q2[k], k == BEAM_W - 1, previous_q, k);
    end
    tree_rows[0][2*BEAM_W]     = SUM_W'({real_weight_i2[BEAM_W-1] & real_weight_q2[BEAM_W-1],
                                         real_weight_i2[BEAM_W-1] ^ real_weight_q2[BEAM_W-1]}) << (BEAM_W - 1);
    tree_rows[0][2*BEAM_W + 1] = REAL_CONSTANT;

    // Imaginary part
    for (int k = 0; k <= BEAM_W; k++) begin
      tree_rows[1][k]              = product_row(imag_weight_i2[k], k == BEAM_W, previous_i, k);
      tree_rows[1][BEAM_W + 1 + k] = product_row(imag_weight_q2[k], k == BEAM_W, previous_q, k);
    end
    tree_rows[1][2*BEAM_W + 2] = SUM_W'({imag_weight_i2[BEAM_W] & imag_weight_q2[BEAM_W],
                                         imag_weight_i2[BEAM_W] ^ imag_weight_q2[BEAM_W]}) << BEAM_W;
    tree_rows[1][2*BEAM_W + 3] = IMAG_CONSTANT;
  end

  // Carry-save tree, one per part
  logic [1:0][1:0][SUM_W-1:0] tree_out;

  for (genvar t = 0; t < 2; t++) begin : g_tree
    for (genvar level = 0; level <= TREE_LEVELS; level++) begin : g_level
      localparam int COUNT = rows_after(level);
      logic [COUNT-1:0][SUM_W-1:0] rows;

      if (level == 0) begin : g_input
        assign rows = tree_rows[t];
      end else begin : g_reduce
        localparam int ABOVE  = rows_after(level - 1);
        localparam int GROUPS = ABOVE / 3;
        logic [ABOVE-1:0][SUM_W-1:0] above;

        assign above = g_level[level - 1].rows;

        for (genvar g = 0; g < GROUPS; g++) begin : g_compress
          assign rows[2*g]     = above[3*g] ^ above[3*g + 1] ^ above[3*g + 2];
          assign rows[2*g + 1] = ((above[3*g] & above[3*g + 1])
                                | (above[3*g] & above[3*g + 2])
                                | (above[3*g + 1] & above[3*g + 2])) << 1;
        end
        for (genvar r = 3 * GROUPS; r < ABOVE; r++) begin : g_pass
          assign rows[2*GROUPS + r - 3*GROUPS] = above[r];
        end
      end
    end

    assign tree_out[t] = g_level[TREE_LEVELS].rows;
  end

  logic                       valid3;
  op_t                        op3;
  logic [1:0][1:0][SUM_W-1:0] sum_pair3;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid3    <= 1'b0;
      op3       <= '0;
      sum_pair3 <= '0;
    end else begin
      valid3    <= valid2;
      op3       <= op2;
      sum_pair3 <= tree_out;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: carry-propagate add, round and saturate
  // --------------------------------------------------------------------------
  function automatic logic signed [PROD_W-1:0] round_sat(input logic signed [SUM_W-1:0] value);
    logic signed [SUM_W-1:0] rounded;
    logic signed [SUM_W-1:0] shifted;
    rounded = value + SUM_W'(1 << (PROD_SHIFT - 1)) - SUM_W'(value < 0);
    shifted = rounded >>> PROD_SHIFT;
    if (shifted > SUM_W'((1 << (PROD_W - 1)) - 1)) begin
      return PROD_W'((1 << (PROD_W - 1)) - 1);
    end else if (shifted < -SUM_W'(1 << (PROD_W - 1))) begin
      return PROD_W'(1 << (PROD_W - 1));
    end
    return shifted[PROD_W-1:0];
  endfunction

  logic signed [SUM_W-1:0] product_real;
  logic signed [SUM_W-1:0] product_imag;

  assign product_real = sum_pair3[0][0] + sum_pair3[0][1];
  assign product_imag = sum_pair3[1][0] + sum_pair3[1][1];

  logic                     valid4;
  target_t                  target4;
  logic                     first4;
  logic signed [PROD_W-1:0] product_i4;
  logic signed [PROD_W-1:0] product_q4;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid4     <= 1'b0;
      target4    <= '0;
      first4     <= 1'b0;
      product_i4 <= '0;
      product_q4 <= '0;
    end else begin
      valid4     <= valid3;
      target4    <= op3.target;
      first4     <= op3.first;
      product_i4 <= round_sat(product_real);
      product_q4 <= round_sat(product_imag);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5: saturating accumulate, or store on the first write
  // --------------------------------------------------------------------------
  function automatic logic signed [ACC_W-1:0] add_sat(input logic signed [ACC_W-1:0]  total,
                                                      input logic signed [PROD_W-1:0] term);
    logic signed [ACC_W:0] sum;
    sum = {total[ACC_W-1], total} + (ACC_W + 1)'(term);
    if (sum[ACC_W] != sum[ACC_W-1]) begin
      return sum[ACC_W] ? {1'b1, {(ACC_W - 1){1'b0}}} : {1'b0, {(ACC_W - 1){1'b1}}};
    end
    return sum[ACC_W-1:0];
  endfunction

  logic [BANK_DATA_W-1:0]  stored;
  logic signed [ACC_W-1:0] stored_i;
  logic signed [ACC_W-1:0] stored_q;

  assign stored   = acc_read_data[lane_of(target4.lane)][target4.hop6];
  assign stored_i = stored[ACC_W-1:0];
  assign stored_q = stored[2*ACC_W-1:ACC_W];

  logic                    valid5;
  target_t                 target5;
  logic signed [ACC_W-1:0] sum_i5;
  logic signed [ACC_W-1:0] sum_q5;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid5  <= 1'b0;
      target5 <= '0;
      sum_i5  <= '0;
      sum_q5  <= '0;
    end else begin
      valid5  <= valid4;
      target5 <= target4;
      if (first4) begin
        sum_i5 <= ACC_W'(product_i4);
        sum_q5 <= ACC_W'(product_q4);
      end else begin
        sum_i5 <= add_sat(stored_i, product_i4);
        sum_q5 <= add_sat(stored_q, product_q4);
      end
    end
  end

  assign acc_write      = valid5;
  assign acc_write_lane = lane_of(target5.lane);
  assign acc_write_hop6 = target5.hop6;
  assign acc_write_addr = {target5.candidate, target5.beam_in_lane};
  assign acc_write_data = {sum_q5, sum_i5};

  // --------------------------------------------------------------------------
  // Activity
  // --------------------------------------------------------------------------
  assign busy             = valid || valid1 || valid2 || valid3 || valid4 || valid5;
  assign gate_enable_next = arriving || busy;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst_n) begin
      // The gate must already be open when a beam arrives
      assert (!valid || gate_enable);

      // No accumulator read while a write to that address is in flight
      if (acc_read) begin
        assert (!(valid3 && (op3.target == op2.target)));
        assert (!(valid4 && (target4 == op2.target)));
        assert (!(valid5 && (target5 == op2.target)));
      end
    end
  end

endmodule
