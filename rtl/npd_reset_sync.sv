// ============================================================================
// npd_reset_sync.sv
// Two-flop reset synchronizer with scan bypass
// ============================================================================
module npd_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // Both edges of the reset pass through the flops, so the flops carry no
  // clear of their own.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // Scan bypass
  assign rst_n_out = scan_mode ? rst_n_in : stage2;

endmodule
