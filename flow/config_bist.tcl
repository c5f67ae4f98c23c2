# ============================================================================
# config_bist.tcl
# Layout settings of the memory self-test (release 3.1)
# ============================================================================
# Release 3.0's floorplan, pins and spare groups with the self-test's
# controller and collars. The settings here follow the compact outline's and
# replace them.

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Release 3.0 left 43 of its 45 spare flops behind a clock gate, where a
# metal fix could not clock them in every cycle. Each group's flop now hangs
# on an ungated leaf.
set spare_free_clock  1
