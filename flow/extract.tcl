# ============================================================================
# extract.tcl
# Parasitics of a routed stage at the slow and fast corners
# ============================================================================
# Runs in OpenROAD on the stage's DEF, with the extractor and rules that
# sign-off uses. The router's own extraction read 2.4% more capacitance in
# total, and 7% more on the mean net, which left setup 86 ps short of
# sign-off's on the same layout.
source flow/config.tcl
set_thread_count $thread_count

set stage  $::env(NPD_STAGE)
set folder $build_dir/$stage

read_lef $tech_lef
read_lef $cell_lef
foreach macro $sram_macros {
  read_lef $kit_dir/sg13g2_sram/lef/$macro.lef
}
read_def $folder/$design.def

# ----------------------------------------------------------------------------
# Nominal extraction
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $folder/${design}_nominal.spef

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Each corner takes the nominal capacitance times its factor, through the
# file's capacitance unit; resistance stays nominal.
set source [open $folder/${design}_nominal.spef]
set text   [read $source]
close $source
file delete $folder/${design}_nominal.spef

dict for {corner factor} $corner_capacitance {
  set count [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF" scaled]
  if {$count != 1} {
    error "Extract: no capacitance unit of 1 PF in the extracted file"
  }
  set target [open $folder/${design}_$corner.spef w]
  puts -nonewline $target $scaled
  close $target
  puts "Extract: $stage $corner capacitance x $factor"
}
