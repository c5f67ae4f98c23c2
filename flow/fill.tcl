# ============================================================================
# fill.tcl
# Decap swap and metal fill of the routed layout
# ============================================================================
# Two steps, chosen by NPD_FILL_STEP. The cells step takes the routed
# database, swaps the fill cells of each run for decap cells and writes the
# DEF that the fill shapes are drawn from. The shapes step puts those metal
# shapes into the database as fill.
set stage    fill
set step     $::env(NPD_FILL_STEP)
set previous $::env(NPD_FILL_SOURCE)
if {$step eq "shapes"} {
  set previous fill/cells
}
source flow/setup.tcl

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set report $build_dir/$stage

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

if {$step eq "cells"} {
  # --------------------------------------------------------------------------
  # Fill cell runs
  # --------------------------------------------------------------------------
  # A run is a row's abutting fill cells between two other cells. Metal fill
  # needs no run: the cells' Activ does, since an Activ tile in a run's gap
  # holds less Activ than the fill cell that it would replace.
  if {[llength [$block getFills]] > 0} {
    error "Fill: the source database already holds fill"
  }
  set runs [dict create]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend runs $y [list $x [[$inst getMaster] getWidth] [$inst getOrient] $inst]
  }

  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set masters [dict create]
  foreach {name sites} [concat $fill_decaps $fill_spacers] {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL" || [$master getWidth] != $sites * $site_width} {
      error "Fill: $name is not a cell of $sites sites"
    }
    dict set masters $name $master
  }

  # Best Activ for a run of a given number of sites: decaps first, then
  # plain fill, as a table by length
  set activ_per_site [dict create]
  foreach {name value} $fill_activ_area {
    dict set activ_per_site $name $value
  }
  set best [dict create 0 {}]
  set best_area [dict create 0 0.0]
  proc tiling {length} {
    global best best_area fill_decaps fill_spacers activ_per_site
    for {set n [expr {[dict size $best]}]} {$n <= $length} {incr n} {
      set choice ""
      set area -1.0
      foreach {name sites} [concat $fill_decaps $fill_spacers] {
        if {$sites > $n} {
          continue
        }
        set total [expr {[dict get $best_area [expr {$n - $sites}]] + [dict get $activ_per_site $name]}]
        if {$total > $area + 1e-9} {
          set area $total
          set choice [concat [dict get $best [expr {$n - $sites}]] [list $name]]
        }
      }
      dict set best $n $choice
      dict set best_area $n $area
    }
    return [dict get $best $length]
  }

  set removed 0
  set placed  0
  set count   0
  set vdd [$block findNet VDD]
  set vss [$block findNet VSS]
  foreach y [lsort -integer [dict keys $runs]] {
    set cells [lsort -integer -index 0 [dict get $runs $y]]
    set run {}
    lappend cells {}
    foreach cell $cells {
      if {[llength $run] > 0
          && ($cell eq {} || [lindex $cell 0] != [lindex $run end 0] + [lindex $run end 1])} {
        set start  [lindex $run 0 0]
        set orient [lindex $run 0 2]
        set length [expr {([lindex $run end 0] + [lindex $run end 1] - $start) / $site_width}]
        if {$length >= $fill_run_sites} {
          foreach item $run {
            odb::dbInst_destroy [lindex $item 3]
            incr removed
          }
          set x $start
          foreach name [tiling $length] {
            set master [dict get $masters $name]
            set inst [odb::dbInst_create $block $master [format "FILLDECAP_%d" $count]]
            incr count
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            foreach term [$inst getITerms] {
              switch [[$term getMTerm] getName] {
                VDD { $term connect $vdd }
                VSS { $term connect $vss }
              }
            }
            set x [expr {$x + [$master getWidth]}]
            incr placed
          }
        }
        set run {}
      }
      if {$cell ne {}} {
        lappend run $cell
      }
    }
  }
  puts "Fill: $removed fill cells in runs of $fill_run_sites sites or more replaced by $placed cells"

  set tally [dict create]
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $masters $name]} {
      dict incr tally $name
    }
  }
  dict for {name number} $tally {
    puts "Fill: $number $name"
  }

  check_placement -verbose
  file mkdir $report/cells
  write_db  $report/cells/$design.odb
  write_def $report/cells/$design.def
  exit
}

# ----------------------------------------------------------------------------
# Metal fill
# ----------------------------------------------------------------------------
# One rectangle a line, layer and corners in database units, as the shapes
# script writes them
set source [open $report/metal_fill.txt]
set shapes 0
set layers [dict create]
while {[gets $source line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line name x1 y1 x2 y2
  if {![dict exists $layers $name]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "Fill: no layer $name"
    }
    dict set layers $name $layer
  }
  odb::dbFill_create $block 0 0 [dict get $layers $name] $x1 $y1 $x2 $y2
  incr shapes
}
close $source
puts "Fill: $shapes metal fill shapes"

set tally [dict create]
foreach fill [$block getFills] {
  dict incr tally [[$fill getTechLayer] getName]
}
dict for {name number} $tally {
  puts "Fill: $number on $name"
}

write_db  $report/$design.odb
write_def $report/$design.def
