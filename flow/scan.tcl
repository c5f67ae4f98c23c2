# ============================================================================
# scan.tcl
# Scan flop swap and chain stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# Runs before the power grid: the swap is done on the database, since the
# tool's own scan replacement fails on this kit once the grid exists. A twin
# has two more pins than its flop, so each flop is rebuilt under its own
# name rather than swapped in place. Scan data stays tied low until the
# chains are stitched after placement.
proc swap_scan_flops {} {
  global scan_twins
  set db    [ord::get_db]
  set block [ord::get_db_block]

  set enable_net [[$block findBTerm scan_en] getNet]
  set tie_cell   [odb::dbInst_create $block [$db findMaster sg13g2_tielo] scan_data_tie]
  set tie_net    [odb::dbNet_create $block scan_data_low]
  [$tie_cell findITerm L_LO] connect $tie_net

  set count [dict create]
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $name]} {
      continue
    }
    set twin [$db findMaster [dict get $scan_twins $name]]
    set flop_name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin "${flop_name}_scan"]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL"} {
        [$scan_flop findITerm [[$term getMTerm] getName]] connect $net
      }
    }
    odb::dbInst_destroy $inst
    $scan_flop rename $flop_name
    [$scan_flop findITerm SCE] connect $enable_net
    [$scan_flop findITerm SCD] connect $tie_net
    dict incr count [$twin getName]
  }
  dict for {name number} $count {
    puts [format "Scan: %6d %s" $number $name]
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# Port whose clock reaches a pin, through buffers, inverters and gates; an
# odd number of inverters makes a clock of its own.
proc clock_source {iterm} {
  set net [$iterm getNet]
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {$inverted ? "[$bterm getName] inverted" : [$bterm getName]}]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match *_inv_* [[$driver getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set input ""
    foreach pin {CLK A} {
      if {[$driver findITerm $pin] ne "NULL"} {
        set input [$driver findITerm $pin]
        break
      }
    }
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Order of points along horizontal bands, west to east and back
proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend ordered $item
  }
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap item $ordered {lindex $item 2}]
}

# A constant net and the buffers and tie cells that drive only it
proc remove_constant {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      return
    }
  }
  foreach term [$net getITerms] {
    set driver [$term getInst]
    set inputs {}
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_constant $input
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

proc stitch_scan_chains {chain_file} {
  global scan_twins scan_chains lockup_latch
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set scan_masters [dict values $scan_twins]

  # Flops by clock domain; the reset synchronizers come first in their domain
  set domains [dict create]
  set leading [dict create]
  set sync_flops {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock eq ""} {
      error "Scan: no clock port reaches [$inst getName]"
    }
    if {[string match *reset_sync* [$inst getName]]} {
      dict lappend leading $clock $inst
      lappend sync_flops $inst
    } else {
      dict lappend domains $clock $inst
    }
  }

  # A first stage takes its data from outside the synchronizer.
  set first_stages {}
  foreach inst $sync_flops {
    set from ""
    foreach term [[[$inst findITerm D] getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set from [$term getInst]
      }
    }
    if {[lsearch $sync_flops $from] < 0} {
      lappend first_stages $inst
    }
  }

  # One sequence: each domain's synchronizer first stage, then its second,
  # then its flops along the bands
  set total 0
  dict for {clock flops} $domains {
    incr total [llength $flops]
  }
  set core_area [expr {double([[$block getCoreArea] dx]) * [[$block getCoreArea] dy]}]
  set band [expr {int(2 * sqrt($core_area / max(1, $total)))}]
  set sequence {}
  foreach clock [lsort [dict keys [dict merge $domains $leading]]] {
    set sync {}
    if {[dict exists $leading $clock]} {
      foreach inst [dict get $leading $clock] {
        if {[lsearch $first_stages $inst] >= 0} {
          set sync [linsert $sync 0 $inst]
        } else {
          lappend sync $inst
        }
      }
    }
    set flops {}
    if {[dict exists $domains $clock]} {
      set flops [serpentine [dict get $domains $clock] $band]
    }
    lappend sequence {*}$sync {*}$flops
  }

  # Equal shares; a chain never ends on a synchronizer's first stage, nor on
  # a flop that already drives a port.
  set count [llength $sequence]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set end [expr {($chain + 1) * $count / $scan_chains - 1}]
    while {[lsearch $first_stages [lindex $sequence $end]] >= 0
           || [llength [[[[lindex $sequence $end] findITerm Q] getNet] getBTerms]] > 0} {
      if {$chain == $scan_chains - 1} {
        error "Scan: the last chain ends on [[lindex $sequence $end] getName]"
      }
      incr end -1
    }
    lappend chains [lrange $sequence $start $end]
    set start [expr {$end + 1}]
  }

  # Lockup latches hold the data for half a cycle where a chain passes from
  # one clock to the other.
  set tie_high [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie]
  set high_net [odb::dbNet_create $block scan_lockup_high]
  [$tie_high findITerm L_HI] connect $high_net
  set tie_net  [$block findNet scan_data_low]
  set latches 0

  set file [open $chain_file w]
  puts $file "# chain position instance, from scan_in to scan_out, names as in the DEF"
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [lindex $chains $chain]
    set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_clock ""
    set previous_inst ""
    foreach inst $flops {
      set clock [clock_source [$inst findITerm CLK]]
      if {$previous_clock ne "" && $clock ne $previous_clock} {
        set latch [odb::dbInst_create $block [$db findMaster $lockup_latch] "scan_lockup_$latches"]
        $latch setLocation {*}[$previous_inst getLocation]
        $latch setPlacementStatus PLACED
        set latch_net [odb::dbNet_create $block "scan_lockup_${latches}_out"]
        [$latch findITerm D] connect $previous_net
        [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
        [$latch findITerm RESET_B] connect $high_net
        [$latch findITerm Q] connect $latch_net
        set previous_net $latch_net
        incr latches
      }
      set data [$inst findITerm SCD]
      $data disconnect
      $data connect $previous_net
      set output [$inst findITerm Q]
      if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_[$inst getName]"]
        $output connect $net
      }
      set previous_net   [$output getNet]
      set previous_clock $clock
      set previous_inst  $inst
    }

    # The port's constant driver gives way to the last flop.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set constant [$port getNet]
    $port connect $previous_net
    remove_constant $constant
    set position 0
    foreach inst $flops {
      puts $file "$chain $position [$inst getName]"
      incr position
    }
  }
  close $file

  if {$latches == 0} {
    odb::dbInst_destroy $tie_high
    odb::dbNet_destroy $high_net
  }
  if {[llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }

  set lengths [lmap flops $chains {llength $flops}]
  puts [format "Scan: %d chains of %s flops, %d lockup latches" \
    $scan_chains [join $lengths " "] $latches]
  return $lengths
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# Groups of at most a fanout of loads, as few as can be, by cutting the
# longer side of their spread; each load is a {x y term} triple.
proc split_loads {loads fanout} {
  set count [llength $loads]
  if {$count <= $fanout} {
    return [list $loads]
  }
  set groups [expr {($count + $fanout - 1) / $fanout}]
  set cut    [expr {round($count * ($groups / 2) / double($groups))}]
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $loads]
  return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $fanout] \
                 [split_loads [lrange $sorted $cut end] $fanout]]
}

