# ============================================================================
# insertion_delay.tcl  Clock insertion delay to every sink, per domain
# ============================================================================

# Run by the layout tool on a stage database with INSERTION_STAGE (4_cts,
# 6_final), INSERTION_MODE (func, capture) and INSERTION_CORNER (SS for the
# latest arrivals, FF for the earliest). One corner is loaded a session, so no
# arrival mixes corners. Writes BUILD_DIR/STAGE.insertion.MODE.CORNER.txt (the
# summary and the macro pins) and .tsv (every sink), and fails when a domain
# exceeds the limits.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source $layout_hooks
set stage  $::env(INSERTION_STAGE)
set mode   $::env(INSERTION_MODE)
set corner [expr {[info exists ::env(INSERTION_CORNER)] ? $::env(INSERTION_CORNER) : "SS"}]
if {[info exists ::env(INSERTION_LIMIT)]} { set insertion_limit $::env(INSERTION_LIMIT) }
if {[info exists ::env(SKEW_LIMIT)]} { set skew_limit $::env(SKEW_LIMIT) }

# Latest arrivals at the slow corner, earliest at the fast one
switch $corner {
  SS      { set arrival_property arrival_max_rise; set bound latest }
  FF      { set arrival_property arrival_min_rise; set bound earliest }
  default { puts "insertion delay: unknown corner $corner"; exit 1 }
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

# ----------------------------------------------------------------------------
# Sinks of each domain
# ----------------------------------------------------------------------------

#                 domain   clock     controller
set domain_table {
                  core     core_clk  u_core_clock
                  fabric   fab_clk   u_fabric_clock
}

proc macro_pin {name} {
  set inst [[ord::get_db_block] findInst [file dirname $name]]
  expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}
}

