# ============================================================================
# pdn.tcl
# Supply nets, rails, straps and macro grids
# ============================================================================
set stage pdn
set previous floorplan
source flow/setup.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
# The array supply of the macros joins the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Metal1 rails and vertical TopMetal1 straps, which are the block's supply
# pins. Fed only at both ends, a strap of 1,640 um (8.6 ohm at 4 um) carries
# the 2.8 mA of its 100 um column of the 70 mA block and drops I R / 8, or
# 3 mV. Rails and via stacks add under 1 mV, so the pitch could grow to
# about 1,000 um within 3% of 1.2 V. It is held at 100 um so that every
# rotated macro of 191 um is crossed twice by each net, and most of the
# limit is left to the top level, whose drop adds to this one.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# Macros of the strips have upright Metal4 supply pins, crossed here by
# horizontal Metal5 straps. The rotated macros of the east column have
# horizontal Metal4 pins, which TopMetal1 reaches through stacked vias with
# Metal5 landings. The strap offset keeps every strap off the ends of the
# short VDD! pins and of the VDDARRAY! pins, where it would overlap a pin
# only in part and get no via.
set strip_macros  {}
set column_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
    lappend column_macros [$inst getName]
  } else {
    lappend strip_macros [$inst getName]
  }
}

define_pdn_grid -name strips -macro -instances $strip_macros -grid_over_boundary
add_pdn_stripe -grid strips -layer Metal5 -width $sram_strap_width \
  -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid strips -layers {Metal4 Metal5}
add_pdn_connect -grid strips -layers {Metal5 TopMetal1}

if {[llength $column_macros] > 0} {
  define_pdn_grid -name column -macro -instances $column_macros -grid_over_boundary
  add_pdn_connect -grid column -layers {Metal4 TopMetal1}
}

pdngen

# ----------------------------------------------------------------------------
# Rail feeds
# ----------------------------------------------------------------------------
# A short strap that the grid generator ends below a row of rails is carried
# on as a wire of the net, not as a pin, with the via stacks of its lower part
# on every rail of its net that it crosses outside the gaps given. The rails
# that end at a macro's halo then have a strap beside their ends, while the
# block's supply pins and its abstract stay as they are. The via stacks block
# Metal1 to Metal5, so they leave out the rows at a channel's mouth, through
# which the channel's wires pass.
proc extend_strap {net x top gaps} {
  set block [ord::get_db_block]
  set x     [ord::microns_to_dbu $x]
  set top   [ord::microns_to_dbu $top]
  set swire [lindex [[$block findNet $net] getSWires] 0]
  set strap ""
  set rails {}
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      continue
    }
    if {[[$box getTechLayer] getName] eq "TopMetal1" && ([$box xMin] + [$box xMax]) / 2 == $x} {
      set strap $box
    } elseif {[[$box getTechLayer] getName] eq "Metal1" && [$box getWireShapeType] eq "FOLLOWPIN"} {
      lappend rails $box
    }
  }
  if {$strap eq ""} {
    error "Pdn: no $net strap at x = [ord::dbu_to_microns $x] um"
  }
  set stack {}
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      lassign [$box getViaXY] vx vy
      if {$vx == $x && $vy > [$strap yMin] && $vy < [$strap yMax]} {
        dict set stack [[$box getBlockVia] getName] [$box getBlockVia]
      }
    }
  }
  if {[dict size $stack] == 0} {
    error "Pdn: the $net strap at x = [ord::dbu_to_microns $x] um has no via stack"
  }
  set bottom [$strap yMax]
  odb::dbSBox_create $swire [$strap getTechLayer] [$strap xMin] [expr {$bottom - [$strap getDX] / 2}] \
    [$strap xMax] $top STRIPE
  set vias 0
  foreach rail $rails {
    set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
    if {$y <= $bottom || $y >= $top - [$strap getDX] / 2 || $x < [$rail xMin] || $x > [$rail xMax]} {
      continue
    }
    set open 1
    foreach gap $gaps {
      lassign [lmap edge $gap {ord::microns_to_dbu $edge}] low high
      if {$y >= $low && $y <= $high} {
        set open 0
      }
    }
    if {!$open} {
      continue
    }
    dict for {name via} $stack {
      odb::dbSBox_create $swire $via $x $y STRIPE
    }
    incr vias
  }
  puts "Pdn: $net strap at x = [ord::dbu_to_microns $x] um carried to y = [ord::dbu_to_microns $top] um,\
    [dict size $stack] vias on each of $vias rails"
}

foreach feed $rail_feeds {
  extend_strap {*}$feed
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/$stage/$design.odb
