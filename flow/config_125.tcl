# ============================================================================
# config_125.tcl
# Layout settings of the 125 MHz grade
# ============================================================================

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Read registers 2 um outside the macros' 10 um halo, so that every data pin
# drives a short wire straight into its register
set read_flop_gap     12.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Leaves of seven registers at most, so that every leaf has room for a spare
# flop within the fanout limit of eight
set cts_cluster_size   7
