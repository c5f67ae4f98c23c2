# ============================================================================
# cts.tcl
# Clock trees, early macro clocks and timing repair
# ============================================================================
set stage cts
set previous place
source flow/setup.tcl
source flow/scan.tcl
source flow/spares.tcl

set block  [ord::get_db_block]
set report $build_dir/$stage

read_sdc $sdc_func
set_routing_layers -signal $route_min_layer-$max_routing_layer \
  -clock $route_min_layer-$max_routing_layer
set_dont_use $dont_use

# Repairs keep the buffers behind the ports, which the electrical limits ask
# for.
set_opt_config -keep_port_buffers 1

# ----------------------------------------------------------------------------
# Clock network walks
# ----------------------------------------------------------------------------
# Nets of the tree below a net, as {net inverted} pairs, through buffers,
# inverters and clock gates
proc tree_nets {root} {
  set level [list [list $root 0]]
  set nets {}
  while {[llength $level] > 0} {
    set next {}
    foreach item $level {
      lassign $item net inverted
      lappend nets $item
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set inst   [$term getInst]
        set master [[$inst getMaster] getName]
        set output ""
        set flip   0
        if {[string match sg13g2_buf_* $master]} {
          set output [$inst findITerm X]
        } elseif {[string match sg13g2_inv_* $master]} {
          set output [$inst findITerm Y]
          set flip   1
        } elseif {[string match sg13g2_slgcp_* $master] && [[$term getMTerm] getName] eq "CLK"} {
          set output [$inst findITerm GCLK]
        }
        if {$output ne "" && [$output getNet] ne "NULL"} {
          lappend next [list [$output getNet] [expr {$inverted ^ $flip}]]
        }
      }
    }
    set level $next
  }
  return $nets
}

# Register clock pins on the tree of a port, macros left out
proc tree_sinks {port} {
  set sinks {}
  foreach item [tree_nets [[[ord::get_db_block] findBTerm $port] getNet]] {
    foreach term [[lindex $item 0] getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && ![[$inst getMaster] isBlock]
          && [[$term getMTerm] getName] eq "CLK"
          && [string match *df* [[$inst getMaster] getName]]} {
        lappend sinks "[$inst getName]/CLK"
      }
    }
  }
  return $sinks
}

# Arrival of the rising clock edge at each pin of a scene, midway between
# early and late
proc clock_arrivals {pins scene} {
  set arrivals {}
  foreach pin $pins {
    utl::redirectStringBegin
    report_arrival -scene $scene -digits 4 [get_pins $pin]
    set text [utl::redirectStringEnd]
    if {[regexp {\(\w+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      dict set arrivals $pin [expr {($early + $late) / 2.0}]
    }
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double(max(1, [llength $values]))}]
}

proc mean_arrival {pins scene} {
  return [mean [dict values [clock_arrivals $pins $scene]]]
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The SRAM clock pins leave clk_core before the registers' tree is built, so
# that it balances the registers alone. They get a branch of their own from
# the pin later.
set core_net [[$block findBTerm clk_core] getNet]
set sram_pins {}
foreach item [tree_nets $core_net] {
  foreach term [[lindex $item 0] getITerms] {
    if {[$term isInputSignal] && [[[$term getInst] getMaster] isBlock]} {
      lappend sram_pins $term
    }
  }
}
if {[llength $sram_pins] == 0} {
  error "Cts: no macro clock pin on clk_core"
}
foreach term $sram_pins {
  $term disconnect
}

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------
# Spare flops on the free-running clock stay on clk_core's root net, so that
# the tree balances them with the registers.
if {!$spare_free_clock} {
  set spare_flops [free_spare_flops]
}

set start [clock seconds]
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
puts "Cts: register trees in [expr {[clock seconds] - $start}] s"

if {!$spare_free_clock} {
  hang_spare_flops $spare_flops
}

# ----------------------------------------------------------------------------
# Macro branch
# ----------------------------------------------------------------------------
# A buffer beside the clk_core pin starts the branch, which gets a balanced
# tree of its own over the eight macros.
proc beside_pin {port offset} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] \
               [expr {[ord::dbu_to_microns [$box yMax]] + $offset}]]
}

set sram_net  [odb::dbNet_create $block sram_clock]
set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_root]
[$sram_root findITerm A] connect $core_net
[$sram_root findITerm X] connect $sram_net
lassign [beside_pin clk_core $delay_row_offset] x y
$sram_root setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
$sram_root setPlacementStatus PLACED
foreach term $sram_pins {
  $term connect $sram_net
}
clock_tree_synthesis -clk_nets sram_clock -sink_clustering_size $cts_cluster_size \
  -max_skew $cts_max_skew

set core_sinks [tree_sinks clk_core]
set cfg_sinks  [tree_sinks clk_cfg]
set sram_sinks [lmap term $sram_pins {expr {"[[$term getInst] getName]/[[$term getMTerm] getName]"}}]

