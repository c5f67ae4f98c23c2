// ============================================================================
// npd_access_pkg.sv
// Window flag shared by the SRAM access counters
// ============================================================================
/* verilator tracing_off */

package npd_access_pkg;

  // A harness that measures a window of its own clears this at time zero and
  // sets it when the window opens
  bit window_open = 1'b1;

endpackage
