# ============================================================================
# final.tcl
# Final database, DEF, netlist and extracted timing
# ============================================================================
set stage final
set previous route
source flow/setup.tcl

set block  [ord::get_db_block]
set report $build_dir/$stage

set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------
# Verilog readers refuse a net that has the name of an instance, as the scan
# stitching gives its lockup latches and their tie cell, so such a net takes
# a suffix.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "Final: $renamed nets renamed off instance names"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches
write_db      $report/$design.odb
write_def     $report/$design.def
write_verilog $report/$design.v

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement -verbose
set wiring [check_wiring]
detailed_route -check_only -output_drc $report/drc.rpt
set source  [open $report/drc.rpt]
set markers [regexp -all {violation type} [read $source]]
close $source
set antennas [check_antennas -report_file $report/antenna.rpt]
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Extraction rules by corner
# ----------------------------------------------------------------------------
# The flow's rules are nominal. Sign-off takes the capacitance of the slow
# and fast corners as a fixed share above and below them, and so do the
# reports here and the views. Resistance tables stay as they are.
set source [open $rcx_rules]
set rules  [split [read $source] \n]
close $source
dict for {scene factor} $corner_capacitance {
  set target [open $report/rcx_$scene.rules w]
  set table  ""
  foreach line $rules {
    regexp {^Metal \d+ (\S+)} $line -> table
    if {$table ne "RESOVER"
        && [regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> distance coupling fringe resistance]
        && [string is double $coupling] && [string is double $fringe]} {
      set line [format "%s %g %g %s" $distance \
        [expr {$coupling * $factor}] [expr {$fringe * $factor}] $resistance]
    }
    puts $target $line
  }
  close $target
}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
# Mean arrival of the rising clock edge, midway between early and late
proc mean_arrival {pins scene} {
  set sum 0.0
  foreach pin $pins {
    utl::redirectStringBegin
    report_arrival -scene $scene -digits 4 $pin
    regexp {\(\w+ \^\) r ([-0-9.]+):([-0-9.]+)} [utl::redirectStringEnd] -> early late
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

# Flops of each clock and the macros' clock pins
set sinks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach term [$inst getITerms] {
      if {[string match ?_CLK [[$term getMTerm] getName]] && [$term getNet] ne "NULL"} {
        dict lappend sinks macros [get_pins "[$inst getName]/[[$term getMTerm] getName]"]
      }
    }
  } elseif {[string match *df* [$master getName]]} {
    set pin [get_pins "[$inst getName]/CLK"]
    dict lappend sinks [get_name [lindex [get_property $pin clocks] 0]] $pin
  }
}

# Each scene on the wires of its own corner
foreach scene {slow fast} {
  extract_parasitics -for_timing -ext_model_file $report/rcx_$scene.rules
  puts [format "Final: %-4s setup WNS %8.3f ns TNS %9.3f ns, hold WNS %8.3f ns TNS %9.3f ns" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]

  set core [mean_arrival [dict get $sinks clk_core] $scene]
  set cfg  [mean_arrival [dict get $sinks clk_cfg] $scene]
  set sram [mean_arrival [dict get $sinks macros] $scene]
  puts [format "Final: %-4s clk_core at %.3f ns, clk_cfg %+.3f ns from it, macros %.3f ns ahead" \
    $scene $core [expr {$cfg - $core}] [expr {$core - $sram}]]

  report_clock_skew -scenes $scene > $report/clock_skew_$scene.txt
  report_clock_latency -scenes $scene > $report/clock_latency_$scene.txt
  report_checks -path_delay max -scenes $scene -group_path_count 5 \
    -fields {slew capacitance fanout} -digits 3 > $report/timing_setup_$scene.txt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -digits 3 \
    > $report/timing_hold_$scene.txt
  report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -violators \
    > $report/electrical_$scene.txt
}
puts "Final: $wiring wiring faults, $markers router markers, $antennas antenna violations"
report_design_area
report_cell_usage > $report/cells.txt
