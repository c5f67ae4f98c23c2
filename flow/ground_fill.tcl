# ============================================================================
# ground_fill.tcl
# Metal fill tied to ground for a timing estimate
# ============================================================================
# The extractor leaves fill shapes (DEF FILLS) out. Here each one is drawn
# again as special wiring of VSS, which it counts as ground capacitance of
# the wires beside it. Floating fill couples less than grounded fill, so the
# estimate errs slow. The layout written here serves extraction and timing
# alone, never the GDS or LVS.
source flow/config.tcl

set stage  ground_fill
set source final
if {[info exists ::env(NPD_GROUND_SOURCE)]} {
  set source $::env(NPD_GROUND_SOURCE)
}
set folder $build_dir/$stage
file mkdir $folder

read_lef $tech_lef
read_lef $cell_lef
foreach macro $sram_macros {
  read_lef $kit_dir/sg13g2_sram/lef/$macro.lef
}
read_def $build_dir/$source/$design.def

set block [ord::get_db_block]
set fills [$block getFills]
if {[llength $fills] == 0} {
  error "Ground fill: $source/$design.def holds no fill"
}
set ground [$block findNet VSS]
if {$ground eq "NULL" || [$ground getSigType] ne "GROUND"} {
  error "Ground fill: no ground net VSS"
}

# ----------------------------------------------------------------------------
# Fill as VSS wiring
# ----------------------------------------------------------------------------
set wire  [odb::dbSWire_create $ground ROUTED]
set tally [dict create]
foreach fill $fills {
  set layer [$fill getTechLayer]
  set box   [$fill getRect]
  odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] FILLWIRE
  dict incr tally [$layer getName]
  odb::dbFill_destroy $fill
}
dict for {name number} $tally {
  puts [format "Ground fill: %-9s %8d shapes tied to VSS" $name $number]
}
if {[llength [$block getFills]] != 0} {
  error "Ground fill: [llength [$block getFills]] fill shapes left floating"
}

write_db  $folder/$design.odb
write_def $folder/$design.def
