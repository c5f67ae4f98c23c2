# ============================================================================
# floorplan.tcl
# Outline, keep-out, macros, rows, tracks, pins and scan flops
# ============================================================================
set stage floorplan
source flow/setup.tcl
source flow/scan.tcl

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]

proc snap_down {value pitch} {
  return [format %.3f [expr {floor($value / $pitch + 1e-6) * $pitch}]]
}

proc snap_up {value pitch} {
  return [format %.3f [expr {ceil($value / $pitch - 1e-6) * $pitch}]]
}

# ----------------------------------------------------------------------------
# Netlist area
# ----------------------------------------------------------------------------
# Flops are counted at the area of their scan twins, which replace them
# before the grid is built.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Width, keep-out side and the core area outside the keep-out for a die
# height, and for a width unless it is given. The core stays a few tracks
# inside the die, so that rails and their via stacks at the edge rows do not
# cross the outline.
proc outline {die_height {width ""}} {
  global aspect_ratio keepout_share row_height site_width core_margin_x core_margin_y
  if {$width eq ""} {
    set width [expr {round($die_height * $aspect_ratio / $site_width) * $site_width}]
  }
  global keepout_side
  if {$keepout_side ne ""} {
    set keepout $keepout_side
  } else {
    set keepout [expr {round($die_height * $keepout_share / $row_height) * $row_height}]
  }
  set free    [expr {($width - 2 * $core_margin_x) * ($die_height - 2 * $core_margin_y)
                     - ($keepout - $core_margin_x) * ($keepout - $core_margin_y)}]
  return [list [format %.2f $width] [format %.2f $keepout] $free]
}

