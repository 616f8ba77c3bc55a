# ============================================================================
# repair.tcl  Slew, setup and hold repair of the ECO's cells alone
# ============================================================================

set stage_input [file join $::env(BUILD_DIR) eco_3_route.odb]
set stage_tree_built 1
source [file join [file dirname [info script]] .. flow read_corners.tcl]
source [file join [file dirname [info script]] .. flow slack_report.tcl]
set block [ord::get_db_block]
set report $build_dir/5_eco.report.txt
file delete $report

# Every cell and unchanged net of rel-c is held, so that repair buffers and
# sizes only the cells and nets that the edit brought
set new_names {}
set list [open $build_dir/eco.added.txt]
while {[gets $list line] >= 0} {
  if {![string match "#*" $line] && [regexp {^(\S+)} $line -> name]} { dict set new_names $name 1 }
}
close $list
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} continue
  $inst setDoNotTouch 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
puts "ECO: [llength $held] cells of rel-c held in size and place"

set changed {}
set list [open $build_dir/eco.nets.txt]
while {[gets $list line] >= 0} {
  if {![string match "#*" $line]} { dict set changed $line 1 }
}
close $list
set held_nets 0
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} continue
  $net setDoNotTouch 1
  incr held_nets
}
puts "ECO: $held_nets nets of rel-c held, [dict size $changed] changed nets free"

hook_extract $rcx_rules
write_slack_report "5_eco before repair" $report

# scan_mode changes only while every clock is stopped, as in the flow's
# routed repair
set_false_path -hold -from [get_ports scan_mode]
unset_dont_use $hold_cells
# The repair aims above the flow's margin, since only the few new counter
# paths near it can be mended and the hold repair that follows takes some
# of their slack
set eco_setup_margin 25
hook_routed_repair $rcx_rules $eco_setup_margin [list -slew_margin $repair_slew_margin] \
  [list -bottom_routing_layer $min_layer -top_routing_layer $max_layer -droute_time_limit $route_time_limit]
hook_routed_hold_repair $rcx_rules $route_hold_margin \
  [list -bottom_routing_layer $min_layer -top_routing_layer $max_layer -droute_time_limit $route_time_limit]

foreach inst $held { $inst setPlacementStatus PLACED }
filler_placement $filler_cells
global_connect
check_placement -verbose
lassign [hook_route_check $build_dir/5_eco.drc.rpt] route_faults wiring_faults
puts "ECO: $route_faults router markers, $wiring_faults wiring faults"

hook_extract $rcx_rules
write_slack_report "5_eco extracted" $report
write_cell_report $report
set fp [open $report a]
puts $fp [format "%-28s %12s" "router violations" $route_faults]
puts $fp [format "%-28s %12s" "wiring faults" $wiring_faults]
close $fp
write_db $build_dir/5_eco.odb
