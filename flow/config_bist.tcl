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

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# West of the east column the VDD rails end 86 um beyond their last strap
# (x = 1,476.44 um); the short VDD strap beside the column (x = 1,549.80 um)
# stops at y = 212.31 um. Carried on to the column's top as a wire, it feeds
# those rail ends from about 7 um away, and the supply pins stay release
# 3.0's.
# Its via stacks leave out the rows within 20 um of the lower channel, whose
# wires they crowded at the mouth (4 GCell edges over capacity on global
# routes).
set rail_feeds {
  {VDD 1549.80 932.02 {{175.12 291.32}}}
}
