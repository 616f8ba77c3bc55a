# ============================================================================
# picture.tcl  Layout picture of the final DEF
# ============================================================================

# Run by OpenROAD with the GUI off, as the layout tool draws no pictures.

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lef $macro_lef] {
  read_lef $lef
}
read_def $build_dir/6_final.def
save_image -resolution 0.1 $build_dir/6_final.png
