# ============================================================================
# npd_125_fix.toml
# Sign-off configuration of npd release 4.2
# ============================================================================
# The mended RTL in a new layout of release 4.0's floorplan, filled as
# release 4.1, and judged at release 4.1's limits. The design, modes,
# structure and power sources are release 4.0's.
include = ["signoff/npd_125_fill.limits.toml", "signoff/npd_sp_setup.toml",
           "signoff/npd_power_sp.toml"]

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "views/4.2/npd.lef"
built     = "$build/views/npd.lef"

[[rebuilt]]
committed = "views/4.2/npd_*.lib"
built     = "$build/views/npd_*.lib"

# ----------------------------------------------------------------------------
# Planted fault of the mend
# ----------------------------------------------------------------------------
# Top-level bench, resets run: CMD_PENDING as the bare compare of the command
# toggle with the core's copy
[[fault]]
patch   = "fix/faults/cmd_pending_unmasked.patch"
command = "bash tb/run_bench.sh test=resets || { grep 'BENCH FAIL' 'build/bench/test=resets,seed=4.log'; exit 1; }"
says    = "CMD_PENDING set with no command outstanding"

# ----------------------------------------------------------------------------
# Planted faults of the fill checks
# ----------------------------------------------------------------------------
# Each patch changes the step that adds the fill of the GDS alone, so that
# only the GDS is streamed again in the fault's copy.

# Fill check: a Metal2 fill shape in the keep-out
[[fault]]
patch   = "fill/faults/fill_in_keepout.patch"
build   = "make gds"
command = "make check-fill"
says    = "keep-out holds 1 shape"
needs   = ["build/base/final/npd.odb", "build/base/final/npd.def", "build/base/final/npd.gds",
           "$build/fill/npd.odb", "$build/fill/npd.def", "$build/fill/device_fill.txt",
           "$build/final/npd.odb", "$build/final/npd.def", "$build/final/npd.v", "$build/final/npd.gds"]

# Fill check: a Metal2 fill shape against a signal wire's edge of release
# 4.2's layout
[[fault]]
patch   = "fix/faults/fill_on_signal_wire.patch"
build   = "make gds"
command = "make check-fill"
says    = "1 fill shape overlapping or touching a drawn shape"
needs   = ["build/base/final/npd.odb", "build/base/final/npd.def", "build/base/final/npd.gds",
           "$build/fill/npd.odb", "$build/fill/npd.def", "$build/fill/device_fill.txt",
           "$build/final/npd.odb", "$build/final/npd.def", "$build/final/npd.v", "$build/final/npd.gds"]

# Fill check: Metal3 left unfilled in the GDS
[[fault]]
patch   = "fill/faults/metal3_unfilled.patch"
build   = "make gds"
command = "make check-fill"
says    = "Metal3 holds no fill"
needs   = ["build/base/final/npd.odb", "build/base/final/npd.def", "build/base/final/npd.gds",
           "$build/fill/npd.odb", "$build/fill/npd.def", "$build/fill/device_fill.txt",
           "$build/final/npd.odb", "$build/final/npd.def", "$build/final/npd.v", "$build/final/npd.gds"]
