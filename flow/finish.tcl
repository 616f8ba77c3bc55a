# ============================================================================
# finish.tcl  Final database, DEF and netlist with extracted timing
# ============================================================================

set stage_input [file join [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}] 5_eco.odb]
set stage_tree_built 1
source [file join [file dirname [info script]] read_corners.tcl]
source [file join [file dirname [info script]] slack_report.tcl]
set report $build_dir/6_final.report.txt
file delete $report

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement -verbose
lassign [hook_route_check $build_dir/6_final.drc.rpt] route_faults wiring_faults

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

# The constraints are read again on extracted wires, as sign-off reads them,
# so that the port budgets count from the routed tree
hook_extract $rcx_rules
read_sdc $design_root/constraints/tfe_flow.sdc
write_slack_report "6_final extracted" $report
write_cell_report $report
set fp [open $report a]
puts $fp [format "%-28s %12s" "router violations" $route_faults]
puts $fp [format "%-28s %12s" "wiring faults" $wiring_faults]
close $fp

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
