# ============================================================================
# eco.tcl  Last slew and hold repairs on the routed database
# ============================================================================

set stage_input [file join [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}] 5_route.odb]
set stage_tree_built 1
source [file join [file dirname [info script]] read_corners.tcl]
source [file join [file dirname [info script]] slack_report.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set report $build_dir/5_eco.report.txt
file delete $report

# ----------------------------------------------------------------------------
# Drivers near their slew limit
# ----------------------------------------------------------------------------

# The routed repair undoes its rounds whenever a hold buffer swapped to a
# faster cell loses hold slack, so weak hold buffers on long nets to the
# macros stay at their slew limit. Each driver over the ECO's threshold at
# SS is swapped here to the SLVT cell of the same footprint, which needs no
# new routing.
hook_extract $rcx_rules

set swapped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem vt]} continue
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {![llength $pin]} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst <= $eco_slew_threshold} continue
  set faster [$db findMaster ${stem}SL]
  if {$faster eq "NULL"} {
    puts "ECO: [$inst getName] ($name) at [format %.1f $worst] ps has no SLVT cell"
    continue
  }
  $inst swapMaster $faster
  lappend swapped [list [$inst getName] $name [format %.1f $worst]]
}
puts "ECO: [llength $swapped] drivers over $eco_slew_threshold ps swapped to SLVT"
foreach item $swapped {
  puts "  [join $item {  }]"
}

# ----------------------------------------------------------------------------
# Hold on the routed wires
# ----------------------------------------------------------------------------

# The routed setup repair resizes drivers without hold rounds and can take a
# few ps from the near ends that the global-route repair left at its margin,
# such as the pipe buffers' write data. Those ends are mended here with hold
# buffers, fillers taken out first and laid again after.
hook_extract $rcx_rules
write_slack_report "5_eco before hold repair" $report

# scan_mode changes only while every clock is stopped, so its paths into the
# controllers' select cells need no hold check; the mode constraints hold it
# constant. Left in, they read as misses of several ns.
set_false_path -hold -from [get_ports scan_mode]

set eco_hold_margin 4
remove_fillers
unset_dont_use $hold_cells
hook_routed_hold_repair $rcx_rules $eco_hold_margin \
  [list -bottom_routing_layer $min_layer -top_routing_layer $max_layer -droute_time_limit $route_time_limit]
filler_placement $filler_cells
global_connect
check_placement -verbose
lassign [hook_route_check $build_dir/5_eco.drc.rpt] route_faults wiring_faults
puts "ECO: $route_faults router markers, $wiring_faults wiring faults"

# ----------------------------------------------------------------------------
# Timing after the swaps and the hold repair
# ----------------------------------------------------------------------------

hook_extract $rcx_rules
write_slack_report "5_eco extracted" $report
write_cell_report $report
set fp [open $report a]
puts $fp [format "%-28s %12d" "drivers swapped to SLVT" [llength $swapped]]
puts $fp [format "%-28s %12s" "router violations" $route_faults]
puts $fp [format "%-28s %12s" "wiring faults" $wiring_faults]
close $fp

write_db $build_dir/5_eco.odb
