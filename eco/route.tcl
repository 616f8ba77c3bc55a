# ============================================================================
# route.tcl  Detailed routing of the ECO's changed nets
# ============================================================================

set stage_input [file join $::env(BUILD_DIR) eco_2_place.odb]
set stage_tree_built 1
source [file join [file dirname [info script]] .. flow read_corners.tcl]
source [file join [file dirname [info script]] .. flow slack_report.tcl]
set report $build_dir/eco_3_route.report.txt
file delete $report

set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
detailed_route \
  -output_drc $build_dir/eco_3_route.drc.rpt \
  -bottom_routing_layer $min_layer \
  -top_routing_layer $max_layer \
  -droute_time_limit $route_time_limit
write_db $build_dir/eco_3_route.odb

hook_extract $rcx_rules
write_slack_report "eco_3_route extracted" $report
