// ============================================================================
// RM_IHPSG13_1P_512x32_c2_bm_bist.sv
// Single-port 512x32 macro model with injected faults
// ============================================================================
module RM_IHPSG13_1P_512x32_c2_bm_bist
  import npd_mbist_fault_pkg::*;
(
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        A_DLY,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  fault_t      fault;
  logic [31:0] memory [512];
  logic [31:0] read_data;

  // Every word starts at 0, so that the expected first fail of a fault that
  // depends on the old contents is known
  initial begin
    fault = chosen($sformatf("%m"));
    foreach (memory[i]) begin
      memory[i] = '0;
    end
    read_data = '0;
  end

  // BIST_EN selects clock, enables, address, data and mask
  wire        clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [8:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [31:0] mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  // A write with the read enable high also drives the output
  always @(posedge clock) begin
    logic [31:0] word;
    if (enable && write) begin
      word = stored(fault, int'(address), memory[address], (memory[address] & ~mask) | (data & mask));
      memory[address] <= word;
      if (aliased(fault, int'(address))) begin
        memory[fault.address] <= (memory[fault.address] & ~mask) | (data & mask);
      end
      if (read) begin
        read_data <= word;
      end
    end else if (enable && read) begin
      read_data <= read_value(fault, int'(address), memory[address]);
    end
  end

  assign A_DOUT = read_data;

endmodule
