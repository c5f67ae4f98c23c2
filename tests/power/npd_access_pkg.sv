// ============================================================================
// npd_access_pkg.sv
// Window flag shared by the SRAM access counters
// ============================================================================
/* verilator tracing_off */

package npd_access_pkg;

  // A harness that measures a window of its own clears this at time zero and
  // sets it when the window opens
  bit window_open = 1'b1;

  // A harness that tells the phases of a run apart numbers them here, from 1,
  // and sets phases to one more than the highest number. Each counter then
  // also keeps its edges by phase, phase 0 holding every cycle outside them.
  localparam int PHASES = 64;

  int phase  = 0;
  int phases = 0;

endpackage
