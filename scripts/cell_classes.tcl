# ============================================================================
# cell_classes.tcl  Cells of a stage by class
# ============================================================================

# Run by the layout tool on a stage database (CELLS_STAGE, e.g. 6_final).
# Counts macros, flops, clock gates by origin (synthesis, RTL queue gates
# and their copies, macro gates, the clock controllers' own), clock-tree
# buffers, hold cells (the settings' hold list and buffers named hold*),
# taps, fill, ties and the other logic, with their area. Writes
# BUILD_DIR/STAGE.cells.txt. A report: it judges no limit.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
set stage $::env(CELLS_STAGE)
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

proc plain {name} { string map {\\ {}} $name }

# Register gates by the clock tree step's list: the gate and its origin
set origin {}
set list [open $build_dir/4_cts.clock_gates.txt]
while {[gets $list line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  dict set origin [lindex $line 0] [lindex $line 1]
}
close $list
set macro_gates [concat $macro_gates_core $macro_gates_fabric]

proc queue_name {name} {
  foreach pattern $::queue_gate_pattern { if {[string match $pattern $name]} { return 1 } }
  return 0
}

proc class_of {inst} {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [plain [$inst getName]]
  if {[$master isBlock]} { return "macros" }
  if {[string match TAPCELL* $cell]} { return "taps" }
  if {[string match FILLER* $cell] || [string match DECAP* $cell]} { return "fill" }
  if {[string match TIE* $cell]} { return "ties" }
  if {[string match $::clock_gate_family $cell]} {
    if {$name in $::macro_gates} { return "clock gates, macro" }
    if {[dict exists $::origin $name]} {
      set source [dict get $::origin $name]
      set kind [expr {[queue_name $source] ? "queue (RTL)" : "synthesis"}]
      if {$source ne $name} { append kind " copies" }
      return "clock gates, $kind"
    }
    return "clock gates, controllers"
  }
  if {[$master isSequential]} { return "flops and latches" }
  if {$cell in $::hold_cells || ([string match BUF* $cell] && [string match hold* $name])} { return "hold cells" }
  if {[string match clkbuf* $name] || [string match clkload* $name]} { return "clock-tree buffers" }
  return "other logic"
}

set count {}
set area {}
foreach inst [$block getInsts] {
  set class [class_of $inst]
  set master [$inst getMaster]
  dict incr count $class
  set cell_area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  dict set area $class [expr {([dict exists $area $class] ? [dict get $area $class] : 0.0) + $cell_area}]
}

set report [expr {[info exists ::env(CELLS_REPORT)] ? $::env(CELLS_REPORT) : "$build_dir/$stage.cells.txt"}]
set fp [open $report w]
puts $fp "$stage: cells by class (um2)"
puts $fp ""
puts $fp [format "%-34s %8s %11s" class cells area]
set order {"flops and latches" "clock gates, synthesis" "clock gates, synthesis copies" "clock gates, queue (RTL)"
           "clock gates, queue (RTL) copies" "clock gates, macro" "clock gates, controllers" "other logic"
           "clock-tree buffers" "hold cells" "ties" "taps" "fill" "macros"}
set total 0
set logic 0
foreach class $order {
  if {![dict exists $count $class]} { set n 0; set a 0.0 } else { set n [dict get $count $class]; set a [dict get $area $class] }
  puts $fp [format "%-34s %8d %11.1f" $class $n $a]
  incr total $n
  if {$class ni {taps fill macros}} { incr logic $n }
}
foreach class [dict keys $count] {
  if {$class ni $order} { puts $fp [format "%-34s %8d %11.1f" $class [dict get $count $class] [dict get $area $class]]; incr total [dict get $count $class] }
}
puts $fp ""
puts $fp [format "%-34s %8d" "cells without taps, fill and macros" $logic]
puts $fp [format "%-34s %8d" "all instances" $total]
close $fp
puts [exec cat $report]
