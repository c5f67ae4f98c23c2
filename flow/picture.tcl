# ============================================================================
# picture.tcl
# Layout picture of the placed block
# ============================================================================
# Runs in a session with a display library (offscreen Qt), and reads the
# placed DEF, since the database of the placement tool may not be readable
# here.
source flow/config.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach macro $sram_macros {
  read_lef $kit_dir/sg13g2_sram/lef/$macro.lef
}
read_def $build_dir/place/$design.def

save_image -width $picture_width $build_dir/place/$design.png
