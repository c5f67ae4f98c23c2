// ============================================================================
// RM_IHPSG13_2P_512x32_c2_bm_bist.sv
// Two-port 512x32 macro model with injected faults
// ============================================================================
module RM_IHPSG13_2P_512x32_c2_bm_bist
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
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        B_DLY,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  fault_t      fault;
  logic [31:0] memory [512];
  logic [31:0] read_data_a;
  logic [31:0] read_data_b;

  // Every word starts at 0, so that the expected first fail of a fault that
  // depends on the old contents is known
  initial begin
    fault = chosen($sformatf("%m"));
    foreach (memory[i]) begin
      memory[i] = '0;
    end
    read_data_a = '0;
    read_data_b = '0;
  end

  // ==========================================================================
  // Port selects
  // ==========================================================================
  wire        clock_a   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        enable_a  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        write_a   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        read_a    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [8:0]  address_a = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] data_a    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [31:0] mask_a    = A_BIST_EN ? A_BIST_BM   : A_BM;

  wire        clock_b   = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  wire        enable_b  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  wire        write_b   = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  wire        read_b    = B_BIST_EN ? B_BIST_REN  : B_REN;
  wire [8:0]  address_b = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] data_b    = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  wire [31:0] mask_b    = B_BIST_EN ? B_BIST_BM   : B_BM;

  // ==========================================================================
  // Port A
  // ==========================================================================
  // Both clocks are one net in the design, so port B's pins are sampled here
  // at the same edge. A read sees the array before that edge's writes.
  always @(posedge clock_a) begin
    logic [31:0] word;
    if (enable_a && write_a) begin
      word = stored(fault, int'(address_a), memory[address_a],
                    (memory[address_a] & ~mask_a) | (data_a & mask_a));
      memory[address_a] <= word;
      if (aliased(fault, int'(address_a))) begin
        memory[fault.address] <= (memory[fault.address] & ~mask_a) | (data_a & mask_a);
      end
      if (read_a) begin
        read_data_a <= word;
      end
    end else if (enable_a && read_a) begin
      word = read_value(fault, int'(address_a), memory[address_a]);
      if (fault.kind == FAULT_READ_DISTURB && int'(address_a) == fault.address
          && enable_b && write_b && int'(address_b) == fault.aggressor) begin
        word[fault.bit_index] = ~word[fault.bit_index];
      end
      read_data_a <= word;
    end
  end

  // ==========================================================================
  // Port B
  // ==========================================================================
  // A failing port-B write leaves the word as it was
  always @(posedge clock_b) begin
    logic [31:0] word;
    logic        dropped;
    dropped = fault.kind == FAULT_WRITE_B && int'(address_b) == fault.address;
    if (enable_b && write_b) begin
      word = dropped ? memory[address_b]
                     : stored(fault, int'(address_b), memory[address_b],
                              (memory[address_b] & ~mask_b) | (data_b & mask_b));
      memory[address_b] <= word;
      if (aliased(fault, int'(address_b))) begin
        memory[fault.address] <= (memory[fault.address] & ~mask_b) | (data_b & mask_b);
      end
      if (read_b) begin
        read_data_b <= word;
      end
    end else if (enable_b && read_b) begin
      read_data_b <= read_value(fault, int'(address_b), memory[address_b]);
    end
  end

  assign A_DOUT = read_data_a;
  assign B_DOUT = read_data_b;

endmodule
