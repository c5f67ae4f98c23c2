# ============================================================================
# collars.tcl
# Self-test pin registers beside their macros' pins
# ============================================================================

# Each cell of a collar that drives a macro's BIST pins is moved to the mean
# position of those pins, just outside the halo on the side that faces the
# core or a channel, and the legalizer then packs the cells into free sites.
# The rest of the collar, its comparator, stays where the placer put it,
# between the read registers and the controller. Pulled into a band along
# the pin edge, the comparators crowded the strips' pin edges and the
# channels (12 to 65 GCells over capacity on global routes).
#
# With collar_buffers set, buffers that stand between a pin register and its
# pins are followed back to the register, and each is moved beside the pins
# that it drives too.
proc collar_driver_chain {term follow} {
  set chain {}
  set driver [[$term getNet] getFirstOutput]
  while {$follow && $driver ne "NULL"} {
    if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    lappend chain [$driver getInst]
    set input [[$driver getInst] findITerm A]
    if {[$input getNet] eq "NULL"} {
      return {}
    }
    set driver [[$input getNet] getFirstOutput]
  }
  if {$driver eq "NULL" || ![string match *.u_collar.* [[$driver getInst] getName]]} {
    return {}
  }
  return [concat [list [$driver getInst]] $chain]
}

proc place_collars {gap} {
  global collar_buffers
  set block [ord::get_db_block]
  set space [ord::microns_to_dbu $gap]
  set moved 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box     [$macro getBBox]
    set drivers {}
    foreach term [$macro getITerms] {
      if {![string match {?_BIST_*} [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} {
        continue
      }
      set chain [collar_driver_chain $term $collar_buffers]
      if {[llength $chain] == 0} {
        continue
      }
      set pin [$term getBBox]
      foreach inst $chain {
        dict lappend drivers $inst [list [expr {([$pin xMin] + [$pin xMax]) / 2}] \
          [expr {[$pin yMin] <= [$box yMin]}]]
      }
    }
    if {[dict size $drivers] == 0} {
      error "Place: no collar cell drives the BIST pins of [$macro getName]"
    }
    dict for {inst pins} $drivers {
      set x      [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]]] \
                   / [llength $pins])}]
      set south  [lindex $pins 0 1]
      set width  [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set x [expr {max([$box xMin], min($x - $width / 2, [$box xMax] - $width))}]
      if {$south} {
        set y [expr {[$box yMin] - $space - $height}]
      } else {
        set y [expr {[$box yMax] + $space}]
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  puts "Place: $moved collar cells beside the BIST pins that they drive"
}
