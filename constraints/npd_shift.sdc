# ============================================================================
# npd_shift.sdc
# Scan shift mode constraints of npd
# ============================================================================
source /opt/signoff/sdc.tcl

set test_period  40.0
set setup_margin 0.26
set hold_margin  0.05
set branch_skew  0.10
set port_budget  [expr {0.25 * $test_period}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester drives the 25 MHz test clock into both clock pins in phase.
create_clock -name clk_core -period $test_period [get_ports clk_core]
create_clock -name clk_cfg  -period $test_period [get_ports clk_cfg]

set_clock_uncertainty -setup $setup_margin [all_clocks]
set_clock_uncertainty -hold  $hold_margin  [all_clocks]

# The specification allows the chip's two clock branches 100 ps of skew at the
# block's pins, so paths between the clocks carry it on top.
foreach {from to} {clk_core clk_cfg clk_cfg clk_core} {
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] \
    -setup [expr {$setup_margin + $branch_skew}]
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] \
    -hold [expr {$hold_margin + $branch_skew}]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Reset synchronizers bypassed, so the tester owns the flops' clears
set_case_analysis 1 [get_ports scan_mode]
# Flops shift their scan data and clock gates stay open
set_case_analysis 1 [get_ports scan_en]
# The tester holds rst_core_n released while the chains shift
set_case_analysis 1 [get_ports rst_core_n]
# The tester holds rst_cfg_n released while the chains shift
set_case_analysis 1 [get_ports rst_cfg_n]

# ----------------------------------------------------------------------------
# Derates, drivers and loads
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Ports on clk_core
# ----------------------------------------------------------------------------
# The data ports keep their functional clocks. Scan and mode pins take
# clk_core, which clocks the ends of all chains and the start of all but one.
set core_outside [at_mean_arrival clk_core]

set core_in  [get_ports -filter "direction == input" \
  {replay_* report_* scan_* rst_core_n}]
set core_out [get_ports -filter "direction == output" {replay_* report_* scan_*}]
set_input_delay  {*}$core_outside -max $port_budget $core_in
set_input_delay  {*}$core_outside -min 0.00         $core_in
set_output_delay {*}$core_outside -max $port_budget $core_out
set_output_delay {*}$core_outside -min 0.00         $core_out

# ----------------------------------------------------------------------------
# Ports on clk_cfg
# ----------------------------------------------------------------------------
set cfg_outside [at_mean_arrival clk_cfg]

set cfg_in  [get_ports -filter "direction == input" {s_axi_* rst_cfg_n}]
set cfg_out [get_ports -filter "direction == output" s_axi_*]
set_input_delay  {*}$cfg_outside -max $port_budget $cfg_in
set_input_delay  {*}$cfg_outside -min 0.00         $cfg_in
set_output_delay {*}$cfg_outside -max $port_budget $cfg_out
set_output_delay {*}$cfg_outside -min 0.00         $cfg_out
