# ============================================================================
# report.tcl  Setup timing of a stage in one mode, per clock
# ============================================================================

# REPORT_STAGE names the database (3_place), REPORT_MODE the mode SDC.

source [file join [file dirname [info script]] settings.tcl]
set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/$stage.odb
read_sdc $design_root/constraints/tfe_$mode.sdc
source $rc_script
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc group_slack {group} {
  set worst [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1]
  set failing [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  list [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}] $total [llength $failing]
}

set report $build_dir/$stage.$mode.timing.txt
set fp [open $report w]
puts $fp "$stage, mode $mode, slow corner, placement parasitics (ps)"
puts $fp [format "%-24s %10s %12s %8s" group wns tns failing]
foreach group [lsort [sta::path_group_names]] {
  lassign [group_slack $group] worst total count
  if {$worst ne "none"} { set worst [format %.1f $worst] }
  puts $fp [format "%-24s %10s %12.1f %8d" $group $worst $total $count]
}
close $fp

report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
puts [read [open $report]]
