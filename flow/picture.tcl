# ============================================================================
# picture.tcl  Layout pictures of the final DEF
# ============================================================================

# Run by OpenROAD with the GUI off, as the layout tool draws no pictures.
# The supply grid and the wires would cover the die, so the picture leaves
# every net out and shows the macros and their channels over the placement
# density map.

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lef $macro_lef] {
  read_lef $lef
}
read_def $build_dir/6_final.def

set hidden {}
foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Reset {Nets/Tie off} Nets/Analog Nets/Scan} {
  lappend hidden -display_option [list $control false]
}

# Density in 4 um bins, about 15 rows of cells
gui::set_heatmap Placement GridX 4
gui::set_heatmap Placement GridY 4
gui::set_heatmap Placement rebuild
save_image -width 900 {*}$hidden -display_option {Nets/Clock false} \
  -display_option {{Heat Maps/Placement Density} true} $build_dir/6_final.png
