# ============================================================================
# npd_125_func.sdc
# Functional mode constraints of the npd 125 MHz grade
# ============================================================================
source /opt/signoff/sdc.tcl

set core_period  8.00
set setup_margin 0.26
set hold_margin  0.05
set branch_skew  0.10

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period $core_period [get_ports clk_core]

# The chip's clock unit divides clk_core by two for this pin, with the rising
# edges aligned, so the port carries the divided clock itself.
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 \
  [get_ports clk_cfg]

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
# Reset synchronizers in use, not bypassed
set_case_analysis 0 [get_ports scan_mode]
# Flops capture their functional data and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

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
# Replay stream
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival clk_core]

set replay_in  [get_ports -filter "direction == input"  replay_*]
set replay_out [get_ports -filter "direction == output" replay_*]
set_input_delay  {*}$core_outside -max 3.50 $replay_in
set_input_delay  {*}$core_outside -min 0.00 $replay_in
set_output_delay {*}$core_outside -max 3.50 $replay_out
set_output_delay {*}$core_outside -min 0.00 $replay_out

# ----------------------------------------------------------------------------
# Report port
# ----------------------------------------------------------------------------
set report_in  [get_ports -filter "direction == input"  report_*]
set report_out [get_ports -filter "direction == output" report_*]
set_input_delay  {*}$core_outside -max 4.35 $report_in
set_input_delay  {*}$core_outside -min 0.00 $report_in
set_output_delay {*}$core_outside -max 4.35 $report_out
set_output_delay {*}$core_outside -min 0.00 $report_out

# ----------------------------------------------------------------------------
# AXI4-Lite slave
# ----------------------------------------------------------------------------
set cfg_outside [at_mean_arrival clk_cfg]

set axi_in  [get_ports -filter "direction == input"  s_axi_*]
set axi_out [get_ports -filter "direction == output" s_axi_*]
set_input_delay  {*}$cfg_outside -max 7.80 $axi_in
set_input_delay  {*}$cfg_outside -min 0.00 $axi_in
set_output_delay {*}$cfg_outside -max 7.80 $axi_out
set_output_delay {*}$cfg_outside -min 0.00 $axi_out

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Chains start and end on clk_core flops, apart from the first chain, which
# starts in the clk_cfg domain, so the ports take a quarter of clk_core.
set scan_budget [expr {0.25 * $core_period}]
set scan_inputs  [get_ports {scan_en scan_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay  {*}$core_outside -min 0.00         $scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $scan_outputs
set_output_delay {*}$core_outside -min 0.00         $scan_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# The pins carry a zero delay on their own clock only so that every port is
# clocked. The bounds below replace the timing of their paths.
set_input_delay {*}$core_outside -max 0.00 [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 0.00 [get_ports rst_core_n]
set_input_delay {*}$cfg_outside  -max 0.00 [get_ports rst_cfg_n]
set_input_delay {*}$cfg_outside  -min 0.00 [get_ports rst_cfg_n]

# rst_core_n is asynchronous to clk_core and enters its synchronizer, whose
# first stage may go metastable anyway. The path is only bounded, to a period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# The synchronizer's first stage samples the pin at any time, so no hold check
set_false_path -hold -from [get_ports rst_core_n]

# rst_cfg_n enters the clk_cfg synchronizer and is bounded like rst_core_n
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_cfg_n]
# The synchronizer's first stage samples the pin at any time, so no hold check
set_false_path -hold -from [get_ports rst_cfg_n]
