# ============================================================================
# setup.tcl
# Libraries, corners, database and wire parasitics
# ============================================================================
source flow/config.tcl
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Both corners, unless the script names one. A report at one corner runs in
# a session of its own, since with several corners loaded a clock's latency
# can take the slow corner's delays at the fast one too.
if {![info exists corners]} {
  set corners {slow fast}
}
define_corners {*}$corners

foreach corner $corners {
  lassign [dict get $corner_views $corner] cell_view sram_view
  set ${corner}_libs [list $cell_lib_dir/$cell_view.lib]
  foreach macro $sram_macros {
    lappend ${corner}_libs $kit_dir/sg13g2_sram/lib/${macro}_$sram_view.lib
  }
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}

# Settings of the layout tool outside OpenROAD's commands
if {[info exists ::env(NPD_HOOKS)]} {
  source $::env(NPD_HOOKS)
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
# The first stage starts from the netlist, every later one from the
# database of the stage before it.
if {[info exists previous]} {
  read_db $build_dir/$previous/$design.odb
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach macro $sram_macros {
    read_lef $kit_dir/sg13g2_sram/lef/$macro.lef
  }
  read_verilog $netlist
  link_design $design
}
file mkdir $build_dir/$stage

# ----------------------------------------------------------------------------
# Wire parasitics
# ----------------------------------------------------------------------------
# Layer values of the kit's flow platform, correlated on routed blocks, in
# kohm and pF per um. Metal1 carries almost no signal wire, so its
# capacitance stays at a token positive value. TopMetal1 follows its LEF
# sheet and edge values at the least width.
set_layer_rc -layer Metal1    -resistance 8.54576e-03 -capacitance 1.0e-10
set_layer_rc -layer Metal2    -resistance 2.53519e-03 -capacitance 1.69121e-04
set_layer_rc -layer Metal3    -resistance 1.54329e-03 -capacitance 1.82832e-04
set_layer_rc -layer Metal4    -resistance 6.31424e-04 -capacitance 1.66454e-04
set_layer_rc -layer Metal5    -resistance 6.84051e-04 -capacitance 8.57431e-05
set_layer_rc -layer TopMetal1 -resistance 1.28e-05    -capacitance 1.1e-04

set_layer_rc -via Via1        -resistance 2.0e-03
set_layer_rc -via Via2        -resistance 2.0e-03
set_layer_rc -via Via3        -resistance 2.0e-03
set_layer_rc -via Via4        -resistance 2.0e-03
set_layer_rc -via TopVia1     -resistance 0.4e-03

set_wire_rc -signal -resistance 2.07259e-03 -capacitance 1.73072e-04
set_wire_rc -clock  -resistance 2.48603e-03 -capacitance 1.44812e-04
