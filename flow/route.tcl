# ============================================================================
# route.tcl  Global and detailed routing, repair and fill
# ============================================================================

set stage_input [file join [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}] 4_cts.odb]
set stage_tree_built 1
source [file join [file dirname [info script]] read_corners.tcl]
source [file join [file dirname [info script]] slack_report.tcl]
set block [ord::get_db_block]
set report $build_dir/5_route.report.txt
file delete $report

set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment

# ----------------------------------------------------------------------------
# Macro pin access
# ----------------------------------------------------------------------------

# The macros' M4 pins are 24 nm wide. Where an M5 track falls inside a pin
# column, the router drops vias onto the pins whose M4 landing breaks the
# spacing to the macro's obstruction and rails, and the vias' M5 stubs
# short along the column. M5 is blocked over every signal pin column, so
# the pins are entered along M4 from the channel.
set m4 [[ord::get_db_tech] findLayer M4]
set m5 [[ord::get_db_tech] findLayer M5]
set pad [expr {[$m5 getWidth] * 2}]
set blocked 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set columns {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m4} continue
        set rect [$iterm getBBox]
        dict lappend columns [$rect xMin],[$rect xMax] [$rect yMin] [$rect yMax]
      }
    }
  }
  dict for {column ys} $columns {
    lassign [split $column ,] x_min x_max
    odb::dbObstruction_create $block $m5 [expr {$x_min - $pad}] [tcl::mathfunc::min {*}$ys] \
      [expr {$x_max + $pad}] [tcl::mathfunc::max {*}$ys]
    incr blocked
  }
}
puts "M5 blocked over $blocked macro pin columns"

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

global_route -congestion_report_file $build_dir/5_1_grt.congestion.rpt -verbose
write_db $build_dir/5_1_grt.odb

estimate_parasitics -global_routing
write_slack_report "5_1_grt before repair" $report

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------

unset_dont_use $hold_cells
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_slack_report "5_1_grt after repair" $report

# A trial layout ends at global route
if {[info exists ::env(ROUTE_GLOBAL_ONLY)]} {
  write_db $build_dir/5_1_grt_repaired.odb
  exit
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc $build_dir/5_2_route.drc.rpt \
  -bottom_routing_layer $min_layer \
  -top_routing_layer $max_layer \
  -droute_time_limit $route_time_limit
write_db $build_dir/5_2_route.odb

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# Hold is repaired on the global routes with a margin for the detailed
# wires. Here the static scan_mode pins of the controllers' select cells
# read as hold misses of several ns, and hold rounds would pad every
# near end of the block to no gain.
hook_extract $rcx_rules
write_slack_report "5_2_route extracted" $report
hook_routed_repair $rcx_rules $route_setup_margin [list -slew_margin $repair_slew_margin] \
  [list -bottom_routing_layer $min_layer -top_routing_layer $max_layer -droute_time_limit $route_time_limit]

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose
lassign [hook_route_check $build_dir/5_route.drc.rpt] route_faults wiring_faults

hook_extract $rcx_rules
write_slack_report "5_route extracted" $report
write_cell_report $report
set fp [open $report a]
puts $fp [format "%-28s %12s" "router violations" $route_faults]
puts $fp [format "%-28s %12s" "wiring faults" $wiring_faults]
close $fp

write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def
