// ============================================================================
// npd_mbist_fault_tb.sv
// Self-test run over AXI4-Lite on macro models
// ============================================================================
`timescale 1ns / 1ps

module npd_mbist_fault_tb;

  import npd_pkg::*;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_TEST_CMD    = 12'h010;
  localparam logic [11:0] ADDR_TEST_STATUS = 12'h014;
  localparam logic [11:0] ADDR_TEST_RECORD = 12'h018;
  localparam logic [11:0] ADDR_TEST_CHECK  = 12'h01C;

  // A test takes at most 40,976 cycles from the start, and the design's
  // own bound is 70,000
  localparam int CYCLE_LIMIT = 70000;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic         clk_core      = 1'b0;
  logic         clk_cfg       = 1'b0;
  logic         rst_core_n    = 1'b0;
  logic         rst_cfg_n     = 1'b0;
  logic [11:0]  s_axi_awaddr  = '0;
  logic         s_axi_awvalid = 1'b0;
  logic [31:0]  s_axi_wdata   = '0;
  logic [3:0]   s_axi_wstrb   = '0;
  logic         s_axi_wvalid  = 1'b0;
  logic         s_axi_bready  = 1'b1;
  logic [11:0]  s_axi_araddr  = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_rready  = 1'b1;

  logic         replay_ready;
  logic [63:0]  report_data;
  logic         report_valid;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic [7:0]   scan_out;

  // Inputs change 1 ns after the edge that the bench acts on
  wire          pin_rst_core_n;
  wire          pin_rst_cfg_n;
  wire [11:0]   pin_s_axi_awaddr;
  wire          pin_s_axi_awvalid;
  wire [31:0]   pin_s_axi_wdata;
  wire [3:0]    pin_s_axi_wstrb;
  wire          pin_s_axi_wvalid;
  wire          pin_s_axi_bready;
  wire [11:0]   pin_s_axi_araddr;
  wire          pin_s_axi_arvalid;
  wire          pin_s_axi_rready;

  assign #1 pin_rst_core_n    = rst_core_n;
  assign #1 pin_rst_cfg_n     = rst_cfg_n;
  assign #1 pin_s_axi_awaddr  = s_axi_awaddr;
  assign #1 pin_s_axi_awvalid = s_axi_awvalid;
  assign #1 pin_s_axi_wdata   = s_axi_wdata;
  assign #1 pin_s_axi_wstrb   = s_axi_wstrb;
  assign #1 pin_s_axi_wvalid  = s_axi_wvalid;
  assign #1 pin_s_axi_bready  = s_axi_bready;
  assign #1 pin_s_axi_araddr  = s_axi_araddr;
  assign #1 pin_s_axi_arvalid = s_axi_arvalid;
  assign #1 pin_s_axi_rready  = s_axi_rready;

  npd dut (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .rst_core_n     (pin_rst_core_n),
    .rst_cfg_n      (pin_rst_cfg_n),
    .replay_data    ('0),
    .replay_sop     (1'b0),
    .replay_carrier (3'd0),
    .replay_valid   (1'b0),
    .replay_ready   (replay_ready),
    .report_data    (report_data),
    .report_valid   (report_valid),
    .report_ready   (1'b1),
    .s_axi_awaddr   (pin_s_axi_awaddr),
    .s_axi_awvalid  (pin_s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (pin_s_axi_wdata),
    .s_axi_wstrb    (pin_s_axi_wstrb),
    .s_axi_wvalid   (pin_s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (pin_s_axi_bready),
    .s_axi_araddr   (pin_s_axi_araddr),
    .s_axi_arvalid  (pin_s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (pin_s_axi_rready),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks and cycle count
  // ==========================================================================
  real period_ns = 8.0;
  int  cycle     = 0;

  // clk_cfg toggles on every rising edge of clk_core, so its rising edges line up
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_cfg  = ~clk_cfg;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk_core) begin
    if (cycle > CYCLE_LIMIT + 2000) begin
      $display("MBIST TIMEOUT at cycle %0d", cycle);
      $finish;
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           output int edge_index);
    bit address_done;
    bit data_done;
    address_done = 1'b0;
    data_done    = 1'b0;
    @(posedge clk_cfg);
    s_axi_awaddr  <= address;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata   <= data;
    s_axi_wstrb   <= 4'hF;
    s_axi_wvalid  <= 1'b1;
    while (!(address_done && data_done)) begin
      @(posedge clk_cfg);
      if (pin_s_axi_awvalid && s_axi_awready) begin
        address_done = 1'b1;
        s_axi_awvalid <= 1'b0;
      end
      if (pin_s_axi_wvalid && s_axi_wready) begin
        data_done = 1'b1;
        s_axi_wvalid <= 1'b0;
      end
    end
    edge_index = cycle;
    while (!s_axi_bvalid) begin
      @(posedge clk_cfg);
    end
    if (s_axi_bresp != 2'b00) begin
      $display("MBIST ERROR write to %03h answered %0d", address, s_axi_bresp);
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge clk_cfg);
    s_axi_araddr  <= address;
    s_axi_arvalid <= 1'b1;
    do begin
      @(posedge clk_cfg);
    end while (!(pin_s_axi_arvalid && s_axi_arready));
    s_axi_arvalid <= 1'b0;
    while (!s_axi_rvalid) begin
      @(posedge clk_cfg);
    end
    data = s_axi_rdata;
    if (s_axi_rresp != 2'b00) begin
      $display("MBIST ERROR read of %03h answered %0d", address, s_axi_rresp);
    end
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================
  initial begin
    logic [31:0] id;
    logic [31:0] status;
    logic [31:0] record;
    int          start_edge;
    int          ignored;

    // Both resets from power-up
    repeat (8) @(posedge clk_cfg);
    rst_core_n <= 1'b1;
    rst_cfg_n  <= 1'b1;
    repeat (4) @(posedge clk_cfg);

    axi_read(ADDR_ID, id);
    $display("MBIST ID 0x%08h", id);

    axi_write(ADDR_TEST_CHECK, 32'h0, ignored);
    axi_write(ADDR_TEST_CMD, 32'h1, start_edge);
    axi_read(ADDR_TEST_STATUS, status);
    if (status[4]) begin
      $display("MBIST REFUSED status 0x%08h", status);
      $finish;
    end

    // Poll DONE
    while (!status[1]) begin
      if (cycle - start_edge > CYCLE_LIMIT) begin
        $display("MBIST TIMEOUT status 0x%08h after %0d cycles", status, cycle - start_edge);
        $finish;
      end
      axi_read(ADDR_TEST_STATUS, status);
    end

    axi_read(ADDR_TEST_RECORD, record);
    $display("MBIST DONE read %0d cycles after the start write", cycle - start_edge);
    $display("MBIST RECORD macro %0d address %0d element %0d background %0d bit %0d",
             record[26:24], record[8:0], record[12:10], record[13], record[20:16]);
    $display("MBIST RESULT status 0x%08h record 0x%08h", status, record);
    $finish;
  end

endmodule
