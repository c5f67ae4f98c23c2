# ============================================================================
# npd_125_bist_func.sdc
# Functional mode constraints of npd with the memory self-test
# ============================================================================
source constraints/npd_125_func.sdc

# ----------------------------------------------------------------------------
# Memory self-test
# ----------------------------------------------------------------------------
# The macros' Liberty gives BIST_EN no timing check, though it selects the
# macro's clock and every input. It changes only with the memory enables low
# and an idle cycle before the first BIST access, so it must settle before
# the macro's edge that ends the idle cycle, as a memory enable would. The
# bound is one period less the uncertainty and the largest enable setup of
# the macros at slow (0.85 ns), from the collar's clock pin; the macro's own
# clock insertion is left out and only adds margin.
set bist_enable_setup 0.85
set bist_enable_pins  [get_pins -hierarchical {*/?_BIST_EN}]
set_max_delay [expr {$core_period - $setup_margin - $bist_enable_setup}] -to $bist_enable_pins
