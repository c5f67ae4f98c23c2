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
# metal fix could not clock them in every cycle. Each group's flop now stays
# on clk_core as a sink of the tree, so it lands on an ungated leaf that the
# tree balances.
set spare_free_clock  1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The controller, the eight collars and the wider read registers (all 32
# bits are compared) add about 2,800 cells to release 3.0's netlist, so the
# same outline starts at 67.3% instead of 65.0%.
set utilization       0.67

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The collars' pin registers one row beyond the read registers, which sit
# 12 um from the macro
set collar_gap        20.0