# Register clock gates as the clock tree step listed them (synthesis's gates
# and their copies), and the nets they drive
set gated_nets {}
set register_gates {}
set gate_list $build_dir/4_cts.clock_gates.txt
if {$clock_gating && ![file exists $gate_list]} {
  puts "insertion delay: no list of register clock gates in $gate_list"
  exit 1
}
if {$clock_gating} {
  set list [open $gate_list]
  while {[gets $list line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set gate [[ord::get_db_block] findInst [lindex $line 0]]
    if {$gate eq "NULL"} {
      puts "insertion delay: register clock gate [lindex $line 0] is not in the database"
      exit 1
    }
    dict set register_gates [$gate getName] 1
    foreach iterm [$gate getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { dict set gated_nets [[$iterm getNet] getName] 1 }
    }
  }
  close $list
}

# Macro clock gates by instance, without the database's escapes
set macro_gates {}
foreach name [concat $macro_gates_core $macro_gates_fabric] { dict set macro_gates $name 1 }

# A sink is a macro pin, a macro gate's or a register gate's clock pin, or a
# flop behind a register gate (gated) or not (flop)
proc sink_kind {name} {
  set inst [[ord::get_db_block] findInst [file dirname $name]]
  if {$inst eq "NULL"} { return flop }
  if {[[$inst getMaster] isBlock]} { return macro }
  if {[dict exists $::macro_gates [string map {\\ {}} [$inst getName]]]} { return macro_gate }
  if {[dict exists $::register_gates [$inst getName]]} { return gate }
  # Up the tree through buffers and inverters to a register gate or not
  set iterm [$inst findITerm [file tail $name]]
  for {set depth 0} {$iterm ne "NULL" && $depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    if {[dict exists $::gated_nets [$net getName]]} { return gated }
    set driver NULL
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
    if {$driver eq "NULL"} break
    set inputs [lmap pin [[$driver getInst] getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
    if {[llength $inputs] != 1} break
    set iterm [lindex $inputs 0]
  }
  return flop
}

# Flop and macro clock pins reached from the clock pin, with their rising
# arrival at this corner, derates included
proc domain_sinks {clock} {
  set pins [all_registers -clock $clock -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in $::macro_clock_pins} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set sinks {}
  foreach pin [lsort -unique $pins] {
    if {[lsearch -exact [lmap c [get_property $pin clocks] { get_name $c }] $clock] < 0} continue
    set arrival [get_property $pin $::arrival_property]
    if {$arrival eq "" || ![string is double $arrival]} continue
    set name [get_full_name $pin]
    lappend sinks [list $name $arrival [sink_kind $name]]
  }
  return $sinks
}

# ----------------------------------------------------------------------------
# Summary and every sink
# ----------------------------------------------------------------------------

set base [expr {[info exists ::env(INSERTION_REPORT)] ? $::env(INSERTION_REPORT) : "$build_dir/$stage.insertion.$mode.$corner"}]
set fp [open $base.txt w]
set table [open $base.tsv w]
puts $fp "$stage, mode $mode, $corner ($bound arrivals), $parasitics, derates of the constraints (ps)"
puts $fp "Limits: insertion delay $insertion_limit, skew $skew_limit"
puts $fp ""
puts $fp [format "%-8s %-9s %7s %7s %8s %8s %8s %8s %8s %7s" \
            domain clock flops macros earliest mean latest skew select verdict]
puts $table [join {mode corner domain kind pin arrival_ps} \t]

set failures 0
set details {}
foreach {domain clock controller} $domain_table {
  if {![llength [get_clocks -quiet $clock]]} continue
  set sinks [domain_sinks $clock]
  if {![llength $sinks]} {
    puts $fp [format "%-8s %-9s no sinks reached" $domain $clock]
    incr failures
    continue
  }
  set sorted [lsort -real -index 1 $sinks]
  foreach sink $sorted {
    lassign $sink name arrival kind
    puts $table [join [list $mode $corner $domain $kind $name [format %.1f $arrival]] \t]
  }

  # The limits hold at the flops and macros; a gate's own clock pin is an
  # inner node of the tree
  set ends [lmap sink $sorted { if {[lindex $sink 2] ni {gate macro_gate}} { set sink } else continue }]
  set earliest [lindex $ends 0 1]
  set latest [lindex $ends end 1]
  set total 0.0
  set macros 0
  foreach sink $ends {
    lassign $sink name arrival kind
    set total [expr {$total + $arrival}]
    if {$kind eq "macro"} { incr macros }
  }
  set sinks $ends
  set mean [expr {$total / [llength $sinks]}]
  set skew [expr {$latest - $earliest}]
  set select [get_property [get_pins $controller.u_select/Y] $arrival_property]
  set verdict pass
  if {$latest > $insertion_limit || $skew > $skew_limit} {
    set verdict FAIL
    incr failures
  }
  puts $fp [format "%-8s %-9s %7d %7d %8.1f %8.1f %8.1f %8.1f %8.1f %7s" \
              $domain $clock [expr {[llength $sinks] - $macros}] $macros \
              $earliest $mean $latest $skew $select $verdict]
  lappend details $domain $sorted
}
close $table

# Ungated flops, flops behind register gates, the gates' own clock pins and
# the macro clock pins, apart
puts $fp ""
puts $fp [format "%-8s %-10s %7s %8s %8s %8s %8s" domain kind sinks earliest mean latest spread]
foreach {domain sorted} $details {
  foreach kind {flop gated gate macro_gate macro} {
    set arrivals [lmap sink $sorted { if {[lindex $sink 2] eq $kind} { lindex $sink 1 } else continue }]
    if {![llength $arrivals]} continue
    set total 0.0
    foreach arrival $arrivals { set total [expr {$total + $arrival}] }
    puts $fp [format "%-8s %-10s %7d %8.1f %8.1f %8.1f %8.1f" $domain $kind [llength $arrivals] \
                [lindex $arrivals 0] [expr {$total / [llength $arrivals]}] [lindex $arrivals end] \
                [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  }
}

# Each macro pin beside the clock pin of the gate that drives it
foreach {domain sorted} $details {
  puts $fp ""
  puts $fp "$domain: macro clock pins"
  puts $fp [format "  %-52s %8s %8s %8s" pin arrival gate_clk gate]
  foreach sink $sorted {
    if {[lindex $sink 2] ne "macro"} continue
    lassign $sink name arrival
    set inst [[ord::get_db_block] findInst [file dirname $name]]
    set gate NULL
    foreach other [[[$inst findITerm [file tail $name]] getNet] getITerms] {
      if {[$other isOutputSignal]} { set gate [$other getInst] }
    }
    if {$gate eq "NULL" || ![string match $clock_gate_family [[$gate getMaster] getName]]} {
      puts $fp [format "  %-52s %8.1f %8s %8s" $name $arrival - -]
      continue
    }
    set gate_arrival [get_property [get_pins [$gate getName]/$clock_gate_clock_pin] $arrival_property]
    puts $fp [format "  %-52s %8.1f %8.1f %8.1f" $name $arrival $gate_arrival [expr {$arrival - $gate_arrival}]]
  }
}
close $fp
puts [exec cat $base.txt]

if {$failures} {
  puts "insertion delay: $failures domain(s) over the limits in $mode at $corner"
  exit 1
}
