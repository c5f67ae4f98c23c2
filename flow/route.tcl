# ============================================================================
# route.tcl
# Global routing, antenna repair, fill cells and detailed routing
# ============================================================================
set stage route
set previous cts
source flow/setup.tcl

set block  [ord::get_db_block]
set report $build_dir/$stage

set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_opt_config -keep_port_buffers 1

proc report_corners {step} {
  foreach scene {slow fast} {
    puts [format "Route: %-6s %-4s setup WNS %8.3f ns TNS %9.3f ns, hold WNS %8.3f ns TNS %9.3f ns" \
      $step $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
set_routing_layers -signal $route_min_layer-$max_routing_layer \
  -clock $route_min_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set start [clock seconds]
global_route -congestion_report_file $report/congestion.rpt -verbose
puts "Route: global routing in [expr {[clock seconds] - $start}] s"

estimate_parasitics -global_routing
report_corners global

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
set start [clock seconds]
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
puts "Route: repair on global routes in [expr {[clock seconds] - $start}] s"
report_corners repair

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
set start [clock seconds]
repair_antennas $antenna_diode -ratio_margin $antenna_margin
global_connect
check_placement
puts "Route: antenna repair in [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------------
# Fill cells
# ----------------------------------------------------------------------------
# Plain fill only, since the kit's decap cells break the Metal1 rules.
filler_placement $fill_cells
global_connect

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
set start [clock seconds]
detailed_route -output_drc $report/drc.rpt -verbose 1
puts "Route: detailed routing in [expr {[clock seconds] - $start}] s"

set antennas [check_antennas -report_file $report/antenna.rpt]
puts "Route: $antennas antenna violations"

write_db  $report/$design.odb
write_def $report/$design.def