# ----------------------------------------------------------------------------
# Global routes
# ----------------------------------------------------------------------------
# The trees are measured on global routes, because the estimate from the
# placement alone makes the long clk_core tree some 0.2 ns slower than its
# routed wires do, and the branches would be balanced against that.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Branch delays
# ----------------------------------------------------------------------------
# Buffers after the driver of a branch's first net, in a row above the pin,
# until the mean arrival at its sinks meets the targets, a dict by scene; with
# two scenes their misses cancel. A buffer that leaves a larger miss than
# before is taken out again.
proc branch_miss {sinks targets} {
  set miss 0.0
  dict for {scene target} $targets {
    set miss [expr {$miss + [mean_arrival $sinks $scene] - $target}]
  }
  return [expr {$miss / [dict size $targets]}]
}

proc delay_branch {net port sinks targets} {
  global delay_buffer delay_tolerance delay_limit delay_step delay_row_offset
  lassign [beside_pin $port [expr {2 * $delay_row_offset}]] x y
  set name  [$net getName]
  set miss  [branch_miss $sinks $targets]
  set count 0
  set buffers {}
  while {$miss < -$delay_tolerance} {
    if {$count == $delay_limit} {
      error "Cts: $name still [format %.3f [expr {-$miss}]] ns early"
    }
    global_route -start_incremental
    set buffer [insert_buffer -buffer_cell $delay_buffer -net $name \
      -location [list [expr {$x + $count * $delay_step}] $y] \
      -buffer_name ${name}_delay_$count -net_name ${name}_delay]
    global_route -end_incremental
    estimate_parasitics -global_routing
    set before $miss
    set miss [branch_miss $sinks $targets]
    if {abs($miss) > abs($before)} {
      global_route -start_incremental
      remove_buffers [list [get_full_name $buffer]]
      global_route -end_incremental
      estimate_parasitics -global_routing
      set miss $before
      break
    }
    lappend buffers $buffer
    incr count
  }
  # Kept from the repairs once the branch is done, since a kept buffer
  # stops the next insertion on its net
  foreach buffer $buffers {
    set_dont_touch $buffer
  }
  return [list $count $miss]
}

set core_slow [mean_arrival $core_sinks slow]
set core_fast [mean_arrival $core_sinks fast]

# Both ports see rising edges at the same time, but the clk_cfg registers sit
# in the southwest corner beside their pin, so their tree is about a
# nanosecond shorter than that of clk_core. The delay is set so that clk_cfg
# is as much later at the slow corner as it is earlier at the fast one, since
# the buffers' delay scales between the corners more than the long tree's.
lassign [delay_branch [[$block findBTerm clk_cfg] getNet] clk_cfg $cfg_sinks \
  [dict create slow $core_slow fast $core_fast]] count miss
puts [format "Cts: %d delay buffers put clk_cfg %+.3f ns from clk_core on average" $count $miss]

# The macros read and take their inputs half a nanosecond ahead of the
# registers, which gains read time and hold margin at their inputs.
lassign [delay_branch $sram_net clk_core $sram_sinks \
  [dict create slow [expr {$core_slow - $sram_clock_advance}]]] count miss
puts [format "Cts: %d delay buffers put the macro clocks %+.3f ns from their target" \
  $count $miss]
if {$miss > $delay_tolerance} {
  puts [format "Cts: the macro branch is %.3f ns too late for its target" $miss]
}

# The branch stays as built through the repairs.
set_dont_touch [get_cells sram_clock_root]
foreach item [tree_nets [[$sram_root findITerm X] getNet]] {
  foreach term [[lindex $item 0] getITerms] {
    if {[$term isOutputSignal]} {
      set_dont_touch [get_cells [[$term getInst] getName]]
    }
  }
}

# ----------------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which the
# constraints find once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set start [clock seconds]
global_route -start_incremental
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
optimize_mirroring
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
puts "Cts: repair and legal placement in [expr {[clock seconds] - $start}] s"
report_scan_enable

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
foreach scene {slow fast} {
  set core [dict values [clock_arrivals $core_sinks $scene]]
  set cfg  [dict values [clock_arrivals $cfg_sinks $scene]]
  set sram [dict values [clock_arrivals $sram_sinks $scene]]
  puts [format "Cts: %-4s clk_core %.3f to %.3f ns, clk_cfg %.3f to %.3f ns, macros %.3f to %.3f ns" \
    $scene [tcl::mathfunc::min {*}$core] [tcl::mathfunc::max {*}$core] \
    [tcl::mathfunc::min {*}$cfg] [tcl::mathfunc::max {*}$cfg] \
    [tcl::mathfunc::min {*}$sram] [tcl::mathfunc::max {*}$sram]]
  puts [format "Cts: %-4s clk_cfg %+.3f ns from clk_core, macros %.3f ns ahead" \
    $scene [expr {[mean $cfg] - [mean $core]}] [expr {[mean $core] - [mean $sram]}]]
}

foreach scene {slow fast} {
  puts [format "Cts: %-4s setup WNS %8.3f ns TNS %10.3f ns, hold WNS %8.3f ns TNS %10.3f ns" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}
report_clock_skew > $report/clock_skew.txt
report_clock_latency > $report/clock_latency.txt
report_cts -out_file $report/cts.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} \
  -digits 3 > $report/timing_setup.txt
report_checks -path_delay min -scenes {slow fast} -group_path_count 5 -digits 3 > $report/timing_hold.txt
report_design_area

write_db $report/$design.odb
