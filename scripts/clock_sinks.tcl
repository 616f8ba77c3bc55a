# ============================================================================
# clock_sinks.tcl  The latest sinks of a clock tree and what sets them
# ============================================================================

# Run by the layout tool on a stage database (SINKS_STAGE, e.g. 4_cts or
# 5_1_grt_repaired) with SINKS_MODE (func, capture), at SS, one corner a
# session. SINKS_PARASITICS is "placement" (the estimate) or "global_route"
# (the session routes globally again and estimates from its guides); a
# routed database is extracted. SINKS_COUNT (default 200) sinks of the core
# tree, latest first, each with the clock gate it sits behind, the gate's
# origin (synthesis, RTL queue gate, macro gate or none), the gate's bank
# (sinks, placed span), the buffer levels behind and above the gate, and the
# arrivals at the gate and at the trunk's first branch. Writes
# BUILD_DIR/STAGE.sinks.MODE.txt (summary and table) and .tsv (every sink of
# the domain with the same columns). A report: it judges no limit.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source $layout_hooks
set stage      $::env(SINKS_STAGE)
set mode       $::env(SINKS_MODE)
set parasitics [expr {[info exists ::env(SINKS_PARASITICS)] ? $::env(SINKS_PARASITICS) : "placement"}]
set count      [expr {[info exists ::env(SINKS_COUNT)] ? $::env(SINKS_COUNT) : 200}]
set domain     [expr {[info exists ::env(SINKS_DOMAIN)] ? $::env(SINKS_DOMAIN) : "core"}]
set sink_clock [dict get {core core_clk fabric fab_clk} $domain]
set controller [dict get {core u_core_clock fabric u_fabric_clock} $domain]

foreach lib [concat [corner_libs SS] $macro_lib] { read_liberty $lib }
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
# The constraints are Tcl at the top level and set variables of their own
read_sdc $design_root/constraints/tfe_$mode.sdc
source $rc_script
set_wire_rc -clock -layer M5
# SINKS_RULES=extraction prices estimates by the extraction rules, as the
# flow's own steps do; by default by the platform's wire values, as the
# insertion report's estimates
set rules [expr {[info exists ::env(SINKS_RULES)] ? $::env(SINKS_RULES) : "wire"}]
if {$rules eq "extraction"} { hook_estimate_rules $rcx_rules }
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  hook_extract $rcx_rules
  set parasitics "extracted wires"
} elseif {$parasitics eq "global_route"} {
  set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
  set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
  global_route
  estimate_parasitics -global_routing
  set parasitics "global-route estimate"
} elseif {$parasitics eq "placement"} {
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  puts "clock sinks: unknown SINKS_PARASITICS $parasitics"
  exit 1
}

proc arrival {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {$value eq "" || ![string is double $value]} { error "clock sinks: no arrival at $pin_name" }
  return $value
}

proc plain {name} { string map {\\ {}} $name }

proc net_driver {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return NULL
}

# Gates by origin: the clock-tree step's list (synthesis's gates and their
# copies), the RTL queue gates by the settings' patterns, the macro gates by
# the settings' list, and the controllers' own gates
set origin {}
set list [open $build_dir/4_cts.clock_gates.txt]
while {[gets $list line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  set name [lindex $line 0]
  set kind synthesis
  foreach pattern $queue_gate_pattern { if {[string match $pattern $name]} { set kind queue } }
  if {$name ne [lindex $line 1]} {
    set kind synthesis-copy
    foreach pattern $queue_gate_pattern { if {[string match $pattern [lindex $line 1]]} { set kind queue-copy } }
  }
  dict set origin $name $kind
}
close $list
foreach name [concat $macro_gates_core $macro_gates_fabric] { dict set origin $name macro }

proc is_gate {inst} { string match $::clock_gate_family [[$inst getMaster] getName] }

# Up from a sink's clock pin to the controller's select: the chain of cells
# (buffers, inverters, gates), nearest first
proc chain_up {iterm} {
  set chain {}
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match "$::controller.*" [plain [$inst getName]]]} break
    lappend chain $inst
    if {[is_gate $inst]} {
      set iterm [$inst findITerm $::clock_gate_clock_pin]
    } else {
      set inputs [lmap pin [$inst getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
      if {[llength $inputs] != 1} break
      set iterm [lindex $inputs 0]
    }
  }
  return $chain
}