# The keep-out square takes (share H)^2 of W H, so the area left for cells is
# about (aspect - share^2) H^2. The height in whole rows nearest the target
# utilization is taken.
if {$die_height eq "" || $die_width eq ""} {
  set area  [expr {$cell_area + $macro_area}]
  set rows  [expr {int(sqrt($area / $utilization / ($aspect_ratio - $keepout_share ** 2)) / $row_height)}]
  set error 1.0
  for {set count [expr {$rows - 2}]} {$count <= $rows + 2} {incr count} {
    set height [expr {$count * $row_height + 2 * $core_margin_y}]
    set miss   [expr {abs($area / [lindex [outline $height] 2] - $utilization)}]
    if {$miss < $error} {
      set error      $miss
      set die_height [format %.2f $height]
    }
  }
  set die_width ""
}
lassign [outline $die_height $die_width] die_width keepout free_area
set core_box [list $core_margin_x $core_margin_y \
  [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
set keepout_x [expr {$die_width - $keepout}]
set keepout_y [expr {$die_height - $keepout}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area $core_box

puts [format "Floorplan: cell area      %10.0f um2" $cell_area]
puts [format "Floorplan: macro area     %10.0f um2" $macro_area]
puts [format "Floorplan: die            %10.2f x %.2f um" $die_width $die_height]
puts [format "Floorplan: keep-out       %10.2f um square" $keepout]
puts [format "Floorplan: utilization    %10.2f %%" \
  [expr {100.0 * ($cell_area + $macro_area) / $free_area}]]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
# Metal1 to Metal5 share the cells' grid: sites of 0.48 and rows of nine
# tracks of 0.42.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
set keepout_box [list \
  [ord::microns_to_dbu $keepout_x] [ord::microns_to_dbu $keepout_y] \
  [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $die_height]]

odb::dbBlockage_create $block {*}$keepout_box
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_box
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The macro sits in its wrapper, or in a generate block of it that picks the
# macro type.
foreach name [concat $north_macros $east_macros $south_macros] {
  set cells [get_cells -quiet ${name}?u_macro]
  if {[llength $cells] == 0} {
    set cells [get_cells -quiet ${name}?g_macro?u_macro]
  }
  if {[llength $cells] != 1} {
    error "Floorplan: expected one macro for $name, found [llength $cells]"
  }
  set sram($name) [sta::sta_to_db_inst [lindex $cells 0]]
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# The strips stand flush with the core boundary, a few tracks inside the
# outline, so that no grid shape of a macro reaches the outline.
lassign $core_box core_left core_bottom core_right core_top

if {$macro_plan ne ""} {
  # A plan that names every macro's lower left corner and orientation, in
  # um from the die's origin, snapped to the tracks
  foreach {name x y orient} $macro_plan {
    place_fixed $sram($name) [snap_down $x $track_pitch_x] [snap_down $y $track_pitch_y] $orient
  }
} else {
  # North strip, pins south
  set x $core_left
  foreach name $north_macros {
    lassign [macro_size $sram($name)] width height
    place_fixed $sram($name) $x [snap_down [expr {$core_top - $height}] $track_pitch_y] $north_orient
    set x [snap_up [expr {$x + $width + $macro_gap}] $track_pitch_x]
  }

  # East column, pins west
  set y [snap_up $east_column_y $track_pitch_y]
  foreach name $east_macros {
    lassign [macro_size $sram($name)] width height
    place_fixed $sram($name) [snap_down [expr {$core_right - $height}] $track_pitch_x] $y $east_orient
    set y [snap_up [expr {$y + $width + $macro_gap}] $track_pitch_y]
  }

  # South strip, pins north
  set x [snap_up $south_strip_x $track_pitch_x]
  foreach name $south_macros {
    lassign [macro_size $sram($name)] width height
    place_fixed $sram($name) $x $core_bottom $south_orient
    set x [snap_up [expr {$x + $width + $macro_gap}] $track_pitch_x]
  }
}

# Legal positions
set south_top    0.0
set north_bottom $die_height
foreach name [array names sram] {
  set box [$sram($name) getBBox]
  lassign [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] x1 y1 x2 y2
  if {$x1 < 0 || $y1 < 0 || $x2 > $die_width || $y2 > $die_height} {
    error "Floorplan: $name lies outside the die"
  }
  if {$x2 > $keepout_x && $y2 > $keepout_y} {
    error "Floorplan: $name reaches into the keep-out"
  }
  puts [format "Floorplan: %-16s %-5s at %8.2f %8.2f to %8.2f %8.2f" \
    $name [$sram($name) getOrient] $x1 $y1 $x2 $y2]
  if {[lsearch $south_macros $name] >= 0} {
    set south_top [expr {max($south_top, $y2)}]
  }
  if {[lsearch $north_macros $name] >= 0} {
    set north_bottom [expr {min($north_bottom, $y1)}]
  }
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
# The kit has no tap or end-cap cells, so rows are only cut: around the
# macros by the halo, and short of the keep-out. A row that only touches the
# keep-out is cut too, since its rail would straddle the keep-out's edge.
# Rows end a margin short of the keep-out, since the cells' wells and
# implants reach 0.24 um past their outline.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

set row_limit [expr {[lindex $keepout_box 1] - [ord::microns_to_dbu $rail_width]}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $row_limit || [$box xMax] <= [lindex $keepout_box 0]} {
    continue
  }
  set name     [$row getName]
  set origin   [$row getOrigin]
  set row_site [$row getSite]
  set orient   [$row getOrient]
  set sites    [expr {([lindex $keepout_box 0] - [ord::microns_to_dbu $keepout_margin]
                       - [lindex $origin 0]) / [$row_site getWidth]}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $sites [$row_site getWidth]
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each interface is spread evenly over its window, alternating between two
# layers, in the order of its bits.
proc place_edge_pins {pattern edge from to layers} {
  global die_width die_height track_pitch_x track_pitch_y
  set names [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  set count [llength $names]
  set step  [expr {($to - $from) / max(1, $count - 1)}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [expr {$from + $index * $step}]
    switch $edge {
      west  { set location [list 0 [snap_down $along $track_pitch_y]]; set size {1.0 0.2} }
      east  { set location [list $die_width [snap_down $along $track_pitch_y]]; set size {1.0 0.2} }
      south { set location [list [snap_down $along $track_pitch_x] 0]; set size {0.2 1.0} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
  return $count
}

# Replay stream on the west edge, centred on the logic band
set replay_middle [expr {($south_top + $north_bottom) / 2.0}]
set placed [place_edge_pins {replay_*} west \
  [expr {$replay_middle - $replay_span / 2.0}] [expr {$replay_middle + $replay_span / 2.0}] \
  $replay_layers]

# Report port on the east edge, below the keep-out, or at the mouth of a
# channel between macros
incr placed [place_edge_pins {report_*} east {*}$report_window $report_layers]

# AXI, clocks, resets and scan in the southwest corner
incr placed [place_edge_pins {s_axi_* clk_* rst_* scan_*} south {*}$south_window $south_layers]

if {$placed != [llength [$block getBTerms]]} {
  error "Floorplan: $placed of [llength [$block getBTerms]] ports have a place"
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
swap_scan_flops

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $build_dir/$stage/$design.odb
write_def $build_dir/$stage/$design.def
