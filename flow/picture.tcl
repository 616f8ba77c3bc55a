# ============================================================================
# picture.tcl  Layout pictures of a stage's DEF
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
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "6_final"}]
read_def $build_dir/$stage.def

set hidden {}
foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Reset {Nets/Tie off} Nets/Analog Nets/Scan} {
  lappend hidden -display_option [list $control false]
}

# Density in 4 um bins, about 15 rows of cells
gui::set_heatmap Placement GridX 4
gui::set_heatmap Placement GridY 4
gui::set_heatmap Placement rebuild
save_image -width 900 {*}$hidden -display_option {Nets/Clock false} \
  -display_option {{Heat Maps/Placement Density} true} $build_dir/$stage.png

# Congestion of a placed stage. OpenROAD routes it again here, on the flow's
# layers and adjustment, because a DEF carries no routing demand; the figures
# of record are the flow's own global route report.
if {[info exists ::env(PICTURE_CONGESTION)]} {
  set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
  set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
  global_route -allow_congestion
  gui::set_heatmap Routing GridX 4
  gui::set_heatmap Routing GridY 4
  gui::set_heatmap Routing rebuild
  save_image -width 600 {*}$hidden -display_option {Nets/Clock false} \
    -display_option {{Heat Maps/Routing Congestion} true} $build_dir/$stage.congestion.png
}
