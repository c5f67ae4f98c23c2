# ============================================================================
# views.tcl
# Hand-off views of the final layout at one corner
# ============================================================================
source flow/config.tcl
set_thread_count $thread_count

set stage  views
set corner $::env(NPD_CORNER)
set report $build_dir/$stage
file mkdir $report

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------
# One corner alone, since with several loaded the fast model takes the slow
# clock-to-output.
lassign [dict get $corner_views $corner] cell_view sram_view
define_corners $corner
read_liberty $cell_lib_dir/$cell_view.lib
foreach macro $sram_macros {
  read_liberty $kit_dir/sg13g2_sram/lib/${macro}_$sram_view.lib
}
read_db $build_dir/final/$design.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The models are written without the port drivers, which would count the
# slow library's buffer into every arc of both views.
set source [open $sdc_func]
set lines  [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\s}]
close $source
set model_sdc $report/${design}_model.sdc
set target [open $model_sdc w]
puts $target [join $lines \n]
close $target

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics and timing model
# ----------------------------------------------------------------------------
# The final stage's extraction at this corner, which is also the view
file copy -force $build_dir/final/${design}_$corner.spef $report/${design}_$corner.spef
read_spef $report/${design}_$corner.spef

puts [format "Views: %s setup WNS %.3f ns, hold WNS %.3f ns" $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]
write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design \
  $report/${design}_$corner.lib

# ----------------------------------------------------------------------------
# Corner-free views
# ----------------------------------------------------------------------------
# Written once, in the slow session
if {$corner ne "slow"} {
  exit
}

# Netlist without the fill cells
write_verilog -remove_cells $fill_cells $report/$design.v

# Abstract
# Every layer that the block uses is closed over the die, then the keep-out
# is cut out of those obstructions, so that the top level can place the LO
# synthesizer there and route over it.
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    ord::dbu_to_microns $value}]
}
if {$keepout eq ""} {
  error "Views: the layout has no keep-out blockage"
}

# Parts of a box outside a hole, both as {x1 y1 x2 y2}
proc cut_box {box hole} {
  lassign $box x1 y1 x2 y2
  lassign $hole h1 v1 h2 v2
  if {$x2 <= $h1 || $h2 <= $x1 || $y2 <= $v1 || $v2 <= $y1} {
    return [list $box]
  }
  set parts {}
  if {$x1 < $h1} {
    lappend parts [list $x1 $y1 $h1 $y2]
  }
  if {$h2 < $x2} {
    lappend parts [list $h2 $y1 $x2 $y2]
  }
  set left  [expr {max($x1, $h1)}]
  set right [expr {min($x2, $h2)}]
  if {$y1 < $v1} {
    lappend parts [list $left $y1 $right $v1]
  }
  if {$v2 < $y2} {
    lappend parts [list $left $v2 $right $y2]
  }
  return $parts
}

# The keep-out's own obstructions leave this session's copy first, or they
# would count TopMetal2 as a layer in use.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_abstract_lef -bloat_occupied_layers $report/${design}_closed.lef
set source [open $report/${design}_closed.lef]
set lines  [split [read $source] \n]
close $source
set rect {^(\s*)RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;}
set target [open $report/$design.lef w]
set section ""
set pins_inside 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {[regexp {^\s*PIN\s} $line]} {
    set section pin
  } elseif {[regexp {^\s*END\s*$} $line] && $section eq "obs"} {
    set section ""
  }
  if {[regexp $rect $line -> indent x1 y1 x2 y2]} {
    set parts [cut_box [list $x1 $y1 $x2 $y2] $keepout]
    if {$section eq "obs"} {
      foreach part $parts {
        puts $target [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$part]
      }
      continue
    }
    if {[llength $parts] != 1 || [lindex $parts 0] ne [list $x1 $y1 $x2 $y2]} {
      incr pins_inside
    }
  }
  puts $target $line
}
close $target
file delete $report/${design}_closed.lef
if {$pins_inside > 0} {
  error "Views: $pins_inside pin shapes of the abstract lie in the keep-out"
}

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------
# Each port with its edge, its place along that edge and its layer, edge by
# edge in the order of the edge's coordinate; the supply straps last
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$bterm getSigType] in {POWER GROUND}} {
        set edge supply
        set along $x
      } elseif {[$box xMin] <= [$die xMin]} {
        set edge west
        set along $y
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
        set along $y
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
        set along $x
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
        set along $x
      } else {
        set edge inside
        set along $x
      }
      lappend pins [list $edge $along [$bterm getName] [[$box getTechLayer] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
}
set target [open $report/$design.pins w]
puts $target [format "# %-6s %-22s %-10s %10s %10s" edge port layer x y]
foreach edge {west south east north inside supply} {
  foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge along name layer x y
    puts $target [format "%-8s %-22s %-10s %10.3f %10.3f" $edge $name $layer $x $y]
  }
}
close $target
puts "Views: [llength $pins] pin shapes, abstract open over the keep-out"
