# ============================================================================
# scan_enable.tcl  Scan enable arrival against the capture protocol's window
# ============================================================================

# Run by the layout tool with SCAN_ENABLE_STAGE (default 6_final). Every mode
# holds scan_en by case analysis, so this session reads the shift constraints
# without it: scan_en is then data on scan_clk, launched at the port's budget
# after a rising edge, and must settle at every sink before the next one.
# The report goes to BUILD_DIR/STAGE.scan_enable.txt unless
# SCAN_ENABLE_REPORT names another file. The bad inputs are
# SCAN_ENABLE_BUDGET (ps, in place of the port budget) and SCAN_ENABLE_UNTIE,
# a register, queue or macro gate whose test enable is tied low.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source $layout_hooks
set stage [expr {[info exists ::env(SCAN_ENABLE_STAGE)] ? $::env(SCAN_ENABLE_STAGE) : "6_final"}]

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/$stage.odb

proc queue_gate {name} {
  foreach pattern $::queue_gate_pattern {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Register clock gates from the clock tree step's list, less the queue gates
set register_gates {}
set gate_copies {synthesis 0 queue 0}
if {$clock_gating} {
  set gate_list $build_dir/4_cts.clock_gates.txt
  if {![file exists $gate_list]} {
    puts "scan enable: no list of register clock gates in $gate_list"
    exit 1
  }
  set list [open $gate_list]
  while {[gets $list line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set gate [[ord::get_db_block] findInst [lindex $line 0]]
    if {$gate eq "NULL"} {
      puts "scan enable: register clock gate [lindex $line 0] is not in the database"
      exit 1
    }
    if {![queue_gate [lindex $line 0]]} { dict set register_gates [lindex $line 0] 1 }
    # Copies, split by placed cluster or made by the tree builder, by origin
    if {[lindex $line 0] ne [lindex $line 1]} {
      dict incr gate_copies [expr {[queue_gate [lindex $line 1]] ? "queue" : "synthesis"}]
    }
  }
  close $list
}

# Queue gates by name in the database
set queue_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[queue_gate $name]} { dict set queue_gates $name 1 }
}

# Macro clock gates by instance, from the settings' lists
set macro_gates {}
foreach name [concat $macro_gates_core $macro_gates_fabric] {
  set gate [[ord::get_db_block] findInst $name]
  if {$gate eq "NULL"} {
    puts "scan enable: macro clock gate $name is not in the database"
    exit 1
  }
  dict set macro_gates $name 1
}

# One gate's test enable tied low
if {[info exists ::env(SCAN_ENABLE_UNTIE)]} {
  set gate [[ord::get_db_block] findInst $::env(SCAN_ENABLE_UNTIE)]
  if {$gate eq "NULL"} {
    puts "scan enable: SCAN_ENABLE_UNTIE names $::env(SCAN_ENABLE_UNTIE), not an instance of the database"
    exit 1
  }
  set test_pin [$gate findITerm $clock_gate_test_pin]
  set tie [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_enable_case_tie]
  set tie_net [odb::dbNet_create [ord::get_db_block] scan_enable_case_low]
  $test_pin disconnect
  $test_pin connect $tie_net
  [$tie findITerm L] connect $tie_net
  puts "scan enable: test enable of $::env(SCAN_ENABLE_UNTIE) tied low for the check's bad input"
}
set ::clock_tree_built 1
read_sdc $design_root/constraints/tfe_shift.sdc
unset_case_analysis [get_ports scan_en]
source $rc_script
set_wire_rc -clock -layer M5

# Routed stages are extracted, earlier ones estimated
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  hook_extract $rcx_rules
  set parasitics "extracted wires"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# The scan interface's budget from the mode's interface table
set port [get_ports scan_en]
set budget ""
foreach {interface pattern clock port_budget load} $::interface_table {
  if {$interface eq "scan"} { set budget $port_budget }
}
if {$budget eq ""} {
  puts "scan enable: no scan budget in the shift constraints"
  exit 1
}
if {[info exists ::env(SCAN_ENABLE_BUDGET)]} {
  set budget $::env(SCAN_ENABLE_BUDGET)
  set_input_delay -clock scan_clk -max $budget $port
}
set period [get_property [get_clocks scan_clk] period]

# ----------------------------------------------------------------------------
# Sinks of scan_en
# ----------------------------------------------------------------------------

# Scan flops by their SE pin, and the controllers' scan gates by their enable
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}

set paths [find_timing_paths -from $port -path_delay max -group_path_count 100000 \
             -endpoint_path_count 1 -unique_paths_to_endpoint]
