// ============================================================================
// npd_xprop_tb.sv
// Four-state check of the control outputs after reset
// ============================================================================
`timescale 1ns/1ps

module npd_xprop_tb;

  localparam real CORE_PERIOD_NS = 8.7;
  localparam int  RESET_CYCLES   = 4;
  localparam int  RUN_CYCLES     = 400;
  localparam int  WAIT_LIMIT     = 64;

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CTRL      = 12'h004;
  localparam logic [11:0] ADDR_CMD       = 12'h008;
  localparam logic [11:0] ADDR_STATUS    = 12'h00C;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h104;

  // ==========================================================================
  // Ports
  // ==========================================================================
  // Every input but the clocks and the scan controls starts unknown. The
  // scan controls are held in functional mode, since scan_mode selects the
  // reset path.
  logic         clk_core = 1'b0;
  logic         clk_cfg  = 1'b0;
  logic         rst_core_n;
  logic         rst_cfg_n;
  logic [319:0] replay_data;
  logic         replay_sop;
  logic [2:0]   replay_carrier;
  logic         replay_valid;
  logic         replay_ready;
  logic [63:0]  report_data;
  logic         report_valid;
  logic         report_ready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic         scan_en   = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  npd dut (.*);

  // clk_cfg toggles on every rising edge of clk_core, so the rising edges
  // line up.
  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      clk_core = 1'b1;
      clk_cfg  = ~clk_cfg;
      #(CORE_PERIOD_NS / 2.0);
      clk_core = 1'b0;
    end
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  localparam int CONTROLS = 7;

  wire [CONTROLS-1:0] control = {replay_ready, report_valid, s_axi_awready, s_axi_wready,
                                 s_axi_bvalid, s_axi_arready, s_axi_rvalid};
  string control_name [CONTROLS] = '{"replay_ready", "report_valid", "s_axi_awready",
                                     "s_axi_wready", "s_axi_bvalid", "s_axi_arready",
                                     "s_axi_rvalid"};

  bit checking = 1'b0;
  bit in_reset = 1'b0;
  int checked  = 0;
  int failures = 0;

  // Read half a cycle away from the edges, so every clk_cfg cycle is seen
  // twice.
  always @(negedge clk_core) begin
    if (checking) begin
      checked++;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[CONTROLS-1-index])) begin
          failures++;
          if (failures <= 10)
            $display("XPROP %s is %b at %0.1f ns", control_name[index], control[CONTROLS-1-index],
                     $realtime);
        end else if (in_reset && control[CONTROLS-1-index]) begin
          failures++;
          if (failures <= 10)
            $display("XPROP %s is high in reset at %0.1f ns", control_name[index], $realtime);
        end
      end
    end
  end

  // ==========================================================================
  // Traffic after reset
  // ==========================================================================
  task automatic cfg_edge();
    @(posedge clk_cfg);
    #1;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < WAIT_LIMIT);
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_awaddr  = 12'($urandom);
    s_axi_wdata   = $urandom;
    waited = 0;
    s_axi_bready = 1'b1;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (s_axi_bvalid !== 1'b1 && waited < WAIT_LIMIT);
    #1;
    s_axi_bready = 1'($urandom);
  endtask

  task automatic axi_read(input logic [11:0] address);
    int waited = 0;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < WAIT_LIMIT);
    #1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = 12'($urandom);
    waited = 0;
    s_axi_rready = 1'b1;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (s_axi_rvalid !== 1'b1 && waited < WAIT_LIMIT);
    #1;
    s_axi_rready = 1'($urandom);
  endtask

  task automatic register_traffic();
    axi_read(ADDR_ID);
    axi_write(ADDR_THRESHOLD, 32'h0000_0100);
    axi_write(ADDR_CTRL, 32'h1);
    axi_read(ADDR_STATUS);
    repeat (8) begin
      cfg_edge();
      axi_read(12'($urandom_range(0, 3)) << 2);
    end
    axi_write(ADDR_CMD, 32'h1);
    repeat (16) begin
      cfg_edge();
      axi_read(ADDR_STATUS);
    end
  endtask

  // Beats of carrier 0, the first with replay_sop, with gaps now and then
  task automatic replay_traffic(input int cycles);
    bit first = 1'b1;
    repeat (cycles) begin
      @(posedge clk_core);
      if (replay_valid && replay_ready === 1'b1)
        first = 1'b0;
      #1;
      replay_valid   = ($urandom_range(0, 7) != 0);
      replay_sop     = first;
      replay_carrier = 3'd0;
      for (int word = 0; word < 10; word++)
        replay_data[32*word +: 32] = $urandom;
      report_ready = 1'($urandom);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // Both resets fall together 1 ns after a clk_cfg edge and rise 1 ns after
  // the fourth edge after it, the specification's minimum of 4 clk_cfg
  // cycles. They act once their synchronizers have sampled the low level
  // twice.
  initial begin
    repeat (2) cfg_edge();

    rst_core_n    = 1'b0;
    rst_cfg_n     = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;

    @(posedge clk_cfg);
    @(posedge clk_cfg);
    #1;
    checking = 1'b1;
    in_reset = 1'b1;
    repeat (RESET_CYCLES - 2) @(posedge clk_cfg);
    #1;
    rst_core_n     = 1'b1;
    rst_cfg_n      = 1'b1;
    in_reset       = 1'b0;
    replay_valid   = 1'b0;
    replay_sop     = 1'b0;
    replay_carrier = 3'd0;
    replay_data    = '0;
    report_ready   = 1'b0;
    s_axi_awaddr   = '0;
    s_axi_wdata    = '0;
    s_axi_wstrb    = '0;
    s_axi_bready   = 1'b0;
    s_axi_araddr   = '0;
    s_axi_rready   = 1'b0;
    scan_in        = '0;

    fork
      register_traffic();
      replay_traffic(RUN_CYCLES);
    join

    $display("XPROP both resets %0d clk_cfg cycles, %0d clk_core cycles checked",
             RESET_CYCLES, checked);
    if (failures == 0)
      $display("XPROP PASS");
    else begin
      $display("XPROP FAIL");
      $error("%0d unknown or misplaced control outputs", failures);
    end
    $finish;
  end

endmodule
