# ============================================================================
# final.tcl
# Final database, DEF, netlist and layout checks
# ============================================================================
set stage final
set previous eco
if {[info exists ::env(NPD_FINAL_SOURCE)]} {
  set previous $::env(NPD_FINAL_SOURCE)
}
source flow/setup.tcl

set block  [ord::get_db_block]
set report $build_dir/$stage

set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------
# Verilog readers refuse a net that has the name of an instance, as the scan
# stitching gives its lockup latches and their tie cell, so such a net takes
# a suffix.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "Final: $renamed nets renamed off instance names"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db      $report/$design.odb
write_def     $report/$design.def
write_verilog $report/$design.v

# Spare cells where they were legalized, for the integration notes
set target [open $report/spares.tsv w]
puts $target [join {instance master x_um y_um} \t]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                [$block getInsts]] {
  if {[string match spare_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts $target [format "%s\t%s\t%.2f\t%.2f" [$inst getName] [[$inst getMaster] getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}
close $target

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement -verbose
set wiring [check_wiring]
detailed_route -check_only -output_drc $report/drc.rpt
set source  [open $report/drc.rpt]
set markers [regexp -all {violation type} [read $source]]
close $source
set antennas [check_antennas -report_file $report/antenna.rpt]
check_power_grid -net VDD
check_power_grid -net VSS

puts "Final: $wiring wiring faults, $markers router markers, $antennas antenna violations"
report_design_area
report_cell_usage > $report/cells.txt
