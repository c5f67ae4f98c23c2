# ============================================================================
# npd_125_sp.toml
# Sign-off configuration of npd release 4.0
# ============================================================================
include = ["signoff/npd_125_sp.limits.toml", "signoff/npd_sp_setup.toml",
           "signoff/npd_power_sp.toml"]

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "views/4.0/npd.lef"
built     = "$build/views/npd.lef"

[[rebuilt]]
committed = "views/4.0/npd_*.lib"
built     = "$build/views/npd_*.lib"

# ----------------------------------------------------------------------------
# Planted faults of the project's own checks
# ----------------------------------------------------------------------------
# Each patch is planted in a copy of the project and its build. needs lists
# the built files that a command reads, so that make finds the stages before
# it up to date. The faults that rebuild layout stages run at a release.

# Floorplan check: the column's lower bank moved into the upper one's halo
[[fault]]
patch   = "sp/faults/macro_in_halo.patch"
build   = "make place"
command = "make check-floorplan"
says    = "lies in the halo of"
needs   = ["$build/synth/npd.v",
           "$build/floorplan/npd.odb", "$build/floorplan/npd.def", "$build/pdn/npd.odb",
           "$build/place/npd.odb", "$build/place/npd.def"]
release = true

# Pin check: the report port's pins one track off release 4.0's
[[fault]]
patch   = "sp/faults/report_pins_moved.patch"
build   = "make place"
command = "make pin-check PIN_STAGE=place"
says    = "only in the layout"
needs   = ["$build/synth/npd.v",
           "$build/floorplan/npd.odb", "$build/floorplan/npd.def", "$build/pdn/npd.odb",
           "$build/place/npd.odb", "$build/place/npd.def"]
release = true

# Scan shift: transform clock gate without its test enable
[[fault]]
patch   = "tests/faults/transform_gate_test_enable.patch"
build   = "make final"
command = "make scan-shift SCAN_STAGE=final"
says    = "flops do not hold their bit"
release = true

# Four-state reset run: report_valid without its reset
[[fault]]
patch   = "lp/faults/report_valid_reset.patch"
command = "make xprop"
says    = "XPROP report_valid is x"

# Lane latency bench: lane clock gate closing with products in flight, so
# the last pairs' writes come late
[[fault]]
patch   = "lp/faults/lane_gate_closes_early.patch"
command = "make lane-latency"
says    = "written 6 cycles after its read"
needs   = ["tests/cases/lateclip/w00.beats"]

# Drain bench: three stages added upstream of the lanes, drain wait left at 8
[[fault]]
patch   = "grade/faults/upstream_stages_wait_8.patch"
command = "bash tb/run_drain.sh"
says    = "search_after_upstream"
needs   = ["tests/cases/lateclip/w00.beats"]

# Gate check: report word gate opened by report_valid alone
[[fault]]
patch   = "lp/faults/report_word_gate_valid.patch"
command = "bash tb/run_gate_check.sh"
says    = "GATE FAIL u_report.u_word_gate"

# Memory fault check: controller without the down elements of March C-
[[fault]]
patch   = "sp/faults/mbist_no_down_elements.patch"
command = "make mbist-faults"
says    = "MISS alias_below_buffer"

# Gate check: self-test gate closing one cycle before the test ends
[[fault]]
patch   = "sp/faults/mbist_gate_closes_early.patch"
command = "bash tb/run_gate_check.sh"
says    = "GATE FAIL u_mbist.u_clock_gate"

# Bank assertion: the accumulator pair written one cycle early, on a read's
# cycle
[[fault]]
patch   = "sp/faults/acc_write_on_read_cycle.patch"
command = "bash tb/run_bench.sh workload || { grep 'Assertion failed' build/bench/test=workload.log; exit 1; }"
says    = "read and write in one cycle"

# Access count check: the search reads each even beam's A1 word once more
[[fault]]
patch   = "sp/faults/search_extra_read.patch"
command = "make access-counts"
says    = "u_accbank_l0 window 0 search: 576 reads counted, 384 expected"

# Abstract check: obstructions left over the keep-out
[[fault]]
patch   = "tests/faults/abstract_keepout_closed.patch"
command = "make check-lef"
says    = "lies in the keep-out"
needs   = ["$build/synth/npd.v",
           "$build/floorplan/npd.odb", "$build/floorplan/npd.def", "$build/pdn/npd.odb",
           "$build/place/npd.odb", "$build/place/npd.def", "$build/cts/npd.odb",
           "$build/route/npd.odb", "$build/route/npd.def",
           "$build/route/npd_slow.spef", "$build/route/npd_fast.spef", "$build/eco/npd.odb",
           "$build/final/npd.odb", "$build/final/npd.def", "$build/final/npd.v",
           "$build/final/npd_slow.spef", "$build/final/npd_fast.spef"]
release = true

# Timing model check: models written without the layout's parasitics
[[fault]]
patch   = "tests/faults/model_without_parasitics.patch"
command = "make check-liberty"
says    = "OVER at"
needs   = ["$build/synth/npd.v",
           "$build/floorplan/npd.odb", "$build/floorplan/npd.def", "$build/pdn/npd.odb",
           "$build/place/npd.odb", "$build/place/npd.def", "$build/cts/npd.odb",
           "$build/route/npd.odb", "$build/route/npd.def",
           "$build/route/npd_slow.spef", "$build/route/npd_fast.spef", "$build/eco/npd.odb",
           "$build/final/npd.odb", "$build/final/npd.def", "$build/final/npd.v",
           "$build/final/npd_slow.spef", "$build/final/npd_fast.spef"]
release = true
