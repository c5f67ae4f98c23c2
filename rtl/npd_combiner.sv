// ============================================================================
// npd_combiner.sv
// Five-symbol sum per antenna and component
// ============================================================================
module npd_combiner
  import npd_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           beat_valid,
  input  logic [ANTENNAS*2*SAMPLE_W-1:0] beat_data,
  input  logic [2:0]                     beat_symbol,
  input  slot_ctx_t                      beat_ctx,
  output logic                           comb_valid,
  output logic [ANTENNAS*2*COMB_W-1:0]   comb_data,
  output slot_ctx_t                      comb_ctx
);

  // Four symbols of 10 bits fit into 12 bits, so the running sum is one bit
  // narrower than the complete one.
  localparam int PARTIAL_W = COMB_W - 1;
  localparam int COMPONENTS  = ANTENNAS * 2;

  logic first;
  logic last;

  assign first = (beat_symbol == 3'd0);
  assign last  = (beat_symbol == 3'(SYMBOLS - 1));

  // --------------------------------------------------------------------------
  // Per-component adders
  // --------------------------------------------------------------------------
  for (genvar i = 0; i < COMPONENTS; i++) begin : g_component
    logic signed [SAMPLE_W-1:0]  sample;
    logic signed [PARTIAL_W-1:0] partial_q;
    logic signed [COMB_W-1:0]    total;

    assign sample = beat_data[SAMPLE_W*i +: SAMPLE_W];
    assign total  = (first ? '0 : COMB_W'(partial_q)) + COMB_W'(sample);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        partial_q <= '0;
      end else if (beat_valid && !last) begin
        partial_q <= total[PARTIAL_W-1:0];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        comb_data[COMB_W*i +: COMB_W] <= '0;
      end else if (beat_valid && last) begin
        comb_data[COMB_W*i +: COMB_W] <= total;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Valid and context
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_valid <= 1'b0;
      comb_ctx   <= '0;
    end else begin
      comb_valid <= beat_valid && last;
      if (beat_valid && last) begin
        comb_ctx <= beat_ctx;
      end
    end
  end

  // Checked only once the synchronized reset is known, so that a four-state
  // start does not trip it
  symbol_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !beat_valid || beat_symbol < 3'(SYMBOLS));

endmodule
