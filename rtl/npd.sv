// ============================================================================
// npd.sv
// NPRACH beamspace detector top level
// ============================================================================
module npd
  import npd_pkg::*;
(
  input  logic                           clk_core,
  input  logic                           clk_cfg,
  input  logic                           rst_core_n,
  input  logic                           rst_cfg_n,

  // Replay stream
  input  logic [ANTENNAS*2*SAMPLE_W-1:0] replay_data,
  input  logic                           replay_sop,
  input  logic [2:0]                     replay_carrier,
  input  logic                           replay_valid,
  output logic                           replay_ready,

  // Report port
  output logic [63:0]                    report_data,
  output logic                           report_valid,
  input  logic                           report_ready,

  // AXI4-Lite slave
  input  logic [11:0]                    s_axi_awaddr,
  input  logic                           s_axi_awvalid,
  output logic                           s_axi_awready,
  input  logic [31:0]                    s_axi_wdata,
  input  logic [3:0]                     s_axi_wstrb,
  input  logic                           s_axi_wvalid,
  output logic                           s_axi_wready,
  output logic [1:0]                     s_axi_bresp,
  output logic                           s_axi_bvalid,
  input  logic                           s_axi_bready,
  input  logic [11:0]                    s_axi_araddr,
  input  logic                           s_axi_arvalid,
  output logic                           s_axi_arready,
  output logic [31:0]                    s_axi_rdata,
  output logic [1:0]                     s_axi_rresp,
  output logic                           s_axi_rvalid,
  input  logic                           s_axi_rready,

  // Scan
  input  logic                           scan_en,
  input  logic                           scan_mode,
  // Read only once the chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]                     scan_out
);

  localparam int BEAM_BITS = 2 * BEAM_W;

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Each synchronized reset is also sampled as a level by the other domain
  /* verilator lint_off SYNCASYNCNET */
  logic rst_core_sync_n;
  logic rst_cfg_sync_n;
  /* verilator lint_on SYNCASYNCNET */

  npd_reset_sync u_reset_sync_core (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_core_sync_n)
  );

  npd_reset_sync u_reset_sync_cfg (
    .clk       (clk_cfg),
    .rst_n_in  (rst_cfg_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_cfg_sync_n)
  );

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // ==========================================================================
  // Register file
  // ==========================================================================
  carrier_cfg_t [CARRIERS-1:0] carrier_cfg;
  logic                        enable;
  logic                        cmd_toggle;
  logic                        cmd_copy;
  logic                        frame_error_toggle;
  logic                        done_toggle;
  logic                        core_busy;

  npd_regs u_regs (
    .clk_cfg            (clk_cfg),
    .rst_cfg_n_sync     (rst_cfg_sync_n),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .enable             (enable),
    .carrier_cfg        (carrier_cfg),
    .abort_toggle       (cmd_toggle),
    .rst_core_sync_n    (rst_core_sync_n),
    .abort_toggle_core  (cmd_copy),
    .frame_err_toggle   (frame_error_toggle),
    .done_toggle        (done_toggle),
    .core_busy          (core_busy)
  );

  // ==========================================================================
  // Replay input and sequencing
  // ==========================================================================
  logic                           ready_next;
  logic                           accept;
  logic [ANTENNAS*2*SAMPLE_W-1:0] beat_data;
  logic                           beat_sop;
  logic                           beat_valid;
  logic [2:0]                     beat_symbol;
  slot_ctx_t                      beat_ctx;

  npd_replay_in u_replay_in (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .replay_data    (replay_data),
    .replay_sop     (replay_sop),
    .replay_valid   (replay_valid),
    .replay_ready   (replay_ready),
    .ready_next     (ready_next),
    .accept         (accept),
    .beat_data      (beat_data),
    .beat_sop       (beat_sop)
  );

  logic                hop_start;
  logic [8:0]          hop_cell_id;
  logic [6:0]          hop_group;
  logic [5:0]          hop_subcarrier;
  logic [5:0]          hop_candidate;
  logic [5:0]          hop_prev_subcarrier;
  logic                hop_product_en;
  logic                hop_hop6;
  logic                hop_minus;
  logic                hop_first;
  logic                lanes_busy;
  logic                search_start;
  logic [2:0]          search_carrier;
  logic [THRESH_W-1:0] search_threshold;
  logic                search_busy;
  logic                res_valid;

  npd_sequencer u_sequencer (
    .clk                 (clk_core),
    .rst_n               (rst_core_sync_n),
    .accept              (accept),
    .replay_sop          (replay_sop),
    .replay_carrier      (replay_carrier),
    .ready_next          (ready_next),
    .beat_sop            (beat_sop),
    .beat_valid          (beat_valid),
    .beat_symbol         (beat_symbol),
    .beat_ctx            (beat_ctx),
    .hop_start           (hop_start),
    .hop_cell_id         (hop_cell_id),
    .hop_group           (hop_group),
    .hop_subcarrier      (hop_subcarrier),
    .hop_candidate       (hop_candidate),
    .hop_prev_subcarrier (hop_prev_subcarrier),
    .hop_product_en      (hop_product_en),
    .hop_hop6            (hop_hop6),
    .hop_minus           (hop_minus),
    .hop_first           (hop_first),
    .carrier_cfg         (carrier_cfg),
    .enable              (enable),
    .cmd_toggle          (cmd_toggle),
    .cmd_copy            (cmd_copy),
    .rst_cfg_sync_n      (rst_cfg_sync_n),
    .frame_error_toggle  (frame_error_toggle),
    .core_busy           (core_busy),
    .lanes_busy          (lanes_busy),
    .search_start        (search_start),
    .search_carrier      (search_carrier),
    .search_threshold    (search_threshold),
    .search_busy         (search_busy),
    .search_result_valid (res_valid)
  );

  npd_hop_gen u_hop_gen (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .start           (hop_start),
    .cell_id         (hop_cell_id),
    .group           (hop_group),
    .subcarrier      (hop_subcarrier),
    .candidate       (hop_candidate),
    .prev_subcarrier (hop_prev_subcarrier),
    .product_en      (hop_product_en),
    .hop6            (hop_hop6),
    .minus           (hop_minus),
    .first           (hop_first)
  );

  // ==========================================================================
  // Combiner, transform and corner turn
  // ==========================================================================
  logic                         comb_valid;
  logic [ANTENNAS*2*COMB_W-1:0] comb_data;
  slot_ctx_t                    comb_ctx;
  logic                         beams_valid;
  logic [BEAMS*BEAM_BITS-1:0]   beams;
  slot_ctx_t                    beams_ctx;
  logic                         lane_valid;
  logic [LANES*BEAM_BITS-1:0]   lane_beam;
  logic [3:0]                   lane_beam_index;
  slot_ctx_t                    lane_ctx;

  npd_combiner u_combiner (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_symbol (beat_symbol),
    .beat_ctx    (beat_ctx),
    .comb_valid  (comb_valid),
    .comb_data   (comb_data),
    .comb_ctx    (comb_ctx)
  );

  npd_beam_transform u_beam_transform (
    .clk       (clk_core),
    .rst_n     (rst_core_sync_n),
    .scan_en   (scan_en),
    .in_valid  (comb_valid),
    .in_data   (comb_data),
    .in_ctx    (comb_ctx),
    .out_valid (beams_valid),
    .out_beams (beams),
    .out_ctx   (beams_ctx)
  );

  npd_corner_turn u_corner_turn (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .in_valid        (beams_valid),
    .in_beams        (beams),
    .in_ctx          (beams_ctx),
    .lane_valid      (lane_valid),
    .lane_beam       (lane_beam),
    .lane_beam_index (lane_beam_index),
    .lane_ctx        (lane_ctx)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================
  logic [LANES-1:0]                  bgbuf_valid;
  logic [LANES-1:0]                  bgbuf_lane;
  logic [LANES-1:0]                  bgbuf_parity;
  logic [LANES-1:0]                  bgbuf_read;
  logic [LANES-1:0][BANK_ADDR_W-1:0] bgbuf_write_addr;
  logic [LANES-1:0][BANK_ADDR_W-1:0] bgbuf_read_addr;
  logic [LANES-1:0][BANK_DATA_W-1:0] bgbuf_write_data;
  logic [LANES-1:0]                  acc_read;
  logic [LANES-1:0]                  acc_read_lane;
  logic [LANES-1:0]                  acc_read_hop6;
  logic [LANES-1:0][BANK_ADDR_W-1:0] acc_read_addr;
  logic [LANES-1:0]                  acc_write;
  logic [LANES-1:0]                  acc_write_lane;
  logic [LANES-1:0]                  acc_write_hop6;
  logic [LANES-1:0][BANK_ADDR_W-1:0] acc_write_addr;
  logic [LANES-1:0][BANK_DATA_W-1:0] acc_write_data;
  logic [LANES-1:0]                  lane_busy;

  // Read data of every bank, indexed [bank lane][parity] and [bank lane][hop6]
  logic [1:0][1:0][BANK_DATA_W-1:0]  bgbuf_rdata;
  logic [1:0][1:0][BANK_DATA_W-1:0]  acc_rdata;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    npd_lane #(
      .LANE (l)
    ) u_lane (
      .clk              (clk_core),
      .rst_n            (rst_core_sync_n),
      .scan_en          (scan_en),
      .arriving         (beams_valid),
      .valid            (lane_valid),
      .beam             (lane_beam[BEAM_BITS*l +: BEAM_BITS]),
      .beam_index       (lane_beam_index),
      .ctx              (lane_ctx),
      .bgbuf_valid      (bgbuf_valid[l]),
      .bgbuf_lane       (bgbuf_lane[l]),
      .bgbuf_parity     (bgbuf_parity[l]),
      .bgbuf_read       (bgbuf_read[l]),
      .bgbuf_write_addr (bgbuf_write_addr[l]),
      .bgbuf_read_addr  (bgbuf_read_addr[l]),
      .bgbuf_write_data (bgbuf_write_data[l]),
      .bgbuf_read_data  (bgbuf_rdata),
      .acc_read         (acc_read[l]),
      .acc_read_lane    (acc_read_lane[l]),
      .acc_read_hop6    (acc_read_hop6[l]),
      .acc_read_addr    (acc_read_addr[l]),
      .acc_read_data    (acc_rdata),
      .acc_write        (acc_write[l]),
      .acc_write_lane   (acc_write_lane[l]),
      .acc_write_hop6   (acc_write_hop6[l]),
      .acc_write_addr   (acc_write_addr[l]),
      .acc_write_data   (acc_write_data[l]),
      .busy             (lane_busy[l])
    );
  end

  assign lanes_busy = |lane_busy;

  // ==========================================================================
  // Timing search and report
  // ==========================================================================
  logic                           search_read;
  logic                           search_read_lane;
  logic [BANK_ADDR_W-1:0]         search_read_addr;
  logic [BANK_DATA_W-1:0]         search_data_h1;
  logic [BANK_DATA_W-1:0]         search_data_h6;
  logic [2:0]                     res_count;
  logic [2:0]                     res_carrier;
  logic [3:0][5:0]                res_candidate;
  logic [3:0][3:0]                res_beam;
  logic [3:0][5:0]                res_bin;
  logic [3:0][METRIC_W-1:0]       res_metric;
  logic [NOISE_W-1:0]             res_noise;
  logic                           res_taken;

  npd_timing_search u_timing_search (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .scan_en       (scan_en),
    .start         (search_start),
    .carrier       (search_carrier),
    .threshold     (search_threshold),
    .rd_en         (search_read),
    .rd_lane       (search_read_lane),
    .rd_addr       (search_read_addr),
    .rd_data_h1    (search_data_h1),
    .rd_data_h6    (search_data_h6),
    .res_valid     (res_valid),
    .res_count     (res_count),
    .res_carrier   (res_carrier),
    .res_candidate (res_candidate),
    .res_beam      (res_beam),
    .res_bin       (res_bin),
    .res_metric    (res_metric),
    .res_noise     (res_noise),
    .res_taken     (res_taken),
    .busy          (search_busy)
  );

  npd_report u_report (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .res_valid     (res_valid),
    .res_count     (res_count),
    .res_carrier   (res_carrier),
    .res_candidate (res_candidate),
    .res_beam      (res_beam),
    .res_bin       (res_bin),
    .res_metric    (res_metric),
    .res_noise     (res_noise),
    .res_taken     (res_taken),
    .report_data   (report_data),
    .report_valid  (report_valid),
    .report_ready  (report_ready),
    .done_toggle   (done_toggle)
  );

  // Search read data follows the lane it asked for two cycles earlier
  logic [1:0] search_lane_delay;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      search_lane_delay <= '0;
    end else begin
      search_lane_delay <= {search_lane_delay[0], search_read_lane};
    end
  end

  assign search_data_h1 = acc_rdata[search_lane_delay[1]][0];
  assign search_data_h6 = acc_rdata[search_lane_delay[1]][1];

  // ==========================================================================
  // Bank requests
  // ==========================================================================
  logic [1:0][1:0]                  bgbuf_enable;
  logic [1:0][1:0]                  bgbuf_write;
  logic [1:0][1:0][BANK_ADDR_W-1:0] bgbuf_addr;
  logic [1:0][1:0][BANK_DATA_W-1:0] bgbuf_wdata;
  logic [1:0][1:0]                  acc_rd_en;
  logic [1:0][1:0][BANK_ADDR_W-1:0] acc_rd_addr;
  logic [1:0][1:0]                  acc_wr_en;
  logic [1:0][1:0][BANK_ADDR_W-1:0] acc_wr_addr;
  logic [1:0][1:0][BANK_DATA_W-1:0] acc_wdata;

  function automatic logic at_most_one(input logic [2*LANES:0] hits);
    return (hits & (hits - 1'b1)) == '0;
  endfunction

  // Route every lane request by its bank-lane select
  for (genvar b = 0; b < 2; b++) begin : g_bank_lane
    for (genvar x = 0; x < 2; x++) begin : g_bank
      logic [LANES-1:0] write_hit;
      logic [LANES-1:0] read_hit;
      logic [LANES-1:0] acc_read_hit;
      logic [LANES-1:0] acc_write_hit;
      logic             search_hit;

      always_comb begin
        for (int k = 0; k < LANES; k++) begin
          write_hit[k]     = bgbuf_valid[k] && (bgbuf_lane[k] == 1'(b)) && (bgbuf_parity[k] == 1'(x));
          read_hit[k]      = bgbuf_valid[k] && bgbuf_read[k] && (bgbuf_lane[k] == 1'(b)) && (bgbuf_parity[k] != 1'(x));
          acc_read_hit[k]  = acc_read[k] && (acc_read_lane[k] == 1'(b)) && (acc_read_hop6[k] == 1'(x));
          acc_write_hit[k] = acc_write[k] && (acc_write_lane[k] == 1'(b)) && (acc_write_hop6[k] == 1'(x));
        end
      end

      assign search_hit = search_read && (search_read_lane == 1'(b));

      // Beam-group buffer, bank [lane b][parity x]
      always_comb begin
        bgbuf_enable[b][x] = 1'b0;
        bgbuf_write[b][x]  = 1'b0;
        bgbuf_addr[b][x]   = '0;
        bgbuf_wdata[b][x]  = '0;
        for (int k = 0; k < LANES; k++) begin
          if (read_hit[k]) begin
            bgbuf_enable[b][x] = 1'b1;
            bgbuf_addr[b][x]   = bgbuf_read_addr[k];
          end
          if (write_hit[k]) begin
            bgbuf_enable[b][x] = 1'b1;
            bgbuf_write[b][x]  = 1'b1;
            bgbuf_addr[b][x]   = bgbuf_write_addr[k];
            bgbuf_wdata[b][x]  = bgbuf_write_data[k];
          end
        end
      end

      // Accumulators, bank [lane b][hop6 x]; the search owns port A after the drain
      always_comb begin
        acc_rd_en[b][x]   = search_hit;
        acc_rd_addr[b][x] = search_read_addr;
        acc_wr_en[b][x]   = 1'b0;
        acc_wr_addr[b][x] = '0;
        acc_wdata[b][x]   = '0;
        for (int k = 0; k < LANES; k++) begin
          if (acc_read_hit[k]) begin
            acc_rd_en[b][x]   = 1'b1;
            acc_rd_addr[b][x] = acc_read_addr[k];
          end
          if (acc_write_hit[k]) begin
            acc_wr_en[b][x]   = 1'b1;
            acc_wr_addr[b][x] = acc_write_addr[k];
            acc_wdata[b][x]   = acc_write_data[k];
          end
        end
      end

      // One request per bank and port
      always @(posedge clk_core) begin
        if (rst_core_sync_n) begin
          assert (at_most_one({1'b0, write_hit, read_hit}));
          assert (at_most_one({{LANES{1'b0}}, acc_read_hit, search_hit}));
          assert (at_most_one({{(LANES + 1){1'b0}}, acc_write_hit}));
        end
      end
    end
  end

  // ==========================================================================
  // Memories
  // ==========================================================================
  npd_sram_sp u_bgbuf_p0_l0 (
    .clk    (clk_core),
    .rst_n  (rst_core_sync_n),
    .enable (bgbuf_enable[0][0]),
    .write  (bgbuf_write[0][0]),
    .addr   (bgbuf_addr[0][0]),
    .wdata  (bgbuf_wdata[0][0]),
    .rdata  (bgbuf_rdata[0][0])
  );

  npd_sram_sp u_bgbuf_p0_l1 (
    .clk    (clk_core),
    .rst_n  (rst_core_sync_n),
    .enable (bgbuf_enable[1][0]),
    .write  (bgbuf_write[1][0]),
    .addr   (bgbuf_addr[1][0]),
    .wdata  (bgbuf_wdata[1][0]),
    .rdata  (bgbuf_rdata[1][0])
  );

  npd_sram_sp u_bgbuf_p1_l0 (
    .clk    (clk_core),
    .rst_n  (rst_core_sync_n),
    .enable (bgbuf_enable[0][1]),
    .write  (bgbuf_write[0][1]),
    .addr   (bgbuf_addr[0][1]),
    .wdata  (bgbuf_wdata[0][1]),
    .rdata  (bgbuf_rdata[0][1])
  );

  npd_sram_sp u_bgbuf_p1_l1 (
    .clk    (clk_core),
    .rst_n  (rst_core_sync_n),
    .enable (bgbuf_enable[1][1]),
    .write  (bgbuf_write[1][1]),
    .addr   (bgbuf_addr[1][1]),
    .wdata  (bgbuf_wdata[1][1]),
    .rdata  (bgbuf_rdata[1][1])
  );

  npd_sram_tp u_accbank_l0_h1 (
    .clk     (clk_core),
    .rst_n   (rst_core_sync_n),
    .rd_en   (acc_rd_en[0][0]),
    .rd_addr (acc_rd_addr[0][0]),
    .rdata   (acc_rdata[0][0]),
    .wr_en   (acc_wr_en[0][0]),
    .wr_addr (acc_wr_addr[0][0]),
    .wdata   (acc_wdata[0][0])
  );

  npd_sram_tp u_accbank_l0_h6 (
    .clk     (clk_core),
    .rst_n   (rst_core_sync_n),
    .rd_en   (acc_rd_en[0][1]),
    .rd_addr (acc_rd_addr[0][1]),
    .rdata   (acc_rdata[0][1]),
    .wr_en   (acc_wr_en[0][1]),
    .wr_addr (acc_wr_addr[0][1]),
    .wdata   (acc_wdata[0][1])
  );

  npd_sram_tp u_accbank_l1_h1 (
    .clk     (clk_core),
    .rst_n   (rst_core_sync_n),
    .rd_en   (acc_rd_en[1][0]),
    .rd_addr (acc_rd_addr[1][0]),
    .rdata   (acc_rdata[1][0]),
    .wr_en   (acc_wr_en[1][0]),
    .wr_addr (acc_wr_addr[1][0]),
    .wdata   (acc_wdata[1][0])
  );

  npd_sram_tp u_accbank_l1_h6 (
    .clk     (clk_core),
    .rst_n   (rst_core_sync_n),
    .rd_en   (acc_rd_en[1][1]),
    .rd_addr (acc_rd_addr[1][1]),
    .rdata   (acc_rdata[1][1]),
    .wr_en   (acc_wr_en[1][1]),
    .wr_addr (acc_wr_addr[1][1]),
    .wdata   (acc_wdata[1][1])
  );

  // ==========================================================================
  // Latency check
  // ==========================================================================
  // Assertion-only logic: the fifth beat of every slot is stamped with a
  // cycle count and the stamp follows the slot in order to its last
  // accumulator write. Nothing else reads these flops.
  localparam int LATENCY_LIMIT = SLOT_CYCLES + 16;
  localparam int LAST_INDEX    = SLOT_CYCLES - 1;

  logic [15:0]      check_cycle;
  logic [3:0][15:0] check_stamp;
  logic [1:0]       check_push;
  logic [1:0]       check_pop;
  logic             check_pending;
  logic [15:0]      check_pending_stamp;
  logic             check_slot_in;
  logic             check_slot_out;
  logic             check_final_write;
  logic [15:0]      check_latency;

  assign check_slot_in     = beat_valid && (beat_symbol == 3'(SYMBOLS - 1));
  assign check_slot_out    = lane_valid && (lane_beam_index == 4'(LAST_INDEX));
  assign check_final_write = acc_write[LANES-1]
                          && (acc_write_addr[LANES-1][2:0] == 3'd7)
                          && acc_write_lane[LANES-1];
  assign check_latency     = check_cycle - check_pending_stamp + 16'd1;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      check_cycle         <= '0;
      check_stamp         <= '0;
      check_push          <= '0;
      check_pop           <= '0;
      check_pending       <= 1'b0;
      check_pending_stamp <= '0;
    end else begin
      check_cycle <= check_cycle + 16'd1;

      // The beat was accepted at the port one cycle before the sequencer keeps it
      if (check_slot_in) begin
        check_stamp[check_push] <= check_cycle - 16'd1;
        check_push              <= check_push + 2'd1;
      end

      if (check_slot_out) begin
        check_pop <= check_pop + 2'd1;
        if (lane_ctx.product_en) begin
          check_pending       <= 1'b1;
          check_pending_stamp <= check_stamp[check_pop];
        end
      end else if (check_final_write) begin
        check_pending <= 1'b0;
      end

      if (check_final_write) begin
        assert (check_pending);
        assert (check_latency <= 16'(LATENCY_LIMIT));
      end
      if (check_pending) begin
        assert (check_latency <= 16'(LATENCY_LIMIT));
      end
    end
  end

endmodule
