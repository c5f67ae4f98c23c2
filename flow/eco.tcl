# ============================================================================
# eco.tcl
# Timing and limit repair on the routed, extracted layout
# ============================================================================
set stage eco
set previous route
source flow/setup.tcl

set block  [ord::get_db_block]
set report $build_dir/$stage

set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
set_dont_use $dont_use
set_opt_config -keep_port_buffers 1

foreach corner $corners {
  read_spef -corner $corner $build_dir/$previous/${design}_$corner.spef
}

proc report_slack {step} {
  foreach scene {slow fast} {
    puts [format "Eco: %-6s %-4s setup WNS %8.3f ns TNS %9.3f ns, hold WNS %8.3f ns TNS %9.3f ns" \
      $step $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [utl::redirectStringEnd]
  puts "Eco: $step [regexp -all -line {\(VIOLATED\)} $text] slew, capacitance and fanout violations"
}

report_slack before

# ----------------------------------------------------------------------------
# Cells before repair
# ----------------------------------------------------------------------------
remove_fillers

proc net_pins {net} {
  return [lsort [lmap term [$net getITerms] {
    list [[$term getInst] getName] [[$term getMTerm] getName]}]]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Cell moves would reach cells that keep their routes, so the repairs only
# size and buffer. New and resized cells are legalized with every other
# cell held in place.
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves

set added   {}
set resized {}
set held    {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set removed [expr {[dict size $before] + [llength $added] - [llength [$block getInsts]]}]

detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------
# Every net whose pins changed, or that reaches a new, resized or moved cell,
# loses its wires and is routed again; the rest keep theirs.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    dict set changed $name 1
  }
}
set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins [net_pins $net]
  set reroute [expr {![dict exists $before_nets [$net getName]]
                     || [dict get $before_nets [$net getName]] ne $pins}]
  foreach pin $pins {
    if {[dict exists $changed [lindex $pin 0]]} {
      set reroute 1
    }
  }
  if {$reroute} {
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect
global_route -end_incremental

puts [format "Eco: %d cells added, %d resized, %d removed, %d nets routed again" \
  [llength $added] [llength $resized] $removed [dict size $touched]]
report_slack repair

set start [clock seconds]
filler_placement $fill_cells
global_connect
detailed_route -output_drc $report/drc.rpt -verbose 0
puts "Eco: detailed routing in [expr {[clock seconds] - $start}] s"

set antennas [check_antennas -report_file $report/antenna.rpt]
puts "Eco: $antennas antenna violations"

set target [open $report/changes.tsv w]
puts $target [join {kind instance master} \t]
foreach inst $added {
  puts $target [join [list added [$inst getName] [[$inst getMaster] getName]] \t]
}
foreach inst $resized {
  puts $target [join [list resized [$inst getName] [[$inst getMaster] getName]] \t]
}
close $target

write_db  $report/$design.odb
