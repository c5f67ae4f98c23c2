# ============================================================================
# change.tcl
# Release 1.1 metal-only change from spare cells
# ============================================================================
# Reads the release 1.0 final layout from NPD_BASE, a folder beside this
# build's, connects named spare cells to nets of the 1.0 netlist and routes
# the touched nets again. No cell is added, removed, moved or resized.
set stage eco
set previous [file join .. [file tail $::env(NPD_BASE)] final]
source flow/setup.tcl

set block  [ord::get_db_block]
set report $build_dir/$stage

set change_min_layer Metal2
set change_max_layer Metal3
if {[info exists ::env(NPD_CHANGE_TOP)]} {
  set change_max_layer $::env(NPD_CHANGE_TOP)
}

set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Lookup
# ----------------------------------------------------------------------------
# Names in the database keep the DEF's escaped brackets.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "Change: no instance $name"
  }
  return $inst
}

# A tapped net, named by its driver's pin. The driver's master is checked,
# so that a base other than release 1.0 stops here.
proc driven_by {name pin master} {
  set inst [find_inst $name]
  if {[[$inst getMaster] getName] ne $master} {
    error "Change: $name is [[$inst getMaster] getName], not $master"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "Change: $name/$pin drives no net"
  }
  return $net
}

proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "Change: net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

set touched [dict create]

# Moves one pin to a net, and marks the net it leaves and the one it joins.
# Spare cells and their tie nets are kept from repair, which also bars
# edits, so the mark is lifted around the edit.
proc join_pin {inst_name pin net} {
  global touched
  set inst [find_inst $inst_name]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set term [$inst findITerm $pin]
  set old [$term getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $term disconnect
    $old setDoNotTouch $old_kept
  }
  $term connect $net
  $inst setDoNotTouch $kept
  dict set touched [$net getName] $net
}

set used {}

proc spare {inst_name use args} {
  global used
  set inst [find_inst $inst_name]
  if {![string match spare_* $inst_name]} {
    error "Change: $inst_name is not a spare cell"
  }
  foreach {pin net} $args {
    join_pin $inst_name $pin $net
  }
  lappend used [list $inst_name [[$inst getMaster] getName] $use]
}

# ----------------------------------------------------------------------------
# Tapped nets of release 1.0
# ----------------------------------------------------------------------------
# Found by simulating the 1.0 netlist against the RTL's terms: the two
# overflow nets are low exactly when the add of that component leaves the
# 16-bit range, whatever the first-write and valid flags.
set lane g_lane\[0\].u_lane

set no_overflow_i [driven_by $lane._8003_ Y sg13g2_xnor2_1]
set no_overflow_q [driven_by $lane._8679_ Y sg13g2_nand2_1]
set not_first4    [driven_by $lane._4487_ Y sg13g2_inv_1]
set valid4        [driven_by $lane.valid4\$_DFF_PP0_ Q sg13g2_sdfrbpq_1]
set search_start  [driven_by u_sequencer.search_start\$_DFF_PP0_ Q sg13g2_sdfrbpq_1]

# Report register bit 56: the summary word's load term and the 1.0 input
set summary_load  [driven_by u_report._0342_ Y sg13g2_inv_1]
set report_d56    [driven_by u_report._0595_ Y sg13g2_nand3_1]

# Read data bits 0 and 1: the ID read term and the 1.0 inputs
set id_read       [driven_by u_regs._1169_ Y sg13g2_inv_1]
set rdata_d0      [driven_by u_regs._1077_ Y sg13g2_o21ai_1]
set rdata_d1      [driven_by u_regs._1126_ Y sg13g2_o21ai_1]

# ----------------------------------------------------------------------------
# Collecting register, next to the lane
# ----------------------------------------------------------------------------
# spare_4_1's flop hangs on an ungated clk_core leaf. The lane's valid4 is
# low whenever the lane's gate is shut, so the ungated register holds then.
set overflow    [new_net sat_overflow]
set collect     [new_net sat_collect]
set collect_set [new_net sat_collect_set]
set collect_new [new_net sat_collect_next]
set collect_d   [new_net sat_collect_d]

spare spare_4_2_nand2_2_0   "overflow in I or Q" \
  A $no_overflow_i B $no_overflow_q Y $overflow
spare spare_4_1_or2_1_0     "SAT set" \
  A $overflow B $collect X $collect_set
