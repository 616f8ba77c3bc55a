# ============================================================================
# gate_timing.tcl  Enable timing of the register clock gates
# ============================================================================

# Run by the layout tool on a stage database with GATE_STAGE (default
# 6_final), GATE_MODE (func, capture) and GATE_CORNER (SS for setup, FF for
# hold), one corner a session. Each register clock gate's enable is timed
# against the gate's own clock pin, and so is each macro clock gate's, found
# by instance from the settings' lists (macro_gates_core, macro_gates_fabric).
# Writes BUILD_DIR/STAGE.gate_timing.MODE.CORNER.txt with the count of gates
# timed and the worst paths (start, gate, slack) of the register gates, then
# the same of the macro gates apart and the enable slack at every macro gate.
# Fails on a negative slack, a gate whose enable is not timed or a listed
# macro gate missing from the database. GATE_UNCERTAINTY and GATE_REPORT
# serve the check's bad inputs, and GATE_LATE names a macro gate whose enable
# arrives GATE_LATE_DELAY (ps, default 1500, above a core period) late in
# this session, by an assigned delay on the wire into its enable pin.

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

# Macro clock gates by instance, from the settings' lists
set macro_enables {}
set macro_domain {}
foreach {domain names} [list core $macro_gates_core fabric $macro_gates_fabric] {
  foreach name $names {
    set pin [get_pins -quiet $name/$clock_gate_enable_pin]
    if {![llength $pin]} {
      puts "gate timing: macro clock gate $name is not in the database"
      exit 1
    }
    lappend macro_enables $pin
    dict set macro_domain $name $domain
  }
}

# The check's other bad input: one macro gate's enable made late, by an
# assigned late delay on the wire from its driver into the enable pin (the
# calculated wire delay plus GATE_LATE_DELAY); the database is not changed
if {[info exists ::env(GATE_LATE)]} {
  set late_gate $::env(GATE_LATE)
  set late_delay [expr {[info exists ::env(GATE_LATE_DELAY)] ? $::env(GATE_LATE_DELAY) : 1500}]
  if {![dict exists $macro_domain $late_gate]} {
    puts "gate timing: GATE_LATE names $late_gate, not a macro clock gate of the settings"
    exit 1
  }
  set late_net [[[[ord::get_db_block] findInst $late_gate] findITerm $clock_gate_enable_pin] getNet]
  set late_driver NULL
  foreach iterm [$late_net getITerms] {
    if {[$iterm isOutputSignal]} { set late_driver $iterm }
  }
  if {$late_driver eq "NULL"} {
    puts "gate timing: the enable of macro gate $late_gate has no cell driver"
    exit 1
  }
  set from [get_pins "[[$late_driver getInst] getName]/[[$late_driver getMTerm] getName]"]
  set to [get_pins $late_gate/$clock_gate_enable_pin]
  foreach edge {rise fall} {
    set wire [expr {max(0.0, [get_property $to arrival_max_$edge] - [get_property $from arrival_max_$edge])}]
    set_assigned_delay -net -$edge -max -from $from -to $to [expr {$wire + $late_delay}]
  }
  puts [format "gate timing: enable of macro gate %s made %.0f ps late for the check's bad input, wire %s -> %s" \
          $late_gate $late_delay [get_full_name $from] [get_full_name $to]]
}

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

# Macro gates apart: the worst path into each one's enable
set macro_paths [find_timing_paths -to $macro_enables -path_delay $delay -group_path_count 100000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint]
set macro_timed {}
foreach path $macro_paths {
  set gate [file dirname [get_full_name [get_property $path endpoint]]]
  set start [get_full_name [get_property [lindex [get_property $path points] 0] pin]]
  set slack [get_property $path slack]
  if {![dict exists $macro_timed $gate] || $slack < [lindex [dict get $macro_timed $gate] 0]} {
    dict set macro_timed $gate [list $slack $start $gate]
  }
}
set macro_rows [lsort -real -index 0 [dict values $macro_timed]]
set macro_faults {}
dict for {gate domain} $macro_domain {
  if {![dict exists $macro_timed $gate]} {
    lappend macro_faults "gate timing: macro gate $gate enable not timed"
  } elseif {[lindex [dict get $macro_timed $gate] 0] < 0} {
    lappend macro_faults [format "gate timing: macro gate %s enable slack %.1f" $gate [lindex [dict get $macro_timed $gate] 0]]
  }
}
incr failures [llength $macro_faults]

puts $fp ""
puts -nonewline $fp [format "macro gates %d (core %d, fabric %d), enables timed %d" [dict size $macro_domain] \
                       [llength $macro_gates_core] [llength $macro_gates_fabric] [llength $macro_rows]]
if {[llength $macro_rows]} {
  puts $fp [format ", worst slack %.1f" [lindex $macro_rows 0 0]]
} else {
  puts $fp ""
}
puts $fp ""
puts $fp [format "%8s  %-60s %s" slack start "macro gate"]
foreach row [lrange $macro_rows 0 4] {
  lassign $row slack start gate
  puts $fp [format "%8.1f  %-60s %s" $slack $start $gate]
}
puts $fp ""
puts $fp "Enable slack at every macro gate"
puts $fp [format "%8s  %-7s %-22s %s" slack domain cell "macro gate"]
dict for {gate domain} $macro_domain {
  set cell [[[[ord::get_db_block] findInst $gate] getMaster] getName]
  if {[dict exists $macro_timed $gate]} {
    set slack [format "%8.1f" [lindex [dict get $macro_timed $gate] 0]]
  } else {
    set slack [format "%8s" untimed]
  }
  puts $fp [format "%s  %-7s %-22s %s" $slack $domain $cell $gate]
}
close $fp
puts [exec cat $report]
foreach fault $macro_faults { puts $fault }
if {$failures} {
  puts "gate timing: $failures fault(s) in $mode at $corner"
  exit 1
}