set groups {}
set queue_reached {}
set macro_reached {}
foreach path $paths {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  set slack [get_property $path slack]
  set start [get_property [lindex [get_property $path points] 0] arrival]
  set arrival [expr {[get_property $path arrival] - $start}]
  set inst_name [file dirname $name]
  if {[dict exists $register_gates $inst_name] && [file tail $name] eq $clock_gate_test_pin} {
    set group "register gate TE"
  } elseif {[dict exists $queue_gates $inst_name] && [file tail $name] eq $clock_gate_test_pin} {
    set group "queue gate TE"
    dict set queue_reached $inst_name 1
  } elseif {[dict exists $macro_gates $inst_name] && [file tail $name] eq $clock_gate_test_pin} {
    set group "macro gate TE"
    dict set macro_reached $inst_name 1
  } elseif {[string match */SE $name]} {
    set group "scan flop SE"
  } elseif {[string match *u_scan_gate* $name]} {
    set group "scan gate enable"
  } else {
    set group "other"
  }
  dict lappend groups $group [list $name $arrival $slack]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [expr {[info exists ::env(SCAN_ENABLE_REPORT)] ? $::env(SCAN_ENABLE_REPORT) : "$build_dir/$stage.scan_enable.txt"}]
set fp [open $report w]
puts $fp "$stage, shift constraints with scan_en as data, SS, $parasitics (ps)"
puts $fp [format "scan_clk period %.0f, scan_en budget after the rising edge %.0f, window %.0f" \
            $period $budget [expr {$period - $budget}]]
puts $fp ""
puts $fp "Delay from the port to each sink; slack against the next rising edge of scan_clk"
puts $fp ""
puts $fp [format "%-18s %8s %10s %10s  %s" sinks count latest worst_slack "latest sink"]

set failures 0
foreach group {"scan flop SE" "register gate TE" "queue gate TE" "macro gate TE" "scan gate enable" "other"} {
  if {![dict exists $groups $group]} {
    if {$group ne "other" && ($group ne "register gate TE" || [dict size $register_gates])
        && ($group ne "macro gate TE" || [dict size $macro_gates])} {
      puts $fp [format "%-18s %8d  not reached" $group 0]
      incr failures
    }
    continue
  }
  set sinks [lsort -real -index 1 [dict get $groups $group]]
  set worst [lindex [lsort -real -index 2 $sinks] 0 2]
  lassign [lindex $sinks end] latest_name latest_arrival
  puts $fp [format "%-18s %8d %10.1f %10.1f  %s" $group [llength $sinks] $latest_arrival $worst $latest_name]
  if {$worst < 0} { incr failures }
}

set reached [expr {[dict exists $groups "scan flop SE"] ? [llength [dict get $groups "scan flop SE"]] : 0}]
puts $fp ""
puts $fp "scan flops $scan_flops, SE pins reached $reached"
if {$reached != $scan_flops} { incr failures }
set gates_reached [expr {[dict exists $groups "register gate TE"] ? [llength [dict get $groups "register gate TE"]] : 0}]
puts $fp [format "register clock gates %d (copies of synthesis gates %d, of queue gates %d), test enables reached %d" \
            [dict size $register_gates] [dict get $gate_copies synthesis] [dict get $gate_copies queue] $gates_reached]
if {$gates_reached != [dict size $register_gates]} { incr failures }
puts $fp "queue clock gates [dict size $queue_gates] (settings $queue_gate_count), test enables reached [dict size $queue_reached]"
if {[dict size $queue_gates] != $queue_gate_count || [dict size $queue_reached] != $queue_gate_count} { incr failures }
set queue_faults {}
foreach name [lsort -dictionary [dict keys $queue_gates]] {
  if {![dict exists $queue_reached $name]} {
    lappend queue_faults "scan enable: queue clock gate $name test enable not reached"
  }
}
puts $fp "macro clock gates [dict size $macro_gates], test enables reached [dict size $macro_reached]"
set macro_faults {}
foreach name [dict keys $macro_gates] {
  if {![dict exists $macro_reached $name]} {
    lappend macro_faults "scan enable: macro clock gate $name test enable not reached"
  }
}
if {[llength $macro_faults]} { incr failures }
close $fp
puts [exec cat $report]
foreach fault [concat $queue_faults $macro_faults] { puts $fault }

if {$failures} {
  puts "scan enable: $failures fault(s), the window is not met"
  exit 1
}
puts "scan enable: every sink settles within the window"
