# ============================================================================
# place.tcl
# Placement, scan chains, repair and placed timing
# ============================================================================
set stage place
set previous pdn
source flow/setup.tcl
source flow/scan.tcl
source flow/spares.tcl

set block  [ord::get_db_block]
set report $build_dir/$stage

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A constraint that matches nothing is only a warning to the timer, so the
# warnings of reading the file are counted, but for the notices that the
# tool's settings expect.
proc sdc_warning_count {log} {
  set count 0
  foreach line [split $log \n] {
    if {![string match *WARNING* $line]} {
      continue
    }
    set expected 0
    if {[info exists ::sdc_expected_notices]} {
      foreach notice $::sdc_expected_notices {
        if {[string match *$notice* $line]} {
          set expected 1
        }
      }
    }
    if {!$expected} {
      incr count
    }
  }
  return $count
}

utl::teeStringBegin
read_sdc $sdc_func
set sdc_log [utl::teeStringEnd]
set sdc_warnings [sdc_warning_count $sdc_log]

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------
set start [clock seconds]
global_placement -density $place_density
stitch_scan_chains $report/scan_chains.txt
buffer_scan_enable $scan_fanout
puts "Place: first placement and chains in [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------------
# Placement with the chains
# ----------------------------------------------------------------------------
if {$read_flop_gap ne ""} {
  source flow/read_flops.tcl
  keep_read_nets
}

set start [clock seconds]
if {$timing_driven} {
  global_placement -incremental -density $place_density -timing_driven
} else {
  global_placement -incremental -density $place_density
}
puts "Place: second placement in [expr {[clock seconds] - $start}] s"

if {$read_flop_gap ne ""} {
  place_read_flops $read_flop_gap
}
if {$collar_gap ne ""} {
  source flow/collars.tcl
  place_collars $collar_gap
}
place_spares $report/spares.tsv

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------
set start [clock seconds]
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
global_connect
report_scan_enable
puts "Place: repair and legal placement in [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------------
# Placed timing
# ----------------------------------------------------------------------------
estimate_parasitics -placement

proc report_mode {mode scene file} {
  set worst [sta::worst_slack -max -scene $scene]
  set total [sta::total_negative_slack -max -scene $scene]
  puts [format "Place: %-5s slow WNS %8.3f ns  TNS %10.3f ns" $mode $worst $total]
  report_checks -path_delay max -scenes $scene -group_path_count 5 \
    -fields {slew capacitance fanout} -digits 3 > $file
  report_checks -path_delay max -scenes $scene -group_path_count 20 -format end >> $file
  return $worst
}

set func_worst [report_mode func slow $report/timing_func.txt]

utl::teeStringBegin
check_setup -unconstrained_endpoints -no_clock -generated_clocks
set setup_log [utl::teeStringEnd]

# Scan shift mode, timed at the slow corner. It comes last, because a change
# of mode drops or hides the functional constraints in some versions of the
# timer.
set_mode shift
utl::teeStringBegin
read_sdc $sdc_shift
set shift_log [utl::teeStringEnd]
incr sdc_warnings [sdc_warning_count $shift_log]
define_scene shift_slow -mode shift -liberty $slow_libs
set shift_worst [report_mode shift shift_slow $report/timing_shift.txt]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $report/$design.odb
write_def $report/$design.def

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement -verbose

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set die [$block getDieArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "Place: macro [$inst getName] lies outside the die"
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "Place: macro [$inst getName] is not fixed"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
        && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      error "Place: macros [$inst getName] and [$other getName] overlap"
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

if {$sdc_warnings > 0} {
  error "Place: $sdc_warnings warnings while reading the constraints"
}
if {[regexp {(\d+) unconstrained endpoint} $setup_log -> count]} {
  error "Place: $count unconstrained endpoints"
}
if {[regexp -nocase {warning} $setup_log]} {
  error "Place: the constraints leave clocks or registers open"
}
if {$func_worst < $wns_limit || $shift_worst < $wns_limit} {
  puts [format "Place: WNS beyond the aim of %.2f ns" $wns_limit]
}
