// ============================================================================
// sg13g2_slgcp_1.v
// Clock gate model for the scan shift simulation
// ============================================================================
// The cells read from Liberty lack this one, since its latch is given as a
// state table. The enable is latched while CLK is low, as in the kit's cell.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
  logic enable;

  always_latch begin
    if (!CLK)
      enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;
endmodule
