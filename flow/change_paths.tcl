# ============================================================================
# change_paths.tcl
# Extracted slack of the paths release 1.1 changed
# ============================================================================
set corners  [list $::env(NPD_CORNER)]
set previous final
set stage    report
source flow/setup.tcl

set corner [lindex $corners 0]
set report $build_dir/$stage/final/change_$corner
file mkdir $report

set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
read_spef $build_dir/$previous/${design}_$corner.spef

# ----------------------------------------------------------------------------
# Endpoints of the change
# ----------------------------------------------------------------------------
set endpoints {
  clip           spare_4_1_dfrbpq_1_0/D
  search_start   spare_4_0_dfrbpq_1_0/D
  summary_bit56  u_report.report_data\[56\]$_DFFE_PP0P_/D
  id_bit0        u_regs.s_axi_rdata\[0\]$_DFFE_PP0P_/D
  id_bit1        u_regs.s_axi_rdata\[1\]$_DFFE_PP0P_/D
}

set target [open $report/slack.tsv w]
puts $target [join {path endpoint setup_ns hold_ns} \t]
foreach {path pin} $endpoints {
  set setup [get_property [get_pins $pin] slack_max]
  set hold  [get_property [get_pins $pin] slack_min]
  puts $target [join [list $path $pin $setup $hold] \t]
  puts [format "Change: %-4s %-13s setup slack %7.3f ns, hold slack %7.3f ns" $corner $path $setup $hold]
}
close $target

report_checks -path_delay max -to [get_pins spare_4_1_dfrbpq_1_0/D] -fields {slew capacitance fanout} \
  -digits 3 > $report/clip_setup.txt
report_checks -path_delay min -to [get_pins spare_4_1_dfrbpq_1_0/D] -fields {slew capacitance fanout} \
  -digits 3 > $report/clip_hold.txt
close [open $report/setup.txt w]
foreach {path pin} $endpoints {
  report_checks -path_delay max -to [get_pins $pin] -digits 3 >> $report/setup.txt
}
