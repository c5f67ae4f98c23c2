// ============================================================================
// npd_sram_sp.sv
// Single-port 512x32 macro with registered read data
// ============================================================================
module npd_sram_sp
  import npd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   enable,
  input  logic                   write,
  input  logic [BANK_ADDR_W-1:0] addr,
  input  logic [BANK_DATA_W-1:0] wdata,
  output logic [BANK_DATA_W-1:0] rdata
);

  logic [BANK_DATA_W-1:0] macro_dout;

  // Read when enabled and not writing; no write-through
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({BANK_DATA_W{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({BANK_ADDR_W{1'b0}}),
    .A_BIST_DIN  ({BANK_DATA_W{1'b0}}),
    .A_BIST_BM   ({BANK_DATA_W{1'b0}})
  );

  // Read data register at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= macro_dout;
    end
  end

endmodule
