// ============================================================================
// npd_access_phase_tb.sv
// Window phases of a bench run for the access counters
// ============================================================================
`timescale 1ns/1ps

/* verilator tracing_off */

module npd_access_phase_tb;

  npd_tb bench ();

  // Window w's accumulation is phase 2w + 1 and its search phase 2w + 2
  localparam int WINDOWS = (npd_access_pkg::PHASES - 1) / 2;

  typedef enum int {
    OUTSIDE,
    ACCUMULATION,
    SEARCH
  } state_t;

  state_t state       = OUTSIDE;
  int     window      = -1;
  int     overflow    = 0;
  int     stray       = 0;
  int     carrier   [WINDOWS];
  int     beats     [WINDOWS];
  int     searches  [WINDOWS];
  int     opened    [WINDOWS];
  int     launched  [WINDOWS];
  int     ended     [WINDOWS];

  initial begin
    for (int w = 0; w < WINDOWS; w++) begin
      carrier[w]  = -1;
      beats[w]    = 0;
      searches[w] = 0;
      opened[w]   = -1;
      launched[w] = -1;
      ended[w]    = -1;
    end
    npd_access_pkg::phase  = 0;
    npd_access_pkg::phases = 2 * WINDOWS + 1;
  end

  // ==========================================================================
  // Phase of the next edge
  // ==========================================================================
  // Set half a cycle ahead of the edge that the counters sample, from the
  // pins and top-level signals of the cycle whose requests that edge takes.
  // The accumulation opens with the accepted start beat and closes when the
  // search starts. The search lasts while search_start or search_busy is
  // high, and search_busy covers the result until the report takes it, so
  // the next start beat may close the search first.
  logic handshake;

  assign handshake = bench.monitors_on && bench.pin_replay_valid && bench.replay_ready;

  always @(negedge bench.clk_core) begin
    if (state == SEARCH && !bench.dut.search_start && !bench.dut.search_busy) begin
      state = OUTSIDE;
      if (window >= 0 && window < WINDOWS)
        ended[window] = bench.cycle;
    end

    if (bench.dut.search_start) begin
      if (state == ACCUMULATION && window < WINDOWS) begin
        searches[window]++;
        launched[window] = bench.cycle;
        state = SEARCH;
      end else if (state != SEARCH) begin
        stray++;
      end
    end

    if (handshake && bench.pin_replay_sop) begin
      window++;
      state = ACCUMULATION;
      if (window < WINDOWS) begin
        carrier[window] = int'(bench.pin_replay_carrier);
        opened[window]  = bench.cycle;
      end else begin
        overflow++;
      end
    end
    if (handshake && state == ACCUMULATION && window < WINDOWS)
      beats[window]++;

    case (state)
      ACCUMULATION: npd_access_pkg::phase = (window < WINDOWS) ? 2 * window + 1 : 0;
      SEARCH:       npd_access_pkg::phase = (window < WINDOWS) ? 2 * window + 2 : 0;
      default:      npd_access_pkg::phase = 0;
    endcase
  end

  // ==========================================================================
  // Windows seen
  // ==========================================================================
  final begin
    for (int w = 0; w <= window && w < WINDOWS; w++)
      $display("ACCESS_PHASE_WINDOW %0d %0d %0d %0d %0d %0d %0d", w, carrier[w], beats[w], searches[w],
               opened[w], launched[w], ended[w]);
    $display("ACCESS_PHASE_STRAY %0d %0d", stray, overflow);
  end

endmodule
