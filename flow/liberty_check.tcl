# ============================================================================
# liberty_check.tcl
# Port timing of the final layout for the model check
# ============================================================================
source flow/config.tcl

set corner    $::env(NPD_CORNER)
set check_dir build/libcheck
if {[info exists ::env(NPD_LIBCHECK_DIR)]} {
  set check_dir $::env(NPD_LIBCHECK_DIR)
}
file mkdir $check_dir

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------
lassign [dict get $corner_views $corner] cell_view sram_view
set cell_lib $cell_lib_dir/$cell_view.lib
set sram_libs [lmap macro $sram_macros {
  string cat $kit_dir/sg13g2_sram/lib/${macro}_$sram_view.lib
}]

define_corners $corner
read_liberty $cell_lib
foreach lib $sram_libs {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Layout, constraints and parasitics
# ----------------------------------------------------------------------------
# openroad cannot read the final database's schema, so the layout comes in
# as the DEF that the final stage wrote from it.
read_lef $tech_lef
read_lef $cell_lef
foreach macro $sram_macros {
  read_lef $kit_dir/sg13g2_sram/lef/$macro.lef
}
read_def $build_dir/final/$design.def

# Constraints and parasitics that the corner's model was written from
set model_sdc $build_dir/views/${design}_model.sdc
set spef      $build_dir/views/${design}_$corner.spef
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef $spef

# ----------------------------------------------------------------------------
# Conditions
# ----------------------------------------------------------------------------
# An ideal edge on every input, clock pins included, and the 10 fF of the
# port budgets on every output
set transition 0.0
set load       0.010
set_input_transition $transition [all_inputs]
set_load $load [all_outputs]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    dict set clock_ports [get_full_name $source] [get_name $clock]
  }
}

# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------
# The models were compared with this layout's timing, and their arcs were
# found to be defined as follows. Port delays, set_max_delay, drivers, loads
# and clock uncertainty change no setup or hold arc, so a figure here is taken
# from the path alone: data delay from the port plus the register's setup
# time less the capture clock's latency, or that latency plus the hold time
# less the data delay, with the derates of the constraints. The transition
# indices are those of the clock pin (related) and the data pin (constrained).

# Worst setup or hold figure of one port and edge for each clock pin. Every
# register that the port reaches is visited, since under an exception the
# worst slack need not be the worst figure.
proc port_checks {port edge side} {
  set found {}
  foreach end [find_timing_paths -${edge}_from $port -path_delay $side \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    # A set_max_delay that meets a pin cut off by case analysis ends there
    # without a clock, and no Liberty arc can stand for it.
    if {[$end target_clk] eq "NULL"} {
      dict set found [list unclocked -] -
      continue
    }
    set role [$end check_role]
    if {$role ni {setup hold recovery removal}} {
      error "Liberty check: [get_full_name $port] ends at a $role check"
    }
    set points  [get_property $end points]
    set data    [expr {[get_property [lindex $points end] arrival] \
                       - [get_property [lindex $points 0] arrival]}]
    set margin  [sta::time_sta_ui [$end margin]]
    set latency [sta::time_sta_ui [$end target_clk_delay]]
    set clock   [get_full_name [lindex [[$end target_clk] sources] 0]]
    if {$side eq "max"} {
      set value [expr {$data + $margin - $latency}]
    } else {
      set value [expr {$latency + $margin - $data}]
    }
    set key [list $role $clock]
    if {![dict exists $found $key] || $value > [dict get $found $key]} {
      dict set found $key $value
    }
  }
  return $found
}

# Latest or earliest arrival at one output port and edge, counted from the
# launching clock edge at the clock pin, for each clock pin
proc port_delays {port edge side} {
  set found {}
  foreach end [find_timing_paths -${edge}_to $port -path_delay $side \
                 -group_path_count 1000000 -endpoint_path_count 1000] {
    set path [$end path]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock_name clock_edge]} {
      error "Liberty check: no launch clock on the path to [get_full_name $port]"
    }
    set clock    [lindex [get_clocks $clock_name] 0]
    set launch   [lindex [$clock waveform] [expr {$clock_edge eq "^" ? 0 : 1}]]
    set arrival  [get_property [lindex [get_property $end points] end] arrival]
    set value    [expr {$arrival - $launch}]
    set key      [get_full_name [lindex [$clock sources] 0]]
    if {![dict exists $found $key]
        || ($side eq "max" && $value > [dict get $found $key])
        || ($side eq "min" && $value < [dict get $found $key])} {
      dict set found $key $value
    }
  }
  return $found
}

# Setup and hold of the inputs
set rows {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[dict exists $clock_ports $name]} {
    lappend rows [list $name clock - [dict get $clock_ports $name] - - - -]
    continue
  }
  if {[get_property $port direction] ne "input"} {
    continue
  }
  set count 0
  foreach edge {rise fall} {
    foreach side {max min} {
      dict for {key value} [port_checks $port $edge $side] {
        lassign $key role clock
        if {$role eq "unclocked"} {
          lappend rows [list $name $role $edge $clock - $transition - sdc]
          continue
        }
        lappend rows [list $name $role $edge $clock [format %.5f $value] $transition - sdc]
        incr count
      }
    }
  }
  if {$count == 0} {
    lappend rows [list $name none - - - $transition - sdc]
  }
}

# Clock to output
# The models' clock-to-output arcs hold the launch clock's latency but none
# of the derates, so these delays are measured with the derates taken off.
unset_timing_derate
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] ne "output"} {
    continue
  }
  set count 0
  foreach edge {rise fall} {
    foreach side {max min} {
      dict for {clock value} [port_delays $port $edge $side] {
        lappend rows [list $name output_$side $edge $clock [format %.5f $value] $transition $load none]
        incr count
      }
    }
  }
  if {$count == 0} {
    lappend rows [list $name none - - - $transition $load none]
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set table  $check_dir/${design}_$corner.ports
set target [open $table w]
puts $target "# Port timing of $design at the $corner corner, final layout"
puts $target "# corner            $corner"
puts $target "# cell_library      $cell_lib"
puts $target "# sram_libraries    $sram_libs"
puts $target "# layout            $build_dir/final/$design.def"
puts $target "# parasitics        $spef"
puts $target "# constraints       $model_sdc"
puts $target "# input_transition  $transition ns"
puts $target "# output_load       $load pF"
puts $target [format "# %-20s %-10s %-5s %-9s %10s %10s %8s %s" \
  port kind edge clock value_ns transition load_pf derate]
foreach row $rows {
  puts $target [format "%-22s %-10s %-5s %-9s %10s %10s %8s %s" {*}$row]
}
puts $target "# end [llength $rows] rows"
close $target
puts "Liberty check: $corner, [llength $rows] rows in $table"
