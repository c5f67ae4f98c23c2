# ============================================================================
# npd-1.1.toml
# Sign-off configuration of npd release 1.1
# ============================================================================
include = ["signoff/npd.limits.toml", "signoff/npd_power.toml"]
design  = "design.json"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[vars]
build = "build/npd"

[files]
synth = "$build/synth/npd.v"
def   = "$build/final/npd.def"
gds   = "$build/final/npd.gds"

# ----------------------------------------------------------------------------
# Metal-only change on release 1.0
# ----------------------------------------------------------------------------
[frozen]
start  = "build/base/final/npd.def"
keep   = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]

reason = "release 1.1 connects spare cells of release 1.0 by wires on Metal1 to Metal3 alone"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/npd_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/npd_shift.sdc"]

# ----------------------------------------------------------------------------
# Crossings and inserted logic
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["func"]
reason = "each reset pin enters a two-flop synchronizer of its own clock, which passes both edges"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement, and the RTL holds the scan ports with the outputs tied low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from clk_cfg flops to clk_core flops"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI response is OKAY, as the register map specifies"

[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]",
          "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]",
          "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]",
          "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "registers are word-aligned and no writable field lies above bit 20, so these address, data and strobe bits select nothing"

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------
# The abstract is release 1.0's, unchanged by a metal-only change; the
# timing models are rebuilt for 1.1.
[[rebuilt]]
committed = "views/npd.lef"
built     = "$build/views/npd.lef"

[[rebuilt]]
committed = "views/1.1/npd_*.lib"
built     = "$build/views/npd_*.lib"

# ----------------------------------------------------------------------------
# Planted faults of the project's own checks
# ----------------------------------------------------------------------------
# Release 1.0's faults in its floorplan and its transform RTL change the base,
# which release 1.1 takes as built, so they stand in signoff/npd.toml alone.
# The release 1.0 base files are listed under needs, so that make finds the
# change stage's input in the copy.

# Four-state reset run: report_valid without its reset
[[fault]]
patch   = "tests/faults/report_valid_reset.patch"
command = "make xprop"
says    = "XPROP report_valid is x"

# Lane latency bench: lane clock gate closing with products in flight
[[fault]]
patch   = "tests/faults/lane_gate_closes_early.patch"
command = "make lane-latency"
says    = "accumulator writes, expected"

# Scan shift: the change takes a scan input for a data input
[[fault]]
patch   = "eco/faults/change_takes_scan_input.patch"
build   = "make final"
command = "make scan-shift-final"
says    = "output matches no input"
needs   = ["build/base/final/npd.odb", "build/base/final/npd.def", "build/base/final/npd.gds",
           "build/base/final/npd.v", "build/base/final/spares.tsv",
           "build/base/place/scan_chains.txt", "build/base/floorplan/npd.def"]
release = true

# Mask comparison: a spare gate mirrored in its row
[[fault]]
patch   = "eco/faults/spare_gate_mirrored.patch"
build   = "make final gds"
command = "make masks"
says    = "outside"
needs   = ["build/base/final/npd.odb", "build/base/final/npd.def", "build/base/final/npd.gds",
           "build/base/final/npd.v", "build/base/final/spares.tsv",
           "build/base/place/scan_chains.txt", "build/base/floorplan/npd.def"]
release = true

# Abstract check: obstructions left over the keep-out
[[fault]]
patch   = "tests/faults/abstract_keepout_closed.patch"
command = "make check-lef"
says    = "lies in the keep-out"
needs   = ["build/base/final/npd.odb", "build/base/final/npd.def", "build/base/final/npd.gds",
           "build/base/final/npd.v", "build/base/final/spares.tsv",
           "build/base/place/scan_chains.txt", "build/base/floorplan/npd.def",
           "$build/eco/npd.odb", "$build/final/npd.odb", "$build/final/npd.def", "$build/final/npd.v",
           "$build/final/npd_slow.spef", "$build/final/npd_fast.spef"]
release = true

# Timing model check: models written without the layout's parasitics
[[fault]]
patch   = "tests/faults/model_without_parasitics.patch"
command = "make check-liberty"
says    = "OVER at"
needs   = ["build/base/final/npd.odb", "build/base/final/npd.def", "build/base/final/npd.gds",
           "build/base/final/npd.v", "build/base/final/spares.tsv",
           "build/base/place/scan_chains.txt", "build/base/floorplan/npd.def",
           "$build/eco/npd.odb", "$build/final/npd.odb", "$build/final/npd.def", "$build/final/npd.v",
           "$build/final/npd_slow.spef", "$build/final/npd_fast.spef"]
release = true
