# ============================================================================
# config.tcl
# Layout settings of npd by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and files
# ----------------------------------------------------------------------------
set design            npd
set build_dir         build/npd
if {[info exists ::env(NPD_BUILD)]} {
  set build_dir $::env(NPD_BUILD)
}
set netlist           $build_dir/synth/npd.v
set sdc_func          constraints/npd_func.sdc
set sdc_shift         constraints/npd_shift.sdc
if {[info exists ::env(NPD_SDC_FUNC)]} {
  set sdc_func $::env(NPD_SDC_FUNC)
}
if {[info exists ::env(NPD_SDC_SHIFT)]} {
  set sdc_shift $::env(NPD_SDC_SHIFT)
}
set thread_count      8

# Technology and cell views of the flow's platform, the ones that sign-off
# reads the layout with; the kit's own technology LEF names its via rules
# differently, so a DEF written with it does not read back there.
set kit_dir           $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_lef_dir  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set tech_lef          $platform_lef_dir/sg13g2_tech.lef
set cell_lef          $platform_lef_dir/sg13g2_stdcell.lef
# The release's SRAM macros, as design.json lists them
set design_file       [open design.json]
set design_json       [read $design_file]
close $design_file
regexp {"macros":\s*\[([^\]]*)\]} $design_json -> macro_list
set sram_macros       [regexp -all -inline {RM_IHPSG13_\w+} $macro_list]

# Cell timing from the platform's copy of the kit's Liberty, the one that
# sign-off reads; the kit's own release has other tables. The SRAMs' views
# come from the kit.
set cell_lib_dir      $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# An empty die size is derived from the netlist's area; numbers freeze it.
# The outline was frozen at RTL freeze, from the 46% of the first synthesis
# at one lane.
set utilization       0.46
set aspect_ratio      1.5
set die_width         2347.20
set die_height        1564.92
set keepout_share     0.25
# A keep-out of a given side instead of a share of the height
set keepout_side      ""
set keepout_margin    0.96
set site              CoreSite
set site_width        0.48
set row_height        3.78
set core_margin_x     1.44
set core_margin_y     3.78

set track_pitch_x     0.48
set track_pitch_y     0.42
set min_routing_layer Metal1
set max_routing_layer TopMetal1
set keepout_layers    {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

# Macro strips, west to east and south to north
set north_macros      {u_accbank_l1_h1 u_accbank_l1_h6 u_bgbuf_p0_l1}
set east_macros       {u_bgbuf_p1_l0 u_bgbuf_p1_l1}
set south_macros      {u_accbank_l0_h1 u_accbank_l0_h6 u_bgbuf_p0_l0}
set north_orient      R0
set east_orient       R270
set south_orient      MX
set macro_gap         15.0
set east_column_y     260.0
set south_strip_x     200.0
set macro_halo        10.0
# A list of name, x, y and orientation for each macro replaces the strips
set macro_plan        ""

# Pin windows
set replay_span       650.0
set report_window     {20.0 240.0}
set south_window      {10.0 190.0}
set replay_layers     {Metal3 Metal5}
set report_layers     {Metal3 Metal5}
set south_layers      {Metal2 Metal4}

# Scan twins of the kit's flops
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width        0.44
set strap_width       4.0
set strap_pitch       100.0
set strap_offset      25.0
set sram_strap_width  2.0
set sram_strap_pitch  30.0
set sram_strap_offset 10.5
# Short straps carried on as wires beyond the grid generator's end, as
# {net x_um top_um}
set rail_feeds        {}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set scan_chains       8
set scan_balance      0.10
set lockup_latch      sg13g2_dllrq_1
set scan_fanout       8
set place_density     0.55
set timing_driven     1
set dont_use          {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set wns_limit         -0.44

# Bank read registers stay where the placer puts them unless a gap from the
# macro edge is given.
set read_flop_gap     ""
# Self-test pin registers (release 3.1) beside the BIST pins that they
# drive, at this gap outside the macro, if set
set collar_gap        ""
# Buffers that synthesis or repair put between a pin register and its BIST
# pins are followed, and moved beside the pins with it
set collar_buffers    0

# Spare cells, about 1% of the logic cells, in groups on a grid over the
# logic band
set spare_columns     8
set spare_rows        5
set spare_tie_low     sg13g2_tielo
set spare_tie_high    sg13g2_tiehi
set spare_mix {
  sg13g2_inv_2     2
  sg13g2_buf_2     2
  sg13g2_nand2_2   2
  sg13g2_nor2_2    2
  sg13g2_and2_1    1
  sg13g2_or2_1     1
  sg13g2_mux2_1    1
  sg13g2_dfrbpq_1  1
}
# Groups beyond the grid, as {name x y} in um, and one beside the report
# register if set
set spare_extra        {}
set spare_report_group 0
# Spare flops hung on the nearest clk_core leaf after the tree is built,
# gated or not, or left on the root net as sinks of the tree
set spare_free_clock   0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Liberty's fanout limit of 8 binds the leaves of the tree too.
set clock_fanout_limit 8
set cts_cluster_size   8
set cts_max_skew       0.15

# Delay buffers at the roots of the clk_cfg tree and of the macro branch,
# in a row above the clock pins
set delay_buffer       sg13g2_buf_4
set delay_tolerance    0.05
set delay_limit        30
set delay_step         10.0
set delay_row_offset   20.0

# Early SRAM clocks, at the slow corner
set sram_clock_advance 0.50
set sram_clock_buffer  sg13g2_buf_8

# Repair margins behind the tree; hold into the SRAM inputs needs 0.1 ns
set cts_setup_margin   0.30
set cts_hold_margin    0.10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Metal1 holds the cells' pins and rails alone. Wires on it beside a flop's
# pin leave notches that the routing check marks, so routing starts on Metal2.
set route_min_layer    Metal2

# Share of each layer's tracks held back from global routing, most on the
# lower layers that the cells' pins and the rails crowd
set layer_adjustments {
  Metal2    0.55
  Metal3    0.45
  Metal4    0.15
  Metal5    0.15
  TopMetal1 0.15
}
set route_setup_margin 0.30
set route_hold_margin  0.10
set antenna_diode      sg13g2_antennanp
set antenna_margin     30
set fill_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ----------------------------------------------------------------------------
# Repair on the routed layout
# ----------------------------------------------------------------------------
# Margins over sign-off's own slack and limits, read on the same parasitics
set eco_setup_margin   0.05
set eco_hold_margin    0.03
set eco_slew_margin    5
set eco_cap_margin     5

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------
# Nominal extraction rules of the kit's flow platform, and their capacitance
# at each corner as a share of nominal, as sign-off takes it
set rcx_rules          $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set corner_capacitance {slow 1.12 fast 0.88}
set picture_width      800

# ----------------------------------------------------------------------------
# Grade
# ----------------------------------------------------------------------------
# A grade's own settings follow those above and replace them.
if {[info exists ::env(NPD_GRADE)]} {
  source flow/config_$::env(NPD_GRADE).tcl
}

# An outline of its own for a derivative follows the grade's settings.
if {[info exists ::env(NPD_OUTLINE)]} {
  source flow/config_$::env(NPD_OUTLINE).tcl
}

# A variant's settings, such as the self-test's, come last.
if {[info exists ::env(NPD_VARIANT)]} {
  source flow/config_$::env(NPD_VARIANT).tcl
}
