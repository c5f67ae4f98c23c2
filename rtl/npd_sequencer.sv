// ============================================================================
// npd_sequencer.sv
// Window framing, slot pacing, slot context and search start
// ============================================================================
module npd_sequencer
  import npd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Replay port, in the cycle of the handshake
  input  logic                         accept,
  input  logic                         replay_sop,
  input  logic [2:0]                   replay_carrier,
  output logic                         ready_next,

  // Port register
  input  logic                         beat_sop,

  // Beats to the combiner, aligned with the port register
  output logic                         beat_valid,
  output logic [2:0]                   beat_symbol,
  output slot_ctx_t                    beat_ctx,

  // Hopping generator
  output logic                         hop_start,
  output logic [8:0]                   hop_cell_id,
  output logic [6:0]                   hop_group,
  output logic [5:0]                   hop_subcarrier,
  input  logic [5:0]                   hop_candidate,
  input  logic [5:0]                   hop_prev_subcarrier,
  input  logic                         hop_product_en,
  input  logic                         hop_hop6,
  input  logic                         hop_minus,
  input  logic                         hop_first,

  // Register file, clk_cfg flops sampled directly
  input  carrier_cfg_t [CARRIERS-1:0]  carrier_cfg,
  input  logic                         enable,
  input  logic                         cmd_toggle,
  output logic                         cmd_copy,
  input  logic                         rst_cfg_sync_n,
  output logic                         frame_error_toggle,
  output logic                         core_busy,

  // Drain and timing search
  input  logic                         lanes_busy,
  output logic                         search_start,
  output logic [2:0]                   search_carrier,
  output logic [THRESH_W-1:0]          search_threshold,
  input  logic                         search_busy,
  input  logic                         search_result_valid
);

  // The last slot reaches the lanes 7 cycles after its fifth beat; from
  // then on lanes_busy covers it.
  localparam int DRAIN_CYCLES = 8;
  localparam int GAP_W        = $clog2(SLOT_CYCLES + 1);

  typedef enum logic [2:0] {
    MODE_HUNT,
    MODE_EXPECT,
    MODE_RUN,
    MODE_DRAIN,
    MODE_SEARCH
  } mode_t;

  mode_t             mode;
  mode_t             mode_next;
  logic [6:0]        group;
  logic [6:0]        group_next;
  logic [5:0]        subcarrier;
  logic [5:0]        subcarrier_next;
  logic [2:0]        symbol;
  logic [2:0]        symbol_next;
  slot_ctx_t         slot_ctx;
  slot_ctx_t         slot_ctx_next;
  logic [GAP_W-1:0]  gap;
  logic [GAP_W-1:0]  gap_next;
  logic [3:0]        drain_count;
  logic [1:0]        search_wait;
  logic              search_abandoned;
  logic              abort;
  logic              live;
  logic              frame_error_held;
  logic              frame_error_flipped;
  logic [4:0]        reps_m1;

  // --------------------------------------------------------------------------
  // Command receiver
  // --------------------------------------------------------------------------
  // A copy taken while either side is in reset, or in the first cycle after
  // the core reset, follows the toggle without acting on it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live     <= 1'b0;
      cmd_copy <= 1'b0;
      abort    <= 1'b0;
    end else begin
      live     <= 1'b1;
      cmd_copy <= cmd_toggle;
      abort    <= live && rst_cfg_sync_n && (cmd_copy != cmd_toggle);
    end
  end

  // --------------------------------------------------------------------------
  // Next slot context
  // --------------------------------------------------------------------------
  slot_ctx_t  sop_ctx;
  slot_ctx_t  next_ctx;
  logic [6:0] ahead_group;
  logic [5:0] ahead_subcarrier;

  always_comb begin
    if (subcarrier == 6'(SUBCARRIERS - 1)) begin
      ahead_group      = group + 7'd1;
      ahead_subcarrier = '0;
    end else begin
      ahead_group      = group;
      ahead_subcarrier = subcarrier + 6'd1;
    end
  end

  assign hop_group      = ahead_group;
  assign hop_subcarrier = ahead_subcarrier;

  // The generator answers one cycle after the position settles, and a slot
  // lasts at least five beats.
  always_comb begin
    next_ctx.carrier         = slot_ctx.carrier;
    next_ctx.subcarrier      = ahead_subcarrier;
    next_ctx.prev_subcarrier = hop_prev_subcarrier;
    next_ctx.candidate       = hop_candidate;
    next_ctx.parity          = ahead_group[0];
    next_ctx.product_en      = hop_product_en;
    next_ctx.hop6            = hop_hop6;
    next_ctx.minus           = hop_minus;
    next_ctx.first           = hop_first;
    next_ctx.last_slot       = (ahead_group == {reps_m1, 2'b11})
                            && (ahead_subcarrier == 6'(SUBCARRIERS - 1));
  end

  always_comb begin
    sop_ctx         = '0;
    sop_ctx.carrier = replay_carrier;
  end

  // --------------------------------------------------------------------------
  // Framing and pacing
  // --------------------------------------------------------------------------
  logic      abandon;
  mode_t     mode_beat;
  logic      keep;
  logic [2:0] keep_symbol;
  slot_ctx_t keep_ctx;
  logic      fifth;
  logic      frame_error;
  logic      launch;
  logic      search_done;

  assign abandon     = abort && (mode == MODE_RUN || mode == MODE_DRAIN || mode == MODE_EXPECT);
  assign mode_beat   = abandon ? MODE_HUNT : mode;
  assign launch      = (mode == MODE_DRAIN) && !abandon
                    && (drain_count == 4'(DRAIN_CYCLES)) && !lanes_busy && !search_busy;
  assign search_done = (mode == MODE_SEARCH) && (search_wait == 2'd3)
                    && (!search_busy || search_result_valid);

  always_comb begin
    mode_next       = mode_beat;
    group_next      = group;
    subcarrier_next = subcarrier;
    symbol_next     = symbol;
    slot_ctx_next   = slot_ctx;
    keep            = 1'b0;
    keep_symbol     = symbol;
    keep_ctx        = slot_ctx;
    fifth           = 1'b0;
    frame_error     = 1'b0;

    if (launch) begin
      mode_next = MODE_SEARCH;
    end

    if (search_done) begin
      if (search_abandoned || abort) begin
        mode_next = MODE_HUNT;
      end else begin
        mode_next = MODE_EXPECT;
      end
    end

    if (accept) begin
      if (replay_sop) begin
        // A start inside a window abandons it and opens the new one here
        keep            = 1'b1;
        keep_symbol     = '0;
        keep_ctx        = sop_ctx;
        slot_ctx_next   = sop_ctx;
        group_next      = '0;
        subcarrier_next = '0;
        symbol_next     = 3'd1;
        mode_next       = MODE_RUN;
        frame_error     = (mode_beat == MODE_RUN);
      end else if (mode_beat == MODE_RUN) begin
        keep = 1'b1;
        if (symbol == 3'(SYMBOLS - 1)) begin
          fifth         = 1'b1;
          symbol_next   = '0;
          slot_ctx_next = next_ctx;
          if (subcarrier == 6'(SUBCARRIERS - 1)) begin
            subcarrier_next = '0;
            group_next      = group + 7'd1;
          end else begin
            subcarrier_next = subcarrier + 6'd1;
          end
          if (slot_ctx.last_slot) begin
            mode_next = MODE_DRAIN;
          end
        end else begin
          symbol_next = symbol + 3'd1;
        end
      end else if (mode_beat == MODE_EXPECT) begin
        // Beats after a complete window need a start; one event per run
        frame_error = 1'b1;
        mode_next   = MODE_HUNT;
      end
    end

    if (fifth) begin
      gap_next = GAP_W'(1);
    end else if (gap == GAP_W'(SLOT_CYCLES)) begin
      gap_next = gap;
    end else begin
      gap_next = gap + GAP_W'(1);
    end

    // The fifth beat of a slot waits for SLOT_CYCLES after the last one
    case (mode_next)
      MODE_HUNT,
      MODE_EXPECT: ready_next = enable;
      MODE_RUN:    ready_next = (symbol_next != 3'(SYMBOLS - 1)) || (gap_next == GAP_W'(SLOT_CYCLES));
      default:     ready_next = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode        <= MODE_HUNT;
      group       <= '0;
      subcarrier  <= '0;
      symbol      <= '0;
      slot_ctx    <= '0;
      gap         <= GAP_W'(SLOT_CYCLES);
      beat_valid  <= 1'b0;
      beat_symbol <= '0;
      beat_ctx    <= '0;
    end else begin
      mode        <= mode_next;
      group       <= group_next;
      subcarrier  <= subcarrier_next;
      symbol      <= symbol_next;
      slot_ctx    <= slot_ctx_next;
      gap         <= gap_next;
      beat_valid  <= keep;
      beat_symbol <= keep_symbol;
      beat_ctx    <= keep_ctx;
    end
  end

  // --------------------------------------------------------------------------
  // Window configuration
  // --------------------------------------------------------------------------
  // The configuration is taken on the edge that accepts the start beat, so a
  // register write completing on that same edge is not seen by the window.
  logic         window_start;
  logic         sop_accept;
  carrier_cfg_t selected_cfg;
  logic [8:0]   cell_id;

  assign window_start = beat_valid && beat_sop;
  assign sop_accept   = accept && replay_sop;
  assign selected_cfg = carrier_cfg[replay_carrier];
  assign hop_start    = window_start;
  assign hop_cell_id  = cell_id;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reps_m1          <= '0;
      cell_id          <= '0;
      search_carrier   <= '0;
      search_threshold <= '0;
    end else if (sop_accept) begin
      reps_m1          <= selected_cfg.reps_m1;
      cell_id          <= selected_cfg.cell_id;
      search_carrier   <= replay_carrier;
      search_threshold <= selected_cfg.threshold;
    end
  end

  // --------------------------------------------------------------------------
  // Drain, search and status
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count        <= '0;
      search_wait        <= '0;
      search_abandoned   <= 1'b0;
      search_start        <= 1'b0;
      frame_error_toggle  <= 1'b0;
      frame_error_held    <= 1'b0;
      frame_error_flipped <= 1'b0;
      core_busy           <= 1'b0;
    end else begin
      if (mode != MODE_DRAIN) begin
        drain_count <= '0;
      end else if (drain_count != 4'(DRAIN_CYCLES)) begin
        drain_count <= drain_count + 4'd1;
      end

      if (mode != MODE_SEARCH) begin
        search_wait      <= '0;
        search_abandoned <= 1'b0;
      end else begin
        if (search_wait != 2'd3) begin
          search_wait <= search_wait + 2'd1;
        end
        if (abort) begin
          search_abandoned <= 1'b1;
        end
      end

      search_start <= launch;

      // The register file samples the toggle on clk_cfg, so flips are kept
      // two core cycles apart and closer events merge into one.
      frame_error_flipped <= 1'b0;
      if ((frame_error || frame_error_held) && !frame_error_flipped) begin
        frame_error_toggle  <= !frame_error_toggle;
        frame_error_flipped <= 1'b1;
        frame_error_held    <= 1'b0;
      end else if (frame_error) begin
        frame_error_held <= 1'b1;
      end

      core_busy <= (mode_next == MODE_RUN) || (mode_next == MODE_DRAIN)
                || (mode_next == MODE_SEARCH) || search_busy;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst_n) begin
      if (fifth) begin
        assert (gap == GAP_W'(SLOT_CYCLES));
      end
      if (accept) begin
        assert (mode == MODE_HUNT || mode == MODE_EXPECT || mode == MODE_RUN);
      end
    end
  end

endmodule
