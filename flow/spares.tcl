# ============================================================================
# spares.tcl
# Spare cell groups for metal-only changes
# ============================================================================

# One group at a point in database units: its tie cells and the spare mix
# in a short run from the point, kept from repair but for the flops
proc make_spare_group {group x y target} {
  global spare_mix spare_tie_low spare_tie_high
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set clock [[$block findBTerm clk_core] getNet]
  set cells 0

  # Tie cells
  set nets [dict create]
  foreach {level master pin} [list low $spare_tie_low L_LO high $spare_tie_high L_HI] {
    set tie [odb::dbInst_create $block [$db findMaster $master] ${group}_tie_$level]
    set net [odb::dbNet_create $block ${group}_$level]
    [$tie findITerm $pin] connect $net
    dict set nets $level $net
  }

  # Spare cells in a short run from the grid point
  set offset 0
  set members [list]
  foreach {master count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] \
        ${group}_[string map {sg13g2_ ""} $master]_$index]
      foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
          $term connect $clock
        } elseif {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          if {[$mterm getName] eq "RESET_B"} {
            $term connect [dict get $nets high]
          } else {
            $term connect [dict get $nets low]
          }
        }
      }
      lappend members $inst
      incr cells
    }
  }
  foreach inst [concat [$block findInst ${group}_tie_low] [$block findInst ${group}_tie_high] \
                  $members] {
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [[$inst getMaster] getWidth]}]
    puts $target [join [list $group [$inst getName] [[$inst getMaster] getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \t]
  }
  set kept [lmap inst [$block getInsts] {
    if {![string match ${group}_* [$inst getName]] || [[$inst getMaster] isSequential]} {
      continue
    }
    $inst getName
  }]
  set_dont_touch [get_cells $kept]
  set_dont_touch [get_nets "${group}_low ${group}_high"]
  return $cells
}

# Centre of the cells that drive the report port's outputs, in database units
proc report_register_centre {} {
  set block [ord::get_db_block]
  set count 0
  set sum_x 0
  set sum_y 0
  foreach bterm [$block getBTerms] {
    if {![string match report_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} {
    error "Place: no cell drives the report port"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Groups on a regular grid over the logic band between the macro strips, each
# with its own tie cells. A grid point inside a macro's halo or the keep-out
# holds no group. Every input is tied, every output stays open, and the cells
# are kept from repair. The spare flops hang on clk_core and stay free, since
# the tree builder stops at a kept flop and sign-off wants every register
# clocked.
proc place_spares {list_file} {
  global spare_columns spare_rows macro_halo spare_extra spare_report_group
  set block [ord::get_db_block]

  # Logic band
  set core [$block getCoreArea]
  set x1 [$core xMin]
  set y1 [$core yMin]
  set x2 [$core xMax]
  set y2 [$core yMax]
  set halo [ord::microns_to_dbu $macro_halo]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
      if {[$box yMin] <= [$core yMin] + $halo} {
        set y1 [expr {max($y1, [$box yMax] + $halo)}]
      } elseif {[$box yMax] >= [$core yMax] - $halo} {
        set y2 [expr {min($y2, [$box yMin] - $halo)}]
      } elseif {[$box xMax] >= [$core xMax] - $halo} {
        set x2 [expr {min($x2, [$box xMin] - $halo)}]
      }
    }
  }
  set blocked $macros
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set target [open $list_file w]
  puts $target [join {group instance master x_um y_um} \t]
  set groups 0
  set cells  0
  for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
      set x [expr {$x1 + round(($column + 0.5) * ($x2 - $x1) / $spare_columns)}]
      set y [expr {$y1 + round(($row + 0.5) * ($y2 - $y1) / $spare_rows)}]
      set free 1
      foreach box $blocked {
        lassign $box bx1 by1 bx2 by2
        if {$x >= $bx1 && $x <= $bx2 && $y >= $by1 && $y <= $by2} {
          set free 0
        }
      }
      if {!$free} {
        continue
      }
      set group [format "spare_%d_%d" $column $row]
      incr groups
      incr cells [make_spare_group $group $x $y $target]
    }
  }

  # Groups at given points beyond the grid, and one beside the register that
  # drives the report port
  foreach item $spare_extra {
    lassign $item group x y
    incr groups
    incr cells [make_spare_group $group [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] $target]
  }
  if {$spare_report_group} {
    lassign [report_register_centre] x y
    incr groups
    incr cells [make_spare_group spare_report $x $y $target]
  }
  close $target
  puts "Place: $cells spare cells in $groups groups"
}

# Spare flops, off clk_core while its tree is built, so that they add no
# level to it
proc free_spare_flops {} {
  set terms {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
      set term [$inst findITerm CLK]
      $term disconnect
      lappend terms $term
    }
  }
  return $terms
}

# Each spare flop on the nearest leaf net of the clk_core tree, gated or
# not, of the right polarity, that drives fewer pins than the library's
# fanout limit. A leaf takes one
# spare flop at most, since a second long wire on it made its registers
# 0.4 ns late.
proc hang_spare_flops {terms} {
  global clock_fanout_limit
  set block [ord::get_db_block]
  set level [list [list [[$block findBTerm clk_core] getNet] 0]]
  set leaves {}
  while {[llength $level] > 0} {
    set next {}
    foreach item $level {
      lassign $item net inverted
      set loads 0
      set flops 0
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        incr loads
        set inst   [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
          lappend next [list [[$inst findITerm X] getNet] $inverted]
        } elseif {[string match sg13g2_inv_* $master]} {
          lappend next [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        } elseif {[string match sg13g2_slgcp_* $master] && [[$term getMTerm] getName] eq "CLK"} {
          lappend next [list [[$inst findITerm GCLK] getNet] $inverted]
        } elseif {[string match *df* $master]} {
          incr flops
        }
      }
      set driver [$net getFirstOutput]
      if {!$inverted && $flops > 0 && $driver ne "NULL"} {
        dict set leaves [$net getName] [list $net [$driver getInst] $loads]
      }
    }
    set level $next
  }

  foreach term $terms {
    lassign [[$term getInst] getLocation] x y
    set best ""
    dict for {name leaf} $leaves {
      lassign $leaf net driver loads
      if {$loads >= $clock_fanout_limit} {
        continue
      }
      lassign [$driver getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < $nearest} {
        set best $name
        set nearest $distance
      }
    }
    if {$best eq ""} {
      error "Cts: no leaf of clk_core has room for [[$term getInst] getName]"
    }
    lassign [dict get $leaves $best] net driver loads
    $term connect $net
    dict set leaves $best [list $net $driver $clock_fanout_limit]
  }
  puts "Cts: [llength $terms] spare flops on leaf nets of the clk_core tree"
}
