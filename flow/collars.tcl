# ============================================================================
# collars.tcl
# Self-test pin registers beside their macros' pins
# ============================================================================

# Each cell of a collar that drives a macro's BIST pins is moved to the mean
# position of those pins, just outside the halo on the side that faces the
# core or a channel, and the legalizer then packs the cells into free sites.
# A pin that timing-driven placement has buffered is left to the placer, and
# so is a macro whose pins are all buffered, as in a floorplan with a macro
# out of place.
# The rest of the collar, its comparator, stays where the placer put it,
# between the read registers and the controller. Pulled into a band along
# the pin edge, the comparators crowded the strips' pin edges and the
# channels (12 to 65 GCells over capacity on global routes).
proc place_collars {gap} {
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
      set driver [[$term getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match *.u_collar.* [[$driver getInst] getName]]} {
        continue
      }
      set pin [$term getBBox]
      dict lappend drivers [$driver getInst] [list [expr {([$pin xMin] + [$pin xMax]) / 2}] \
        [expr {[$pin yMin] <= [$box yMin]}]]
    }
    if {[dict size $drivers] == 0} {
      puts "Place: no collar cell drives the BIST pins of [$macro getName] directly"
      continue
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