# The functional constraints may hold scan_en constant, and the repair leaves
# a constant net unbuffered, so the tree is built here: each group of loads
# gets a buffer at its centre, level by level, up to the port.
proc buffer_scan_enable {fanout} {
  set db     [ord::get_db]
  set block  [ord::get_db_block]
  set master [$db findMaster sg13g2_buf_4]
  set root   [[$block findBTerm scan_en] getNet]
  set loads {}
  foreach term [$root getITerms] {
    lassign [[$term getInst] getLocation] x y
    lappend loads [list $x $y $term]
  }
  set count 0
  set buffers {}
  while {[llength $loads] > $fanout} {
    set level {}
    foreach group [split_loads $loads $fanout] {
      set buffer [odb::dbInst_create $block $master "scan_enable_buffer_$count"]
      set net    [odb::dbNet_create $block "scan_enable_$count"]
      set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      foreach load $group {
        set term [lindex $load 2]
        $term disconnect
        $term connect $net
      }
      [$buffer findITerm X] connect $net
      [$buffer findITerm A] connect $root
      lappend buffers $buffer
      lappend level [list $x $y [$buffer findITerm A]]
      incr count
    }
    set loads $level
  }

  # Kept as built, since a later repair would rebuild the tree as a chain
  foreach buffer $buffers {
    set_dont_touch [get_cells [$buffer getName]]
  }
  return $count
}

# ----------------------------------------------------------------------------
# Scan enable report
# ----------------------------------------------------------------------------
# Buffers and inverters, depth and largest fanout of the tree that the
# repair built
proc report_scan_enable {} {
  set block [ord::get_db_block]
  set level [list [[$block findBTerm scan_en] getNet]]
  set depth 0
  set buffers 0
  set sinks 0
  set fanout 0
  while {[llength $level] > 0} {
    set next {}
    foreach net $level {
      set loads 0
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        incr loads
        set inst   [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
          lappend next [[$inst findITerm X] getNet]
          incr buffers
        } elseif {[string match sg13g2_inv_* $master]} {
          lappend next [[$inst findITerm Y] getNet]
          incr buffers
        } else {
          incr sinks
        }
      }
      set fanout [expr {max($fanout, $loads)}]
    }
    set level [lsearch -all -inline -not -exact $next NULL]
    incr depth
  }
  puts [format "Scan: enable tree of %d buffers, %d levels, fanout up to %d, %d sinks" \
    $buffers [expr {$depth - 1}] $fanout $sinks]
}
