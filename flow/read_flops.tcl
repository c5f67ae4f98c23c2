# ============================================================================
# read_flops.tcl
# Bank read registers beside their macros' data pins
# ============================================================================

# Data outputs of the macros, each with the one read register it drives, as
# {macro term register} triples
proc read_flop_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach term [$inst getITerms] {
      if {![string match {?_DOUT*} [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} {
        continue
      }
      set loads {}
      foreach other [[$term getNet] getITerms] {
        if {$other ne $term} {
          lappend loads $other
        }
      }
      if {[llength $loads] == 0} {
        continue
      }
      set flop [[lindex $loads 0] getInst]
      if {[llength $loads] != 1 || ![string match {sg13g2_*df*} [[$flop getMaster] getName]]} {
        set names [lmap load $loads {expr {"[[$load getInst] getName]/[[$load getMTerm] getName]"}}]
        error "Place: [$inst getName]/[[$term getMTerm] getName] drives [join $names {, }],\
          not one register"
      }
      lappend pins [list $inst $term $flop]
    }
  }
  return $pins
}

# The nets are kept from repair before timing-driven placement, so that no
# buffer comes between pin and register.
proc keep_read_nets {} {
  set count 0
  foreach item [read_flop_pins] {
    [[lindex $item 1] getNet] setDoNotTouch 1
    incr count
  }
  puts "Place: $count macro data nets kept from repair"
}

# Each register is moved to its pin's place just outside the macro's halo,
# on the side that faces the core, and the legalizer then packs the
# registers into the nearest free sites.
proc place_read_flops {gap} {
  set space [ord::microns_to_dbu $gap]
  set moved 0
  foreach item [read_flop_pins] {
    lassign $item inst term flop
    set box    [$inst getBBox]
    set pin    [$term getBBox]
    set x      [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y      [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set width  [[$flop getMaster] getWidth]
    set height [[$flop getMaster] getHeight]
    if {[$pin yMin] <= [$box yMin]} {
      set location [list [expr {$x - $width / 2}] [expr {[$box yMin] - $space - $height}]]
    } elseif {[$pin yMax] >= [$box yMax]} {
      set location [list [expr {$x - $width / 2}] [expr {[$box yMax] + $space}]]
    } elseif {[$pin xMin] <= [$box xMin]} {
      set location [list [expr {[$box xMin] - $space - $width}] [expr {$y - $height / 2}]]
    } else {
      set location [list [expr {[$box xMax] + $space}] [expr {$y - $height / 2}]]
    }
    $flop setLocation {*}$location
    $flop setPlacementStatus PLACED
    incr moved
  }
  puts "Place: $moved read registers beside their macros' data pins"
}
