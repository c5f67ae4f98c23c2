# ============================================================================
# report.tcl
# Extracted timing of one mode at one corner
# ============================================================================
set mode     $::env(NPD_MODE)
set corners  [list $::env(NPD_CORNER)]
set previous $::env(NPD_STAGE)
set stage    report
source flow/setup.tcl

set corner [lindex $corners 0]
set block  [ord::get_db_block]
set name   $previous/${mode}_$corner
set report $build_dir/$stage/$name
file mkdir $report

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# Recovery, removal and clock-gate checks count as sign-off counts them.
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc $sdc_func
} else {
  read_sdc $sdc_shift
}
set_propagated_clock [all_clocks]
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

read_spef $build_dir/$previous/${design}_$corner.spef

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set setup     [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold      [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]
puts [format "Report: %-5s %-4s %-5s setup WNS %8.3f ns TNS %9.3f ns, hold WNS %8.3f ns TNS %9.3f ns" \
  $previous $mode $corner $setup $setup_tns $hold $hold_tns]

report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 4 \
  > $report/setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 4 \
  > $report/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report/electrical.txt

set target [open $report/slack.tsv w]
puts $target [join [list $previous $mode $corner $setup $setup_tns $hold $hold_tns] \t]
close $target

if {$mode ne "func"} {
  exit
}

# ----------------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------------
# Rising edge at each sink, midway between the early and late arrival, which
# the symmetric derate puts on the underated delay
proc arrivals {pins} {
  set times {}
  foreach pin $pins {
    utl::redirectStringBegin
    report_arrival -digits 4 $pin
    set text [utl::redirectStringEnd]
    if {![regexp {\(\w+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "Report: no rising clock arrival at [get_full_name $pin]"
    }
    lappend times [expr {($early + $late) / 2.0}]
  }
  return $times
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Flops and latches by clock, the SRAMs' clock pins, and the spare flops,
# which hang on leaf nets of clk_core and are counted apart
set sinks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach term [$inst getITerms] {
      if {[string match ?_CLK [[$term getMTerm] getName]] && [$term getNet] ne "NULL"} {
        dict lappend sinks macros [get_pins "[$inst getName]/[[$term getMTerm] getName]"]
      }
    }
    continue
  }
  foreach pin_name {CLK GATE_N} {
    set pin [get_pins -quiet "[$inst getName]/$pin_name"]
    if {$pin ne "" && ![string match *slgcp* [$master getName]]} {
      set clocks [get_property $pin clocks]
      if {[string match spare_* [$inst getName]]} {
        dict lappend sinks spares $pin
      } elseif {[llength $clocks] == 1} {
        dict lappend sinks [get_name [lindex $clocks 0]] $pin
      }
    }
  }
}

# Each sink with its place, for the tree's figures by distance
set target [open $report/sinks.tsv w]
puts $target [join {branch pin x_um y_um arrival_ns} \t]
dict for {branch pins} $sinks {
  foreach pin $pins time [arrivals $pins] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    set box  [$inst getBBox]
    puts $target [format "%s\t%s\t%.2f\t%.2f\t%.4f" $branch [get_full_name $pin] \
      [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] $time]
  }
}
close $target

set target [open $report/clocks.tsv w]
puts $target [join {branch sinks min_ns mean_ns max_ns skew_ns} \t]
set means [dict create]
foreach branch {clk_core clk_cfg macros spares} {
  set times [arrivals [dict get $sinks $branch]]
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  dict set means $branch [mean $times]
  puts $target [format "%s\t%d\t%.4f\t%.4f\t%.4f\t%.4f" $branch [llength $times] \
    $low [mean $times] $high [expr {$high - $low}]]
  puts [format "Report: %-4s %-8s %5d sinks, insertion %.3f / %.3f / %.3f ns, skew %.3f ns" \
    $corner $branch [llength $times] $low [mean $times] $high [expr {$high - $low}]]
}
close $target
puts [format "Report: %-4s clk_cfg %+.3f ns from clk_core, macros %.3f ns ahead" $corner \
  [expr {[dict get $means clk_cfg] - [dict get $means clk_core]}] \
  [expr {[dict get $means clk_core] - [dict get $means macros]}]]
