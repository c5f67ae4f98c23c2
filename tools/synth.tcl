# ============================================================================
# synth.tcl
# Synthesis of npd at the slow corner
# ============================================================================
# Words: output folder, constraints file, RTL files in compile order
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The standard cells come first, since the first library sets the units.
# Their timing is the flow platform's copy, which sign-off reads too.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram_lib $::env(NPD_SRAM_LIBS) {
  read_liberty $sram_lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Latches and the set-reset flop have no scan twin, scan flops are swapped in
# by layout, and clock gates come from the RTL alone. The double-drive flop,
# delay cells and three-state drivers are the layout flow's to choose.
set_dont_use {
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set_thread_count $::env(NUM_THREADS)

# Registers keep their names and polarity, and none is joined with an equal
# or constant one, so that the netlist pairs with the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units stay modules while cells are chosen, with logic optimized across their
# ports, so that every cell of the flat netlist carries its unit's path.
set_keep_hierarchy -all -across

read_rtl -top npd {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# The kit cells that the RTL's wrappers place, clock gates among them, stay as
# placed, also where an enable turns out constant.
set_dont_touch [get_cells -hierarchical u_cell]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -stages $out_dir/stages

report_results              > $out_dir/results.txt
report_cell_usage           > $out_dir/cells.txt
report_estimate             > $out_dir/estimate.txt
report_checks -path_count 4 > $out_dir/paths.txt
report_self_check           > $out_dir/self_check.txt
write_register_record -flat   $out_dir/registers.tsv
write_netlist -flat -paths    $out_dir/npd.v
