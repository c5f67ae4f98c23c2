// ============================================================================
// npd_pkg.sv
// Sizes, context record and types of the detector
// ============================================================================
package npd_pkg;

  // Sizing
  localparam int LANES        = 1;
  localparam int SLOT_CYCLES  = 16 / LANES;
  localparam int BEAMS        = 16;
  localparam int ANTENNAS     = 16;
  localparam int SUBCARRIERS  = 48;
  localparam int SYMBOLS      = 5;
  localparam int CARRIERS     = 8;
  localparam int MAX_REPS     = 32;

  // Word widths
  localparam int SAMPLE_W     = 10;
  localparam int COMB_W       = 13;
  localparam int BEAM_W       = 12;
  localparam int PROD_W       = 11;
  localparam int ACC_W        = 16;
  localparam int TWIDDLE_W    = 12;
  localparam int BEAM_SHIFT   = 12;
  localparam int PROD_SHIFT   = 13;
  localparam int METRIC_SHIFT = 10;
  localparam int XSEARCH_W    = 18;
  localparam int METRIC_W     = 36;
  localparam int NOISE_W      = 42;
  localparam int THRESH_W     = 16;
  localparam int THRESH_FRAC  = 8;

  // Bank addressing
  localparam int BANK_ADDR_W  = 9;
  localparam int BANK_DATA_W  = 32;

  // One subcarrier slot on its way to the lanes
  typedef struct packed {
    logic [2:0] carrier;
    logic [5:0] subcarrier;
    logic [5:0] prev_subcarrier;
    logic [5:0] candidate;
    logic       parity;
    logic       product_en;
    logic       hop6;
    logic       minus;
    logic       first;
    logic       last_slot;
  } slot_ctx_t;

  // Per-carrier configuration as the register file holds it
  typedef struct packed {
    logic [8:0]          cell_id;
    logic [4:0]          reps_m1;
    logic [THRESH_W-1:0] threshold;
  } carrier_cfg_t;

endpackage
