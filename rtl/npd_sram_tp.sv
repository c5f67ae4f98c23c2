// ============================================================================
// npd_sram_tp.sv
// Two-port 512x32 macro, read on A, write on B
// ============================================================================
module npd_sram_tp
  import npd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   rd_en,
  input  logic [BANK_ADDR_W-1:0] rd_addr,
  output logic [BANK_DATA_W-1:0] rdata,
  input  logic                   wr_en,
  input  logic [BANK_ADDR_W-1:0] wr_addr,
  input  logic [BANK_DATA_W-1:0] wdata
);

  logic [BANK_DATA_W-1:0] macro_dout;

  // Port B never reads, so its output stays open
  /* verilator lint_off PINCONNECTEMPTY */
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (rd_en),
    .A_WEN       (1'b0),
    .A_REN       (rd_en),
    .A_ADDR      (rd_addr),
    .A_DIN       ({BANK_DATA_W{1'b0}}),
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
    .A_BIST_BM   ({BANK_DATA_W{1'b0}}),
    .B_CLK       (clk),
    .B_MEN       (wr_en),
    .B_WEN       (wr_en),
    .B_REN       (1'b0),
    .B_ADDR      (wr_addr),
    .B_DIN       (wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({BANK_DATA_W{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ({BANK_ADDR_W{1'b0}}),
    .B_BIST_DIN  ({BANK_DATA_W{1'b0}}),
    .B_BIST_BM   ({BANK_DATA_W{1'b0}})
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Read data register at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= macro_dout;
    end
  end

endmodule
