// ============================================================================
// npd_regs.sv
// AXI4-Lite register file on clk_cfg
// ============================================================================
module npd_regs
  import npd_pkg::*;
(
  input  logic                       clk_cfg,
  input  logic                       rst_cfg_n_sync,

  // No register uses address bits [1:0], data bits [31:21] or strobe bit 3
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                s_axi_awaddr,
  input  logic [31:0]                s_axi_wdata,
  input  logic [3:0]                 s_axi_wstrb,
  input  logic [11:0]                s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                       s_axi_awvalid,
  output logic                       s_axi_awready,
  input  logic                       s_axi_wvalid,
  output logic                       s_axi_wready,
  output logic [1:0]                 s_axi_bresp,
  output logic                       s_axi_bvalid,
  input  logic                       s_axi_bready,
  input  logic                       s_axi_arvalid,
  output logic                       s_axi_arready,
  output logic [31:0]                s_axi_rdata,
  output logic [1:0]                 s_axi_rresp,
  output logic                       s_axi_rvalid,
  input  logic                       s_axi_rready,

  output logic                       enable,
  output carrier_cfg_t [CARRIERS-1:0] carrier_cfg,
  output logic                       abort_toggle,

  input  logic                       rst_core_sync_n,
  input  logic                       abort_toggle_core,
  input  logic                       frame_err_toggle,
  input  logic                       done_toggle,
  input  logic                       core_busy
);

  localparam logic [31:0] ID_VALUE      = 32'h4E50_4431;
  localparam logic [9:0]  WORD_ID       = 10'h000;
  localparam logic [9:0]  WORD_CTRL     = 10'h001;
  localparam logic [9:0]  WORD_CMD      = 10'h002;
  localparam logic [9:0]  WORD_STATUS   = 10'h003;
  localparam logic [5:0]  CARRIER_BLOCK = 6'h04;
  localparam logic [4:0]  REPS_M1_RESET = 5'd7;
  localparam logic [15:0] THRESH_RESET  = 16'h0800;
  localparam logic [1:0]  RESP_OKAY     = 2'b00;

  // ==========================================================================
  // Register state
  // ==========================================================================

  logic       frame_err;
  logic       core_reset;
  logic [7:0] done_count;
  logic       cmd_pending;

  assign cmd_pending = abort_toggle != abort_toggle_core;

  function automatic logic [31:0] read_word(input logic [9:0] word);
    logic [31:0] value;
    value = '0;
    if (word[9:4] == CARRIER_BLOCK) begin
      if (word[0]) begin
        value = {16'd0, carrier_cfg[word[3:1]].threshold};
      end else begin
        value = {11'd0, carrier_cfg[word[3:1]].reps_m1, 7'd0, carrier_cfg[word[3:1]].cell_id};
      end
    end else begin
      case (word)
        WORD_ID:     value = ID_VALUE;
        WORD_CTRL:   value = {31'd0, enable};
        WORD_STATUS: value = {16'd0, done_count, 4'd0, cmd_pending, core_busy, core_reset, frame_err};
        default:     value = '0;
      endcase
    end
    return value;
  endfunction

  // ==========================================================================
  // Write channel
  // ==========================================================================

  // AWREADY and WREADY are one flop. A CMD write waits while the core is in
  // reset or the previous command has not reached the core.
  logic        write_ready;
  logic        write_fire;
  logic        cmd_blocked;
  logic [9:0]  write_word;
  logic [2:0]  write_carrier;
  logic [8:0]  cell_id_merged;
  logic [4:0]  reps_m1_merged;
  logic [15:0] threshold_merged;
  logic        write_carrier_cfg;
  logic        write_threshold;
  logic        write_ctrl;
  logic        write_cmd;
  logic        write_status;

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_bresp = RESP_OKAY;

  assign write_word = s_axi_awaddr[11:2];
  assign cmd_blocked = write_word == WORD_CMD && (!rst_core_sync_n || cmd_pending);
  assign write_fire = write_ready && s_axi_awvalid && s_axi_wvalid;

  // Byte strobes
  assign write_carrier = write_word[3:1];
  assign cell_id_merged[7:0] = s_axi_wstrb[0] ? s_axi_wdata[7:0] : carrier_cfg[write_carrier].cell_id[7:0];
  assign cell_id_merged[8] = s_axi_wstrb[1] ? s_axi_wdata[8] : carrier_cfg[write_carrier].cell_id[8];
  assign reps_m1_merged = s_axi_wstrb[2] ? s_axi_wdata[20:16] : carrier_cfg[write_carrier].reps_m1;
  assign threshold_merged[7:0] = s_axi_wstrb[0] ? s_axi_wdata[7:0] : carrier_cfg[write_carrier].threshold[7:0];
  assign threshold_merged[15:8] = s_axi_wstrb[1] ? s_axi_wdata[15:8] : carrier_cfg[write_carrier].threshold[15:8];

  assign write_carrier_cfg = write_fire && write_word[9:4] == CARRIER_BLOCK && !write_word[0];
  assign write_threshold = write_fire && write_word[9:4] == CARRIER_BLOCK && write_word[0];
  assign write_ctrl = write_fire && write_word == WORD_CTRL && s_axi_wstrb[0];
  assign write_cmd = write_fire && write_word == WORD_CMD && s_axi_wstrb[0];
  assign write_status = write_fire && write_word == WORD_STATUS && s_axi_wstrb[0];

  always_ff @(posedge clk_cfg or negedge rst_cfg_n_sync) begin
    if (!rst_cfg_n_sync) begin
      write_ready <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      if (write_ready) begin
        write_ready <= 1'b0;
      end else if (s_axi_awvalid && s_axi_wvalid && !s_axi_bvalid && !cmd_blocked) begin
        write_ready <= 1'b1;
      end
      if (write_fire) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Configuration and command
  // ==========================================================================

  always_ff @(posedge clk_cfg or negedge rst_cfg_n_sync) begin
    if (!rst_cfg_n_sync) begin
      enable <= 1'b0;
      abort_toggle <= 1'b0;
      for (int c = 0; c < CARRIERS; c++) begin
        carrier_cfg[c].cell_id <= '0;
        carrier_cfg[c].reps_m1 <= REPS_M1_RESET;
        carrier_cfg[c].threshold <= THRESH_RESET;
      end
    end else begin
      if (write_ctrl) begin
        enable <= s_axi_wdata[0];
      end

      // Flipped only while the core is out of reset, so its copy never
      // reloads a command it has not acted on.
      if (write_cmd && s_axi_wdata[0] && rst_core_sync_n) begin
        abort_toggle <= ~abort_toggle;
      end

      if (write_carrier_cfg) begin
        carrier_cfg[write_carrier].cell_id <= cell_id_merged;
        carrier_cfg[write_carrier].reps_m1 <= reps_m1_merged;
      end
      if (write_threshold) begin
        carrier_cfg[write_carrier].threshold <= threshold_merged;
      end
    end
  end

  // ==========================================================================
  // Core events and status
  // ==========================================================================

  // The core toggles are core flops sampled directly on clk_cfg. This relies
  // on each toggle changing at most once per clk_cfg cycle, which holds
  // because frame errors and window completions are thousands of cycles apart.
  // While either domain is in reset the copies follow the toggles without
  // acting. receive_live keeps the first cycle after this domain's own reset
  // in that state, because the copies come out of reset cleared.
  logic receive_live;
  logic receive_hold;
  logic frame_err_copy;
  logic done_copy;
  logic frame_event;
  logic done_event;

  assign receive_hold = !receive_live || !rst_core_sync_n;
  assign frame_event = !receive_hold && frame_err_toggle != frame_err_copy;
  assign done_event = !receive_hold && done_toggle != done_copy;

  always_ff @(posedge clk_cfg or negedge rst_cfg_n_sync) begin
    if (!rst_cfg_n_sync) begin
      receive_live <= 1'b0;
      frame_err_copy <= 1'b0;
      done_copy <= 1'b0;
      frame_err <= 1'b0;
      core_reset <= 1'b0;
      done_count <= '0;
    end else begin
      receive_live <= 1'b1;
      frame_err_copy <= frame_err_toggle;
      done_copy <= done_toggle;

      // Sticky bits, the event wins over a write-one-to-clear
      if (frame_event) begin
        frame_err <= 1'b1;
      end else if (write_status && s_axi_wdata[0]) begin
        frame_err <= 1'b0;
      end
      if (!rst_core_sync_n) begin
        core_reset <= 1'b1;
      end else if (write_status && s_axi_wdata[1]) begin
        core_reset <= 1'b0;
      end

      if (done_event) begin
        done_count <= done_count + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  // Read data is taken at the same edge as a colliding write, so a read
  // returns the value before the write.
  logic read_fire;

  assign s_axi_rresp = RESP_OKAY;
  assign read_fire = s_axi_arready && s_axi_arvalid;

  always_ff @(posedge clk_cfg or negedge rst_cfg_n_sync) begin
    if (!rst_cfg_n_sync) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= '0;
    end else begin
      s_axi_arready <= !read_fire && (!s_axi_rvalid || s_axi_rready);
      if (read_fire) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rdata <= read_word(s_axi_araddr[11:2]);
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

endmodule
