# ============================================================================
# cts.tcl  Clock trees, macro clock pins and repair at both corners
# ============================================================================

set stage_input [file join [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}] 3_place.odb]
source [file join [file dirname [info script]] read_corners.tcl]
source [file join [file dirname [info script]] slack_report.tcl]
set block [ord::get_db_block]
set report $build_dir/4_cts.report.txt
file delete $report

set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

# Inputs that meet logic directly get a buffer at the port
buffer_ports -inputs

# ----------------------------------------------------------------------------
# Macro clock gates off the nets
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, clocked well ahead of
# the flops. Each macro clock pin is driven by its own gate, which is taken
# off the tree here, with the gate's clock net kept as its root.
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_pins} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set gate NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set gate [$pin getInst] }
    }
    if {$gate eq "NULL" || ![string match $clock_gate_family [[$gate getMaster] getName]]} {
      error "macro clock pin [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    if {[llength [$net getITerms]] != 2} {
      error "macro clock gate [$gate getName] drives more than its macro pin"
    }
    set gate_clock [$gate findITerm $clock_gate_clock_pin]
    lappend macro_gates [list $gate $iterm [[$gate_clock getNet] getName]]
    $gate_clock disconnect
    $gate swapMaster [[ord::get_db] findMaster $macro_gate_cell]
    $net setSigType CLOCK
  }
}
# The database escapes the brackets of a name
set names [lsort [lmap entry $macro_gates { string map {\\ {}} [[lindex $entry 0] getName] }]]
if {$names ne [lsort [concat $macro_gates_core $macro_gates_fabric]]} {
  error "macro clock gates differ from the settings' list: $names"
}
puts "macro clock gates taken off: [llength $macro_gates]"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Register clock gates before the tree, by synthesis's list
proc read_gate_list {file} {
  set gates {}
  set list [open $file]
  while {[gets $list line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lappend gates [lindex $line 0]
  }
  close $list
  return $gates
}
set register_gates [read_gate_list $build_dir/1_synth.clock_gates.txt]
set gates_before {}
foreach inst [$block getInsts] {
  if {[string match $clock_gate_family [[$inst getMaster] getName]]} { dict set gates_before [$inst getName] 1 }
}

clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -max_skew $cts_max_skew \
  -max_slew $cts_max_slew \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_span \
  -apply_ndr root_only
report_cts -out_file $build_dir/4_cts.tree.txt

# ----------------------------------------------------------------------------
# Register clock gates after the tree
# ----------------------------------------------------------------------------

# Each register gate drives its bank, with tree buffers behind it where the
# bank spans more than one leaf cluster; the gates are not copied, since a
# copy's clock pin toggles every cycle (trial in the specification, section
# Register Clock Gating). Should a tree builder copy a gate all the same, a
# gate that is new after the tree is such a copy, and its origin is the
# listed gate whose enable it shares, through the enable's buffers. The list
# of every register gate is the one that later steps and checks read.
proc enable_source {gate} {
  set net [[$gate findITerm $::clock_gate_enable_pin] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set inputs [lmap pin [$inst getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
    if {![string match BUF* [[$inst getMaster] getName]] || [llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  return [$net getName]
}
set origin_by_enable {}
foreach name $register_gates {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} { error "register clock gate $name is gone after the tree" }
  dict set origin_by_enable [enable_source $gate] $name
}
set fp [open $build_dir/4_cts.clock_gates.txt w]
puts $fp "# Register clock gates after the clock tree: instance and the gate of synthesis it copies"
set copies 0
foreach inst [$block getInsts] {
  if {![string match $clock_gate_family [[$inst getMaster] getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $gates_before [$inst getName]]} {
    if {$name in $register_gates} { puts $fp "$name $name" }
    continue
  }
  set source [enable_source $inst]
  if {![dict exists $origin_by_enable $source]} { error "clock gate $name is new after the tree and copies no register gate" }
  puts $fp "$name [dict get $origin_by_enable $source]"
  incr copies
}
close $fp
puts "register clock gates: [llength $register_gates] from synthesis, $copies copies by the tree builder"

# ----------------------------------------------------------------------------
# Macro clock pins beside the nearest leaf of their own tree
# ----------------------------------------------------------------------------

# Nets below a root, through the tree's buffers, split into leaves (nets
# with register clock pins) and the rest
proc tree_nets {root} {
  set leaves {}
  set trunk {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} continue
      # A register clock gate is a node of the tree, not a leaf sink
      if {[$master isSequential] && ![string match $::clock_gate_family [$master getName]]} {
        set leaf 1
        continue
      }
      if {[string match BUF* [$master getName]]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$leaf} { lappend leaves $net } else { lappend trunk $net }
  }
  list $leaves $trunk
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [$box xCenter] [$box yCenter]
}

# A macro pin loads a leaf with about fifty register pins' worth, so its gate
# is a sibling of the nearest leaf buffer and drives the pin alone. The gate
# is placed at the pin and legalized outside the halo.
set trunk_nets {}
set trees {}
foreach entry $macro_gates {
  lassign $entry gate iterm root_name
  if {![dict exists $trees $root_name]} {
    dict set trees $root_name [tree_nets [$block findNet $root_name]]
    lappend trunk_nets {*}[lindex [dict get $trees $root_name] 1]
  }
  lassign [pin_center $iterm] pin_x pin_y
  set best NULL
  set best_distance inf
  foreach leaf [lindex [dict get $trees $root_name] 0] {
    set driver [net_driver $leaf]
    if {$driver eq "NULL"} continue
    lassign [pin_center $driver] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set leaf_buffer [$best getInst]
  [$gate findITerm $clock_gate_clock_pin] connect [[$leaf_buffer findITerm A] getNet]
  $gate setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $gate setPlacementStatus PLACED
  puts [format "%-48s %-5s beside %-28s %6.1f um" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
          [$leaf_buffer getName] [expr {$best_distance / double([$block getDefUnits])}]]
}
global_connect

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival of the tree as estimated
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $design_root/constraints/tfe_flow.sdc

# ----------------------------------------------------------------------------
# Controller inputs
# ----------------------------------------------------------------------------

# The tree builder buffers each fast clock pin ahead of its controller and
# delays the select's direct input to keep pace with the gated test path.
# The fast gate is fed from the pin itself, and the direct input moves to
# the point of the pin's buffers where both paths reach the select together.
proc pin_arrival {name} {
  get_property [get_pins $name] arrival_max_rise
}

proc remove_idle_buffers {nets} {
  set removed 1
  while {$removed} {
    set removed 0
    foreach net $nets {
      if {[catch {$net getName}]} continue
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
      set inst [$driver getInst]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set removed 1
    }
  }
}

foreach {controller port} {u_core_clock core_clk u_fabric_clock fab_clk} {
  set port_net [[$block findBTerm $port] getNet]
  set gate_clock [[$block findInst $controller.u_fast_gate.u_icg] findITerm CLK]
  set select_input [[$block findInst $controller.u_select] findITerm A1]
  $gate_clock disconnect
  $gate_clock connect $port_net

  set candidates [concat {*}[tree_nets $port_net]]
  set_disable_timing [get_cells $controller.u_scan_gate.u_icg]
  set best $port_net
  set best_gap inf
  foreach net $candidates {
    $select_input disconnect
    $select_input connect $net
    estimate_parasitics -placement
    set gap [expr {abs([pin_arrival $controller.u_select/A1] - [pin_arrival $controller.u_select/B1])}]
    if {$gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  $select_input disconnect
  $select_input connect $best
  unset_disable_timing [get_cells $controller.u_scan_gate.u_icg]
  remove_idle_buffers $candidates
  estimate_parasitics -placement
  puts [format "%s: select input on %s at %.1f ps, %.1f ps from the gated path" \
          $controller [$best getName] [pin_arrival $controller.u_select/A1] $best_gap]
}

# The tree builder delays scan_clk to the controllers' flops, and may hang
# a scan gate on that delay too, which clocks its domain far behind the
# others in shift. Each scan gate moves to the point of the scan_clk buffers
# where it is clocked with its own fast gate.
set scan_net [[$block findBTerm scan_clk] getNet]
set scan_candidates [concat {*}[tree_nets $scan_net]]
foreach controller {u_core_clock u_fabric_clock} {
  set scan_clock [[$block findInst $controller.u_scan_gate.u_icg] findITerm CLK]
  set target [pin_arrival $controller.u_fast_gate.u_icg/CLK]
  set best [$scan_clock getNet]
  set best_gap inf
  foreach net $scan_candidates {
    $scan_clock disconnect
    $scan_clock connect $net
    estimate_parasitics -placement
    set gap [expr {abs([pin_arrival $controller.u_scan_gate.u_icg/CLK] - $target)}]
    if {$gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  $scan_clock disconnect
  $scan_clock connect $best
  puts [format "%s: scan gate on %s, %.1f ps from the fast gate" $controller [$best getName] $best_gap]
}

# In shift the ring's ports are timed against the mean scan_clk arrival of
# all domains, and the ring's own tree is the shortest. Its select takes
# scan_clk where the ring's registers are clocked with the core's.
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

set ring_sinks [lrange [all_registers -clock ring_clk -clock_pins] 0 99]
set core_sinks [lrange [all_registers -clock core_clk -clock_pins] 0 399]
# The functional clocks and the static scan_mode inputs of the selects are
# cut while the two are compared, so that scan_clk alone reaches the sinks
set functional_arcs {}
foreach select {u_core_clock.u_select u_ring_clock.u_select} {
  foreach input {A1 A2 B2} {
    lappend functional_arcs [list [get_cells $select] $input]
  }
}
foreach arc $functional_arcs {
  set_disable_timing -from [lindex $arc 1] -to Y [lindex $arc 0]
}
set_disable_timing [get_cells u_core_clock.u_fast_gate.u_icg]
set target [mean_arrival $core_sinks]
set ring_input [[$block findInst u_ring_clock.u_select] findITerm B1]
set best [$ring_input getNet]
set best_gap inf
foreach net $scan_candidates {
  if {[catch {$net getName}]} continue
  $ring_input disconnect
  $ring_input connect $net
  estimate_parasitics -placement
  set gap [expr {abs([mean_arrival $ring_sinks] - $target)}]
  if {$gap < $best_gap} {
    set best $net
    set best_gap $gap
  }
}
$ring_input disconnect
$ring_input connect $best
foreach arc $functional_arcs {
  unset_disable_timing -from [lindex $arc 1] -to Y [lindex $arc 0]
}
unset_disable_timing [get_cells u_core_clock.u_fast_gate.u_icg]
puts [format "u_ring_clock: scan input on %s, registers %.1f ps from the core's in shift" [$best getName] $best_gap]

remove_idle_buffers $scan_candidates
estimate_parasitics -placement

# Trunk and branches of the fast trees on the upper layers, leaves below
hook_net_layers [lmap net [lsort -unique $trunk_nets] { $net getName }] $cts_trunk_layers

# ----------------------------------------------------------------------------
# Latest branches
# ----------------------------------------------------------------------------

# The tree builder balances every branch against its latest one by its own
# estimate, and pads the others with its weakest buffers. Branches behind
# the gates of widely spread banks (up to three levels of the smallest
# buffer over 250 um) come out latest once the wires are routed. The tree is
# therefore routed globally here and timed from those routes, as in capture
# at SS, and while the latest sink of the fast trees is over the aim, the
# branch that drives it is made earlier: of the tree buffers above the
# latest sink, the one whose next larger size makes that sink earliest,
# without a later sink anywhere else, is resized. Resizing keeps every
# route, so the timing stays that of routed wires. A step that gains less
# than 0.3 ps ends the moves.
set tune_sinks {}
foreach clock {core_clk fab_clk} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[string match $clock_gate_family [[$inst getMaster] getName]]} continue
    lappend tune_sinks $pin
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
      lappend tune_sinks [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}

proc latest_sink {} {
  set latest -inf
  set latest_pin {}
  dict for {pin arrival} $::tune_arrival {
    if {$arrival > $latest} { set latest $arrival; set latest_pin $pin }
  }
  list $latest $latest_pin
}

# Sinks below a net, through buffers and register gates
proc sinks_below {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]] || [string match $::clock_gate_family [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      } else {
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        if {[dict exists $::tune_arrival $pin]} { lappend pins $pin }
      }
    }
  }
  return $pins
}

proc update_arrivals {pins} {
  foreach pin $pins { dict set ::tune_arrival $pin [get_property $pin arrival_max_rise] }
}

proc is_tree_buffer {inst} {
  expr {$inst ne "NULL" && [string match BUF* [[$inst getMaster] getName]] && [string match clkbuf* [$inst getName]]}
}

proc input_iterm {inst} {
  if {[string match $::clock_gate_family [[$inst getMaster] getName]]} { return [$inst findITerm $::clock_gate_clock_pin] }
  return [$inst findITerm A]
}

proc driver_inst {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return NULL }
  set driver [net_driver $net]
  if {$driver eq "NULL"} { return NULL }
  return [$driver getInst]
}

# Next larger tree buffer, or none
proc larger_buffer {master} {
  set index [lsearch -exact $::cts_buffers $master]
  if {$index < 0 || $index == [llength $::cts_buffers] - 1} { return {} }
  lindex $::cts_buffers [expr {$index + 1}]
}

# Sinks are timed as in capture, where the fast clocks come latest: scan
# mode on and scan enable off, so that scan_clk, free in the flow's
# constraints, reaches no sink
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
global_route
estimate_parasitics -global_routing
set tune_arrival {}
foreach pin $tune_sinks { dict set tune_arrival $pin [get_property $pin arrival_max_rise] }
set tune_moves 0
lassign [latest_sink] latest latest_pin
if {$latest > 1000.0} { error "latest clock arrival $latest ps is not the fast clocks'" }
puts [format "latest sink before the moves: %.1f ps at %s" $latest [get_full_name $latest_pin]]
while {$latest > $cts_latest_aim && $tune_moves < $cts_tune_moves} {
  # Tree buffers above the latest sink, nearest first
  set chain {}
  set iterm [sta::sta_to_db_pin $latest_pin]
  for {set depth 0} {$depth < $cts_tune_levels} {incr depth} {
    set inst [driver_inst $iterm]
    if {$inst eq "NULL"} break
    set master [[$inst getMaster] getName]
    if {![is_tree_buffer $inst] && ![string match $clock_gate_family $master]} break
    if {[is_tree_buffer $inst]} { lappend chain $inst }
    set iterm [input_iterm $inst]
  }
  if {![llength $chain]} break
  # A resize changes arrivals only below the net that drives the top of the
  # chain
  set scope_net [[input_iterm [lindex $chain end]] getNet]
  set scope [sinks_below $scope_net]
  set saved {}
  foreach pin $scope { dict set saved $pin [dict get $tune_arrival $pin] }
  set before $latest
  set best {}
  set best_latest [expr {$before - 0.3}]
  foreach inst $chain {
    set master [[$inst getMaster] getName]
    set larger [larger_buffer $master]
    if {$larger eq ""} continue
    $inst swapMaster [[ord::get_db] findMaster $larger]
    estimate_parasitics -global_routing
    update_arrivals $scope
    set trial [dict get $tune_arrival $latest_pin]
    set overall [lindex [latest_sink] 0]
    $inst swapMaster [[ord::get_db] findMaster $master]
    set tune_arrival [dict merge $tune_arrival $saved]
    if {$trial < $best_latest && $overall <= $latest + 0.05} {
      set best [list $inst $larger $latest_pin]
      set best_latest $trial
    }
  }
  if {![llength $best]} break
  lassign $best inst larger
  $inst swapMaster [[ord::get_db] findMaster $larger]
  estimate_parasitics -global_routing
  update_arrivals $scope
  incr tune_moves
  lassign [latest_sink] latest latest_pin
  puts [format "move %3d: %s to %s, %s %.1f -> %.1f ps, latest %.1f ps" \
          $tune_moves [$inst getName] $larger [get_full_name [lindex $best 2]] $before $best_latest $latest]
}
puts [format "latest sink after %d moves: %.1f ps at %s (aim %.1f)" $tune_moves $latest [get_full_name $latest_pin] $cts_latest_aim]
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

write_slack_report "4_cts before repair" $report
write_db $build_dir/4_1_cts.odb

# Delay cells serve the many hold repairs into the macros, which need about
# 50 ps at every corner, with fewer cells than buffers would
unset_dont_use $hold_cells

repair_design -slew_margin $repair_slew_margin
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_slack_report "4_cts after repair" $report
write_cell_report $report

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
