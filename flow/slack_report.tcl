# ============================================================================
# slack_report.tcl  Setup and hold slack per clock and corner
# ============================================================================

# write_slack_report STAGE FILE appends worst slack, total negative slack and
# failing endpoints of each clock group at both corners.

proc group_slack {group delay corner} {
  set worst [find_timing_paths -path_delay $delay -corner $corner -path_group [list $group] -group_path_count 1]
  set failing [find_timing_paths -path_delay $delay -corner $corner -path_group [list $group] \
                 -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  set slack [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
  list $slack $total [llength $failing]
}

proc write_slack_report {stage file} {
  set fp [open $file a]
  puts $fp "$stage, flow constraints (ps)"
  puts $fp [format "%-14s %-6s %-6s %10s %12s %8s" group corner check wns tns failing]
  foreach group [lsort [sta::path_group_names]] {
    if {$group in {asynchronous unconstrained {gated clock}}} continue
    foreach corner {slow fast} {
      foreach {check delay} {setup max hold min} {
        lassign [group_slack $group $delay $corner] worst total count
        if {$worst eq "none"} continue
        puts $fp [format "%-14s %-6s %-6s %10s %12.1f %8d" $group $corner $check $worst $total $count]
      }
    }
  }
  close $fp
  puts [exec cat $file]
}

# Standard-cell area, utilization and SLVT share
proc write_cell_report {file} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set area 0.0
  set macro_area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
      continue
    }
    if {[string match FILLER* [$master getName]]} continue
    set area [expr {$area + $size}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set fp [open $file a]
  puts $fp [format "%-28s %12d" "cells without fill" $cells]
  puts $fp [format "%-28s %12.1f" "cell area (um2)" $area]
  puts $fp [format "%-28s %12.1f" "utilization (%)" [expr {100.0 * ($area + $macro_area) / $core_area}]]
  puts $fp [format "%-28s %12d" "SLVT cells" $slvt]
  puts $fp [format "%-28s %12.1f" "SLVT share (%)" [expr {100.0 * $slvt / $cells}]]
  close $fp
}
