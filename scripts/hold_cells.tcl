# ============================================================================
# hold_cells.tcl  Hold cells of a stage by the class of path they serve
# ============================================================================

# Run by the layout tool on a stage database (HOLD_STAGE, e.g. 6_final).
# A hold cell is a cell of the settings' hold list, or a buffer that hold
# repair named (hold*). Each chain of such cells is followed back, through
# buffers, to what drives it and on to the pins that it feeds, and counted by
# the class of its start (input port, flop, macro, logic) and ends (queue
# entry, done bit, ring register, other flop, macro pin, output port, other
# logic). Writes BUILD_DIR/STAGE.hold_cells.txt.
# A report: it judges no limit.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
set stage $::env(HOLD_STAGE)
read_db $build_dir/$stage.odb
set block [ord::get_db_block]

proc plain {name} { string map {\\ {}} $name }

proc is_hold {inst} {
  set master [[$inst getMaster] getName]
  if {$master in $::hold_cells} { return 1 }
  expr {[string match BUF* $master] && [string match hold* [$inst getName]]}
}

proc single_input {inst} {
  foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { return $iterm } }
  return NULL
}

proc single_output {inst} {
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return NULL
}

# Entries of the gated queues and the done bits, by register name
proc end_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} { return "macro pin" }
  if {![$master isSequential]} { return "other" }
  set name [plain [$inst getName]]
  foreach {pattern class} {
    *queue_data* "queue entry" *queue_tag* "queue entry" *beat_entry* "queue entry"
    *data_entry* "queue entry" *address_entry* "queue entry" *completion_slot* "queue entry"
    *ar_beat* "queue entry" *ar_last* "queue entry"
    *u_scoreboard.done* "done bit"
    u_ring_node.* "ring register"
  } {
    if {[string match $pattern $name]} { return $class }
  }
  return "other flop"
}

# Back through buffers (the ports' input buffers among them) to the start
proc start_class {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[llength [$net getBTerms]]} { return "input port" }
    set driver NULL
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq "NULL"} { return "none" }
    set master [[$driver getInst] getMaster]
    if {[$master isBlock]} { return "macro" }
    if {[$master isSequential]} { return "flop" }
    if {![string match BUF* [$master getName]]} { return "logic" }
    set net [[single_input [$driver getInst]] getNet]
  }
  return "logic"
}

set counts {}
set cells 0
set seen {}
foreach inst [$block getInsts] {
  if {![is_hold $inst] || [dict exists $seen [$inst getName]]} continue
  # Back to the first cell of the chain
  set first $inst
  while 1 {
    set net [[single_input $first] getNet]
    set driver NULL
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "NULL" || ![is_hold $driver]} break
    set first $driver
  }
  set start [start_class [[single_input $first] getNet]]
  # On through the chain to its loads
  set queue [list $first]
  set chain 0
  set ends {}
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    dict set seen [$cell getName] 1
    incr chain
    foreach iterm [[[single_output $cell] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_hold [$iterm getInst]]} {
        lappend queue [$iterm getInst]
      } else {
        dict set ends [end_class $iterm] 1
      }
    }
    if {[llength [[[single_output $cell] getNet] getBTerms]]} { dict set ends "output port" 1 }
  }
  set end [join [lsort [dict keys $ends]] " + "]
  dict incr counts "$start -> $end" $chain
  incr cells $chain
}

set report [expr {[info exists ::env(HOLD_REPORT)] ? $::env(HOLD_REPORT) : "$build_dir/$stage.hold_cells.txt"}]
set fp [open $report w]
puts $fp "$stage: $cells hold cells (the hold list's delay cells and buffers named hold*), by the class of path"
puts $fp ""
puts $fp [format "%-60s %7s" "start -> end" cells]
foreach {key value} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts $fp [format "%-60s %7d" $key $value]
}
close $fp
puts [exec cat $report]
