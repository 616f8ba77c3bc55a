# ============================================================================
# gate_timing.tcl  Enable timing of the register and macro clock gates
# ============================================================================

# Run by the layout tool with GATE_STAGE (default 6_final), GATE_MODE (func,
# capture) and GATE_CORNER (SS for setup, FF for hold), one corner a session.
# The report goes to BUILD_DIR/STAGE.gate_timing.MODE.CORNER.txt unless
# GATE_REPORT names another file. The bad inputs are GATE_UNCERTAINTY (ps of
# setup uncertainty on every clock) and GATE_LATE, a macro or queue gate whose
# enable arrives GATE_LATE_DELAY (ps, default 1500) late in this session.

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

# Routed stages are extracted, earlier ones estimated
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  hook_extract $rcx_rules
  set parasitics "extracted wires"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

if {[info exists ::env(GATE_UNCERTAINTY)]} {
  set_clock_uncertainty -setup $::env(GATE_UNCERTAINTY) [all_clocks]
}

# ----------------------------------------------------------------------------
# Gates by origin
# ----------------------------------------------------------------------------

proc queue_gate {name} {
  foreach pattern $::queue_gate_pattern {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Register gates from the clock tree step's list. A gate listed under
# another gate's name is a copy of it (split by placed cluster before the
# tree, or made by the tree builder), counted by its origin's kind.
set gate_list $build_dir/4_cts.clock_gates.txt
if {![file exists $gate_list]} {
  puts "gate timing: no list of register clock gates in $gate_list"
  exit 1
}
set origin {}
set enables {}
set list [open $gate_list]
while {[gets $list line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lassign $line name source
  set pin [get_pins -quiet $name/$clock_gate_enable_pin]
  if {![llength $pin]} {
    puts "gate timing: register clock gate $name is not in the database"
    exit 1
  }
  if {$name ne $source} {
    dict set origin $name [expr {[queue_gate $source] ? "queue_copy" : "copy"}]
  } elseif {[queue_gate $name]} {
    dict set origin $name queue
  } else {
    dict set origin $name synthesis
  }
  lappend enables $pin
}
close $list

# Queue gates by name in the database. Each must be on the list, and one
# that is not is timed all the same.
set faults {}
set queue_gates {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![queue_gate $name]} continue
  lappend queue_gates $name
  if {![dict exists $origin $name]} {
    lappend faults "gate timing: queue gate $name is not in $gate_list"
    dict set origin $name queue
    lappend enables [get_pins $name/$clock_gate_enable_pin]
  }
}
set queue_gates [lsort -dictionary $queue_gates]
set queue_unlisted [llength $faults]
if {[llength $queue_gates] != $queue_gate_count} {
  lappend faults "gate timing: [llength $queue_gates] queue gates by name in the database, the settings give $queue_gate_count"
}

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

# ----------------------------------------------------------------------------
# Late enable
# ----------------------------------------------------------------------------

# The wire from the enable's driver into the pin takes an assigned late
# delay of its calculated delay plus GATE_LATE_DELAY. The database is not
# changed.
if {[info exists ::env(GATE_LATE)]} {
  set late_gate $::env(GATE_LATE)
  set late_delay [expr {[info exists ::env(GATE_LATE_DELAY)] ? $::env(GATE_LATE_DELAY) : 1500}]
  if {[dict exists $macro_domain $late_gate]} {
    set late_kind macro
  } elseif {$late_gate in $queue_gates} {
    set late_kind queue
  } else {
    puts "gate timing: GATE_LATE names $late_gate, neither a macro gate of the settings nor a queue gate"
    exit 1
  }
  set late_net [[[$block findInst $late_gate] findITerm $clock_gate_enable_pin] getNet]
  set late_driver NULL
  foreach iterm [$late_net getITerms] {
    if {[$iterm isOutputSignal]} { set late_driver $iterm }
  }
  if {$late_driver eq "NULL"} {
    puts "gate timing: the enable of $late_kind gate $late_gate has no cell driver"
    exit 1
  }
  set from [get_pins "[[$late_driver getInst] getName]/[[$late_driver getMTerm] getName]"]
  set to [get_pins $late_gate/$clock_gate_enable_pin]
  foreach edge {rise fall} {
    set wire [expr {max(0.0, [get_property $to arrival_max_$edge] - [get_property $from arrival_max_$edge])}]
    set_assigned_delay -net -$edge -max -from $from -to $to [expr {$wire + $late_delay}]
  }
  puts [format "gate timing: enable of %s gate %s made %.0f ps late for the check's bad input, wire %s -> %s" \
          $late_kind $late_gate $late_delay [get_full_name $from] [get_full_name $to]]
}

# ----------------------------------------------------------------------------
# Register gates
# ----------------------------------------------------------------------------

# The worst path into each enable: slack, start and gate
proc worst_paths {pins args} {
  set worst {}
  foreach path [find_timing_paths -to $pins -path_delay $::delay -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint {*}$args] {
    set gate [file dirname [get_full_name [get_property $path endpoint]]]
    set start [get_full_name [get_property [lindex [get_property $path points] 0] pin]]
    set slack [get_property $path slack]
    if {![dict exists $worst $gate] || $slack < [lindex [dict get $worst $gate] 0]} {
      dict set worst $gate [list $slack $start $gate]
    }
  }
  return $worst
}

set timed [worst_paths $enables]

#                 group      label         title
set group_table {
                  synthesis  synthesis     "Synthesis gates"
                  copy       "synth copy"  "Copies of synthesis gates"
                  queue      "queue, RTL"  "Queue gates"
                  queue_copy "queue copy"  "Copies of queue gates"
}
set group_rows {}
foreach {group label title} $group_table {
  set gates [lsort -dictionary [lmap {name kind} $origin { if {$kind eq $group} { set name } else continue }]]
  set rows {}
  foreach name $gates {
    if {[dict exists $timed $name]} {
      lappend rows [dict get $timed $name]
    } elseif {$group eq "queue"} {
      lappend faults "gate timing: queue gate $name enable not timed"
    } else {
      lappend faults "gate timing: register gate $name enable not timed"
    }
  }
  set rows [lsort -real -index 0 $rows]
  dict set group_rows $group [list [llength $gates] $rows]

  # Queue gates are named one by one, the others by group
  set negative [lmap row $rows { if {[lindex $row 0] < 0} { set row } else continue }]
  if {$group eq "queue"} {
    foreach row $negative {
      lappend faults [format "gate timing: queue gate %s enable slack %.1f" [lindex $row 2] [lindex $row 0]]
    }
  } elseif {[llength $negative]} {
    lappend faults [format "gate timing: %d %s with a negative enable slack, worst %.1f at %s" \
                      [llength $negative] [string tolower $title] [lindex $negative 0 0] [lindex $negative 0 2]]
  }
}

# Queue gate enables reached from the handshake inputs
set queue_enables [lmap name $queue_gates { get_pins $name/$clock_gate_enable_pin }]
set port_rows {}
set ports_unreached {}
foreach pattern {pipe_pay_ready[*] axi_wready axi_awready axi_arready pipe_pix_valid[*] ring_out_ready} {
  set ports [lsort -dictionary [lmap port [get_ports -quiet $pattern] { get_full_name $port }]]
  if {![llength $ports]} {
    puts "gate timing: no input port $pattern"
    exit 1
  }
  foreach port $ports {
    set reached {}
    if {[llength $queue_enables]} {
      set reached [lsort -real -index 0 [dict values [worst_paths $queue_enables -from [get_ports $port]]]]
    }
    if {[llength $reached]} {
      lappend port_rows [list $port [llength $reached] {*}[lindex $reached 0]]
    } else {
      lappend ports_unreached $port
    }
  }
}

# ----------------------------------------------------------------------------
# Macro gates
# ----------------------------------------------------------------------------

set macro_timed [worst_paths $macro_enables]
set macro_rows [lsort -real -index 0 [dict values $macro_timed]]
dict for {gate domain} $macro_domain {
  if {![dict exists $macro_timed $gate]} {
    lappend faults "gate timing: macro gate $gate enable not timed"
  } elseif {[lindex [dict get $macro_timed $gate] 0] < 0} {
    lappend faults [format "gate timing: macro gate %s enable slack %.1f" $gate [lindex [dict get $macro_timed $gate] 0]]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc slack_text {rows} {
  if {[llength $rows]} { format "%.1f" [lindex $rows 0 0] } else { return - }
}

set report [expr {[info exists ::env(GATE_REPORT)] ? $::env(GATE_REPORT) : "$build_dir/$stage.gate_timing.$mode.$corner.txt"}]
set fp [open $report w]
puts $fp "$stage, mode $mode, $corner, $check of the clock gates' enables against their clock pins, $parasitics (ps)"
set register_rows [lsort -real -index 0 [dict values $timed]]
puts $fp [format "register gates %d, enables timed %d" [dict size $origin] [llength $register_rows]]
puts $fp "worst slack [slack_text $register_rows]"
puts $fp ""
puts $fp [format "%-12s %6s %6s %8s" origin gates timed worst]
foreach {group label title} $group_table {
  lassign [dict get $group_rows $group] count rows
  puts $fp [format "%-12s %6d %6d %8s" $label $count [llength $rows] [slack_text $rows]]
}
puts $fp [format "queue gates by name %d, settings %d, missing from the list %d" \
            [llength $queue_gates] $queue_gate_count $queue_unlisted]

foreach {group label title} $group_table {
  lassign [dict get $group_rows $group] count rows
  puts $fp ""
  if {![llength $rows]} {
    puts $fp "$title: none timed"
    continue
  }
  puts $fp "$title, the worst of $count"
  puts $fp [format "%8s  %-60s %s" slack start gate]
  foreach row [lrange $rows 0 9] {
    lassign $row slack start gate
    puts $fp [format "%8.1f  %-60s %s" $slack $start $gate]
  }
}

puts $fp ""
puts $fp "Worst queue gate enable from each handshake input"
puts $fp [format "%-20s %7s %8s  %s" port reached slack "worst gate"]
foreach row $port_rows {
  lassign $row port count slack start gate
  puts $fp [format "%-20s %7d %8.1f  %s" $port $count $slack $gate]
}
if {[llength $ports_unreached]} {
  puts $fp "No queue gate enable from [join $ports_unreached {, }]"
} else {
  puts $fp "Every one of these inputs reaches a queue gate enable"
}

puts $fp ""
puts $fp [format "macro gates %d (core %d, fabric %d), enables timed %d, worst slack %s" [dict size $macro_domain] \
            [llength $macro_gates_core] [llength $macro_gates_fabric] [llength $macro_rows] [slack_text $macro_rows]]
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
  set cell [[[$block findInst $gate] getMaster] getName]
  if {[dict exists $macro_timed $gate]} {
    set slack [format "%8.1f" [lindex [dict get $macro_timed $gate] 0]]
  } else {
    set slack [format "%8s" untimed]
  }
  puts $fp [format "%s  %-7s %-22s %s" $slack $domain $cell $gate]
}
close $fp
puts [exec cat $report]
foreach fault $faults { puts $fault }
if {[llength $faults]} {
  puts "gate timing: [llength $faults] fault(s) in $mode at $corner"
  exit 1
}
