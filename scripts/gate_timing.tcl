# ============================================================================
# gate_timing.tcl  Enable timing of the register clock gates
# ============================================================================

# Run by the layout tool on a stage database with GATE_STAGE (default
# 6_final), GATE_MODE (func, capture) and GATE_CORNER (SS for setup, FF for
# hold), one corner a session. Each register clock gate's enable is timed
# against the gate's own clock pin. Writes
# BUILD_DIR/STAGE.gate_timing.MODE.CORNER.txt with the count of gates timed,
# the worst paths (start, gate, slack) and fails on a negative slack or a
# gate whose enable is not timed. GATE_UNCERTAINTY and GATE_REPORT serve the
# check's bad input.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source $layout_hooks
set stage  [expr {[info exists ::env(GATE_STAGE)] ? $::env(GATE_STAGE) : "6_final"}]
set mode   $::env(GATE_MODE)
set corner $::env(GATE_CORNER)
switch $corner {
  SS      { set delay max; set check setup }
  FF      { set delay min; set check hold }
  default { puts "gate timing: unknown corner $corner"; exit 1 }
}

foreach lib [concat [corner_libs $corner] $macro_lib] {
  read_liberty $lib
}
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $design_root/constraints/tfe_$mode.sdc
source $rc_script
set_wire_rc -clock -layer M5
hook_extract $rcx_rules

# The check's bad input: GATE_UNCERTAINTY (ps) of setup uncertainty on every clock
if {[info exists ::env(GATE_UNCERTAINTY)]} {
  set_clock_uncertainty -setup $::env(GATE_UNCERTAINTY) [all_clocks]
}

# Register gates by their origin, from the clock tree step's list
set gate_list $build_dir/4_cts.clock_gates.txt
if {![file exists $gate_list]} {
  puts "gate timing: no list of register clock gates in $gate_list"
  exit 1
}
set enables {}
set list [open $gate_list]
while {[gets $list line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  set pin [get_pins -quiet [lindex $line 0]/$clock_gate_enable_pin]
  if {![llength $pin]} {
    puts "gate timing: register clock gate [lindex $line 0] is not in the database"
    exit 1
  }
  lappend enables $pin
}
close $list

set paths [find_timing_paths -to $enables -path_delay $delay -group_path_count 100000 \
             -endpoint_path_count 1 -unique_paths_to_endpoint]
set rows {}
foreach path $paths {
  set gate [file dirname [get_full_name [get_property $path endpoint]]]
  set start [get_full_name [get_property [lindex [get_property $path points] 0] pin]]
  lappend rows [list [get_property $path slack] $start $gate]
}
set rows [lsort -real -index 0 $rows]

set report [expr {[info exists ::env(GATE_REPORT)] ? $::env(GATE_REPORT) : "$build_dir/$stage.gate_timing.$mode.$corner.txt"}]
set fp [open $report w]
puts $fp "$stage, mode $mode, $corner, $check of the register gates' enables against their clock pins, extracted wires (ps)"
puts $fp [format "register gates %d, enables timed %d" [llength $enables] [llength $rows]]
set failures 0
if {[llength $rows] != [llength $enables]} { incr failures }
if {[llength $rows]} {
  set worst [lindex $rows 0 0]
  puts $fp [format "worst slack %.1f" $worst]
  if {$worst < 0} { incr failures }
}
puts $fp ""
puts $fp [format "%8s  %-60s %s" slack start gate]
foreach row [lrange $rows 0 9] {
  lassign $row slack start gate
  puts $fp [format "%8.1f  %-60s %s" $slack $start $gate]
}
close $fp
puts [exec cat $report]
if {$failures} {
  puts "gate timing: $failures fault(s) in $mode at $corner"
  exit 1
}
