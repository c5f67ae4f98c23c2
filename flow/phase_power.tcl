# ============================================================================
# phase_power.tcl
# Typical power of one activity window
# ============================================================================
source flow/config.tcl

# ----------------------------------------------------------------------------
# Layout and views
# ----------------------------------------------------------------------------
read_lef $tech_lef
read_lef $cell_lef
foreach macro $sram_macros {
  read_lef $kit_dir/sg13g2_sram/lef/$macro.lef
}
read_liberty $cell_lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib
foreach library $::env(NPD_POWER_SRAM_LIBS) {
  read_liberty $library
}
read_def $::env(NPD_POWER_DEF)
read_spef $::env(NPD_POWER_SPEF)
read_sdc $::env(NPD_POWER_SDC)

# The layout has its tree, and an ideal clock would give every clock pin a
# zero slew, which moves the internal power of the flops and buffers
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
read_saif -scope $::env(NPD_POWER_SCOPE) $::env(NPD_POWER_SAIF)

# Coverage counts every connected pin of a cell with a Liberty view. The
# free clock tree takes its activity from the clock definition, which
# overrides the SAIF there; the SAIF's rates on that tree are checked apart.
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}
set network [get_cells -quiet {clkbuf_* sram_clock_* clk_cfg_delay_*}]
foreach cell [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *] {
  lappend network $cell
}
foreach cell $network {
  foreach pin [get_pins -of_objects $cell] {
    dict set clock_pins [get_full_name $pin] 1
  }
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *] {
  foreach pin [get_pins -of_objects $cell -filter "name =~ *_CLK"] {
    dict set clock_pins [get_full_name $pin] 1
  }
}

set counts [dict create pins 0 saif 0 clock 0 clock_pins 0 clock_saif 0 clock_clock 0]
set missing [open $::env(NPD_POWER_TABLE).unannotated w]
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    set name   [get_full_name $pin]
    set origin [lindex [get_property $pin activity] 2]
    set kind   [expr {$origin in {saif vcd user} ? "saif" : $origin}]
    dict incr counts pins
    if {$kind in {saif clock}} {
      dict incr counts $kind
    } else {
      puts $missing "$name $origin"
    }
    if {[dict exists $clock_pins $name]} {
      dict incr counts clock_pins
      if {$kind in {saif clock}} {
        dict incr counts clock_$kind
      }
    }
  }
}
close $missing
puts "PHASE POWER [join $counts]"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
report_power -digits 6

set table [open $::env(NPD_POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach instance [sta::network_leaf_instances] {
  set power [sta::instance_power $instance [sta::cmd_scene]]
  puts $table "[get_full_name $instance]\t[get_property $instance ref_name]\t[join $power \t]"
}
close $table
puts "PHASE POWER DONE"