spare spare_4_1_and2_1_0    "SAT clear on a first write" \
  A $collect_set B $not_first4 X $collect_new
spare spare_4_1_mux2_1_0    "SAT load on a valid add" \
  S $valid4 A0 $collect A1 $collect_new X $collect_d
spare spare_4_1_dfrbpq_1_0  "SAT collecting register" \
  D $collect_d Q $collect

# ----------------------------------------------------------------------------
# Holding register
# ----------------------------------------------------------------------------
# spare_4_0's flop hangs on an ungated clk_core leaf. The search start runs
# about 960 um east from the sequencer, so it takes two spare buffers.
set start_west [new_net sat_search_start_west]
set start_east [new_net sat_search_start_east]
set hold       [new_net sat_hold]
set hold_d     [new_net sat_hold_d]

spare spare_1_0_buf_2_0     "search start repeater" \
  A $search_start X $start_west
spare spare_3_0_buf_2_0     "search start repeater" \
  A $start_west X $start_east
spare spare_4_0_mux2_1_0    "SAT load at the search start" \
  S $start_east A0 $hold A1 $collect X $hold_d
spare spare_4_0_dfrbpq_1_0  "SAT holding register" \
  D $hold_d Q $hold

# ----------------------------------------------------------------------------
# Summary word bit 56
# ----------------------------------------------------------------------------
set hold_east   [new_net sat_hold_east]
set summary_sat [new_net sat_summary]
set report_d    [new_net sat_report_d56]

spare spare_6_0_buf_2_0     "SAT repeater" \
  A $hold X $hold_east
spare spare_7_0_and2_1_0    "SAT into the summary word" \
  A $summary_load B $hold_east X $summary_sat
spare spare_7_0_or2_1_0     "report bit 56 input" \
  A $report_d56 B $summary_sat X $report_d
join_pin u_report.report_data\[56\]\$_DFFE_PP0P_ D $report_d

# ----------------------------------------------------------------------------
# ID register 0x4E504432
# ----------------------------------------------------------------------------
# The ID read loads bit 0 as 0 and bit 1 as 1. Both bits of 0x4E504431 are
# the opposite, so the other registers' terms pass unchanged. The inverted
# ID read term of 1.0 runs on Metal4, and the true one already drives 7
# inputs of the fanout limit of 8, so the change takes it once and inverts
# it twice.
set not_id_read [new_net id_read_n]
set id_read_new [new_net id_read]
set id_d0       [new_net id_rdata_d0]
set id_d1       [new_net id_rdata_d1]

spare spare_0_0_inv_2_0     "ID read inverted" \
  A $id_read Y $not_id_read
spare spare_0_0_inv_2_1     "ID read" \
  A $not_id_read Y $id_read_new
spare spare_0_0_and2_1_0    "ID bit 0 cleared" \
  A $rdata_d0 B $not_id_read X $id_d0
spare spare_0_0_or2_1_0     "ID bit 1 set" \
  A $rdata_d1 B $id_read_new X $id_d1
join_pin u_regs.s_axi_rdata\[0\]\$_DFFE_PP0P_ D $id_d0
join_pin u_regs.s_axi_rdata\[1\]\$_DFFE_PP0P_ D $id_d1

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
# Every other net keeps its wires. The touched nets are routed on Metal2 and
# Metal3 alone, so that only the masks up to Metal3 change.
set_routing_layers -signal $change_min_layer-$change_max_layer
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "Change: [llength $used] spare cells used, [dict size $touched] nets routed again"

estimate_parasitics -global_routing
foreach scene {slow fast} {
  puts [format "Change: global %-4s setup WNS %8.3f ns, hold WNS %8.3f ns" $scene \
    [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}

set start [clock seconds]
detailed_route -output_drc $report/drc.rpt -verbose 0
puts "Change: detailed routing in [expr {[clock seconds] - $start}] s"

set antennas [check_antennas -report_file $report/antenna.rpt]
puts "Change: $antennas antenna violations"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set target [open $report/spares_used.tsv w]
puts $target [join {instance master use} \t]
foreach cell $used {
  puts $target [join $cell \t]
}
close $target

set target [open $report/nets.txt w]
puts $target [join [lsort [dict keys $touched]] \n]
close $target

write_db $report/$design.odb