# Sinks of a gate's output, through buffers: flops, macro pins
proc gate_bank {gate} {
  set sinks {}
  set queue [list [[lindex [lmap pin [$gate getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }] 0] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

set bank_cache {}
proc bank_figures {gate} {
  set name [plain [$gate getName]]
  if {[dict exists $::bank_cache $name]} { return [dict get $::bank_cache $name] }
  set sinks [gate_bank $gate]
  set xs {}
  set ys {}
  foreach iterm $sinks {
    set box [$iterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span_x [expr {([lindex $xs end] - [lindex $xs 0]) / $::dbu}]
  set span_y [expr {([lindex $ys end] - [lindex $ys 0]) / $::dbu}]
  set result [list [llength $sinks] $span_x $span_y]
  dict set ::bank_cache $name $result
  return $result
}

# ----------------------------------------------------------------------------
# Trunk: from the select through single-load buffers to the first branch
# ----------------------------------------------------------------------------

set select [$block findInst $controller.u_select]
set net [[$select findITerm Y] getNet]
set trunk_cells 0
while 1 {
  set loads [lmap pin [$net getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
  if {[llength $loads] != 1} break
  set inst [[lindex $loads 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} break
  incr trunk_cells
  set net [[$inst findITerm Y] getNet]
}
set branch_driver [net_driver $net]
set branch_name [plain [[$branch_driver getInst] getName]]/[[$branch_driver getMTerm] getName]
set trunk_arrival [arrival $branch_name]
set select_arrival [arrival $controller.u_select/Y]
set port_gate [arrival $controller.u_fast_gate.u_icg/CLK]
set branch_loads [llength [lmap pin [$net getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]]

# ----------------------------------------------------------------------------
# Every sink of the domain
# ----------------------------------------------------------------------------

set pins [all_registers -clock $sink_clock -clock_pins]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $macro_clock_pins} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
# The database escapes the brackets of hierarchical names; timing does not
set inst_by_name {}
foreach inst [$block getInsts] { dict set inst_by_name [plain [$inst getName]] $inst }
set rows {}
foreach pin [lsort -unique $pins] {
  if {[lsearch -exact [lmap c [get_property $pin clocks] { get_name $c }] $sink_clock] < 0} continue
  set name [get_full_name $pin]
  if {![dict exists $inst_by_name [file dirname $name]]} { error "clock sinks: no instance for $name" }
  set inst [dict get $inst_by_name [file dirname $name]]
  if {![[$inst getMaster] isBlock] && [is_gate $inst]} continue
  set sink_arrival [arrival $name]
  set chain [chain_up [$inst findITerm [file tail $name]]]
  set gate NULL
  set behind 0
  foreach cell $chain {
    if {[is_gate $cell]} { set gate $cell; break }
    incr behind
  }
  if {$gate eq "NULL"} {
    set row [list $name $sink_arrival none - - - - $behind [llength $chain] -]
  } else {
    set gate_name [plain [$gate getName]]
    set kind [expr {[dict exists $origin $gate_name] ? [dict get $origin $gate_name] : "unlisted"}]
    lassign [bank_figures $gate] bank span_x span_y
    set above [expr {[llength $chain] - $behind - 1}]
    set gate_arrival [arrival $gate_name/$clock_gate_clock_pin]
    set row [list $name $sink_arrival $kind $gate_name $bank [format %.1f $span_x] [format %.1f $span_y] $behind $above [format %.1f $gate_arrival]]
  }
  lappend rows $row
}
set rows [lsort -real -decreasing -index 1 $rows]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set base [expr {[info exists ::env(SINKS_REPORT)] ? $::env(SINKS_REPORT) : "$build_dir/$stage.sinks.$mode"}]
set table [open $base.tsv w]
puts $table [join {pin arrival_ps gate_origin gate bank_sinks span_x_um span_y_um levels_behind_gate levels_above_gate gate_clk_ps} \t]
foreach row $rows {
  lassign $row name value
  puts $table [join [lreplace $row 1 1 [format %.1f $value]] \t]
}
close $table

set fp [open $base.txt w]
puts $fp "$stage, mode $mode, SS (latest arrivals), $parasitics ($rules values), domain $domain, $count latest of [llength $rows] sinks (ps, um)"
puts $fp ""
puts $fp [format "Trunk: %s/CLK %.1f, select %.1f, %d single-load buffers to the first branch at %s %.1f (%d loads)" \
            $controller.u_fast_gate.u_icg $port_gate $select_arrival $trunk_cells $branch_name $trunk_arrival $branch_loads]
puts $fp ""

# Summary of the latest sinks by gate origin, and by gate
set top [lrange $rows 0 [expr {$count - 1}]]
set by_origin {}
set by_gate {}
foreach row $top {
  lassign $row name value kind gate bank span_x span_y behind above gate_arrival
  dict lappend by_origin $kind $value
  if {$gate ne "-"} { dict lappend by_gate $gate $row }
}
puts $fp [format "%-14s %6s %8s %8s" origin sinks latest earliest]
foreach kind [lsort [dict keys $by_origin]] {
  set values [lsort -real [dict get $by_origin $kind]]
  puts $fp [format "%-14s %6d %8.1f %8.1f" $kind [llength $values] [lindex $values end] [lindex $values 0]]
}
puts $fp ""
puts $fp "Gates behind the latest sinks, latest first"
puts $fp [format "%-52s %-10s %6s %6s %7s %7s %6s %6s %8s %8s" gate origin sinks bank span_x span_y behind above gate_clk latest]
set gate_rows {}
dict for {gate members} $by_gate {
  lassign [lindex $members 0] name value kind gate bank span_x span_y behind above gate_arrival
  set levels [lsort -integer -unique [lmap member $members { lindex $member 7 }]]
  lappend gate_rows [list $gate $kind [llength $members] $bank $span_x $span_y [join $levels /] $above $gate_arrival $value]
}
foreach entry [lsort -real -decreasing -index 9 $gate_rows] {
  puts $fp [format "%-52s %-10s %6d %6d %7s %7s %6s %6s %8s %8.1f" {*}$entry]
}
puts $fp ""
puts $fp "Latest sinks"
puts $fp [format "%-60s %8s %-10s %-40s %5s %6s %6s %4s %4s %8s" pin arrival origin gate bank span_x span_y bhnd abv gate_clk]
foreach row $top {
  lassign $row name value kind gate bank span_x span_y behind above gate_arrival
  puts $fp [format "%-60s %8.1f %-10s %-40s %5s %6s %6s %4s %4s %8s" $name $value $kind $gate $bank $span_x $span_y $behind $above $gate_arrival]
}
close $fp
puts [exec head -60 $base.txt]
