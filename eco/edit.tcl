# ============================================================================
# edit.tcl  Change set, placement, clocks and scan on rel-c's database
# ============================================================================

set stage_input $::env(ECO_BASE)
set stage_tree_built 1
source [file join [file dirname [info script]] .. flow read_corners.tcl]
source $::env(ECO_PATCH)
source [file join [file dirname [info script]] names.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set report_file $build_dir/eco.report.txt
set report [open $report_file w]

proc note {text} {
  puts "ECO: $text"
  puts $::report $text
}

# Registers by name without the cell kind that synthesis appends
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set registers [regsub {\$.*$} [plain_name [$inst getName]] ""] $inst
  }
}
set start_cells [llength [$block getInsts]]

remove_fillers
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
global_route -start_incremental

# ----------------------------------------------------------------------------
# Nets of the patch
# ----------------------------------------------------------------------------

set touched {}
set new_insts {}

proc driven_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# An input port's logic reads the output of its port buffer
proc port_logic_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "ECO: no port $name" }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
      }
    }
  }
  return $net
}

proc resolve {reference} {
  switch -glob -- $reference {
    @flop:* {
      set name [string range $reference 6 end]
      if {![dict exists $::registers $name]} { error "ECO: no register $name" }
      return [driven_net [dict get $::registers $name] QN]
    }
    @port:* { return [port_logic_net [string range $reference 6 end]] }
    @macro:* {
      regexp {^@macro:(.*)/([^/]+)$} $reference -> name pin
      set inst [$::block findInst [db_name $name]]
      if {$inst eq "NULL"} { error "ECO: no macro $name" }
      return [driven_net $inst $pin]
    }
    eco_* {
      set net [$::block findNet $reference]
      if {$net eq "NULL"} { set net [odb::dbNet_create $::block $reference] }
      return $net
    }
    default { error "ECO: reference $reference cannot be laid out" }
  }
}

proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$old eq $net} return
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
}

# ----------------------------------------------------------------------------
# New clock gates, registers and cone cells
# ----------------------------------------------------------------------------

# An inferred gate's number can be taken in rel-c already; it is renamed
set gate_master [$db findMaster $clock_gate_cell]
set gate_clock {}
set gate_inst {}
foreach item $eco_gates {
  lassign $item name master
  set inst_name [eco_gate_name $name]
  set inst [odb::dbInst_create $block $gate_master $inst_name]
  set net [odb::dbNet_create $block "${inst_name}_gclk"]
  [$inst findITerm GCLK] connect $net
  dict set gate_clock $name $net
  dict set gate_inst $name $inst
  lappend new_insts $inst
}

# The register gates' list of rel-c's tree step, with the new gates
set base_list [open [file join [file dirname $::env(ECO_BASE)] 4_cts.clock_gates.txt]]
set gate_list [open $build_dir/4_cts.clock_gates.txt w]
puts -nonewline $gate_list [read $base_list]
close $base_list
dict for {name inst} $gate_inst { puts $gate_list "[plain_name [$inst getName]] $name" }
close $gate_list

set leaf_twins {}
foreach item $eco_flops {
  lassign $item name master qn clock twins
  regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $master -> flop vt
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_swap $flop]_ASAP7_75t_$vt] [db_name $name]]
  dict set registers [regsub {\$.*$} $name ""] $inst
  driven_net $inst QN
  if {$clock eq "newgate"} {
    [$inst findITerm CLK] connect [dict get $gate_clock $twins]
  } elseif {$clock eq "gate"} {
    [$inst findITerm CLK] connect [driven_net [$block findInst [db_name $twins]] GCLK]
  } else {
    dict set leaf_twins $inst $twins
  }
  lappend new_insts $inst
}

# The cones come from a netlist sized before placement. Among rel-c's held
# cells an upsized cell seldom finds room, so each takes the SLVT cell of its
# footprint, which needs none.
foreach item $eco_cells {
  lassign $item name master pins
  regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} master
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} { error "ECO: no cell $master" }
  set inst [odb::dbInst_create $block $cell $name]
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [resolve $reference]
  }
  lappend new_insts $inst
}
note [format "%-36s %8d" "clock gates added" [llength $eco_gates]]
note [format "%-36s %8d" "registers added" [llength $eco_flops]]
note [format "%-36s %8d" "cells taken from the new netlist" [llength $eco_cells]]

# ----------------------------------------------------------------------------
# Roots: register inputs, gate enables, macro inputs
# ----------------------------------------------------------------------------

# A gate's test enable is scan_en in the layout, whatever synthesis tied it
# to. A new gate goes by the new netlist's name, an existing one by rel-c's.
set roots 0
set port_roots {}
set eco_port_buffer BUFx2_ASAP7_75t_SL
foreach item $eco_roots {
  lassign $item kind name pin reference
  switch -- $kind {
    flop {
      set register [regsub {\$.*$} $name ""]
      if {![dict exists $registers $register]} { error "ECO: no register $register" }
      reconnect [[dict get $registers $register] findITerm D] [resolve $reference]
    }
    gate - newgate {
      if {$pin eq $clock_gate_test_pin} continue
      set inst [expr {$kind eq "newgate" ? [dict get $gate_inst $name] : [$block findInst [db_name $name]]}]
      if {$inst eq "NULL"} { error "ECO: no clock gate $name" }
      reconnect [$inst findITerm $pin] [resolve $reference]
    }
    macro {
      set inst [$block findInst [db_name $name]]
      if {$inst eq "NULL"} { error "ECO: no macro $name" }
      reconnect [$inst findITerm $pin] [resolve $reference]
    }
    port {
      # The port takes a buffer of its own after its new cone, as every
      # switching port has one. Its old net keeps the driver and the logic
      # that reads it, renamed.
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} { error "ECO: no output port $name" }
      set old [$bterm getNet]
      set net [resolve $reference]
      if {![string match eco_* [$net getName]] || [llength [$net getBTerms]]} {
        error "ECO: port $name would share the net [$net getName]"
      }
      $bterm disconnect
      $old rename "eco_${name}_ungated"
      dict set touched [$old getName] 1
      set buffer [odb::dbInst_create $block [$db findMaster $eco_port_buffer] "eco_${name}_buffer"]
      [$buffer findITerm A] connect $net
      set port_net [odb::dbNet_create $block $name]
      [$buffer findITerm Y] connect $port_net
      $bterm connect $port_net
      lappend new_insts $buffer
      lappend port_roots $bterm
    }
    default { error "ECO: root kind $kind is not laid out by this script ($name)" }
  }
  incr roots
}
note [format "%-36s %8d" "roots connected to new cones" $roots]

# A register that moves behind a new gate leaves its leaf net, which the
# gate's clock then comes from (below)
set reclocked_leaves {}
foreach item $eco_reclocked {
  lassign $item name gate
  set register [regsub {\$.*$} $name ""]
  set clock_pin [[dict get $registers $register] findITerm CLK]
  dict lappend reclocked_leaves $gate [$clock_pin getNet]
  reconnect $clock_pin [dict get $gate_clock $gate]
}
note [format "%-36s %8d" "registers moved to a new gate" [llength $eco_reclocked]]
if {[llength $eco_removed_gates]} { error "ECO: removing a clock gate is not laid out by this script" }

# ----------------------------------------------------------------------------
# Cells that nothing reads any more
# ----------------------------------------------------------------------------

# Repeated until no cell is left whose outputs reach no pin, since removing
# one can leave the cells before it unread
set new_names [lmap inst $new_insts { $inst getName }]
set removed {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master isBlock]} continue
    if {[regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} [$master getName]]} continue
    if {[string match TIE* [$master getName]] && ![string match eco_* [$inst getName]]} continue
    set read 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]]} { set read 1; break }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} { set read 1; break }
      }
      if {$read} break
    }
    if {$read} continue
    set nets [lmap iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { $iterm getNet } else continue }]
    lappend removed [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
    foreach net $nets {
      dict set touched [$net getName] 1
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
      }
    }
    set sweeping 1
  }
}
note [format "%-36s %8d" "cells removed, unread" [llength $removed]]
set new_insts [lmap name $new_names { set inst [$block findInst $name]; if {$inst eq "NULL"} continue; set inst }]
note [format "%-36s %8d" "new cells left unread and removed" [expr {[llength $new_names] - [llength $new_insts]}]]
set fp [open $build_dir/eco.added.txt w]
puts $fp "# Cells that eco/edit.tcl added to rel-c, before repair"
foreach inst $new_insts { puts $fp "[$inst getName]  [[$inst getMaster] getName]" }
close $fp
set fp [open $build_dir/eco.removed.txt w]
puts $fp "# Cells of rel-c that the change set left unread, removed by eco/edit.tcl"
foreach item $removed { puts $fp [join $item "  "] }
close $fp

write_db $build_dir/eco_1_netlist.odb

# ----------------------------------------------------------------------------
# Placement of the new cells, every other cell held
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the placed pins on its nets, repeated
# so that chains of new cells follow their ends; clock, scan enable and other
# wide nets are left out of the mean
proc placed_neighbours {inst {widest 40}} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pins [$net getITerms]
    if {[llength $pins] > $widest} continue
    foreach other $pins {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
      lappend points [$neighbour getLocation]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $points
}

# A port's buffer and the cone cell that drives it go to the port. The cone
# cell's register input comes from the port's old driver nearby, and the
# reset pin that gates it is bounded like a crossing.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "ECO: net [$net getName] has no driver"
}
set port_cells {}
set core [$block getCoreArea]
foreach bterm $port_roots {
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
  set buffer [net_driver [$bterm getNet]]
  set gate [net_driver [[$buffer findITerm A] getNet]]
  foreach inst [list $buffer $gate] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend port_cells $inst
    note "[$inst getName] at port [$bterm getName]"
  }
}

for {set round 0} {$round < 16} {incr round} {
  foreach inst $new_insts {
    if {[lsearch -exact $port_cells $inst] >= 0} continue
    set points [placed_neighbours $inst [expr {$round < 12 ? 40 : 1000}]]
    if {![llength $points]} continue
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_insts {
  if {![$inst isPlaced]} { error "ECO: [$inst getName] has no placed neighbour" }
}

set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# ----------------------------------------------------------------------------
# Clocks of the new cells
# ----------------------------------------------------------------------------

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# New completion gates hang on the leaf nets that drive rel-c's completion
# gates, one level above the flops' leaves, as every register gate takes a
# leaf buffer's place. A gate of registers that were ungated in rel-c takes
# the place of the leaf buffer that clocked most of them: its clock is that
# buffer's input.
set gate_leaves {}
foreach inst [$block getInsts] {
  if {[string match "u_axi_write.g_completion*u_icg" [$inst getName]] && [lsearch -exact $new_insts $inst] < 0} {
    dict set gate_leaves [[$inst findITerm $clock_gate_clock_pin] getNet] [$inst getLocation]
  }
}
if {![dict size $gate_leaves]} { error "ECO: no completion gate of rel-c to take the clock from" }
proc buffer_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {![regexp {^(BUF|CKBUF)} [[$driver getMaster] getName]]} { return "" }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { return [$input getNet] }
    }
  }
  return ""
}

foreach name [dict keys $gate_clock] {
  set inst [dict get $gate_inst $name]
  set best ""
  if {[dict exists $reclocked_leaves $name]} {
    set counts {}
    foreach net [dict get $reclocked_leaves $name] { dict incr counts $net }
    set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    set best [buffer_input $leaf]
  }
  if {$best eq ""} {
    dict for {net location} $gate_leaves {
      set far [manhattan [$inst getLocation] $location]
      if {$best eq "" || $far < $best_far} {
        set best $net
        set best_far $far
      }
    }
  }
  [$inst findITerm $clock_gate_clock_pin] connect $best
  dict set touched [$best getName] 1
  set completion [$block findInst [db_name "u_axi_write.g_completion\[0\].u_load_gate.u_icg"]]
  [$inst findITerm $clock_gate_test_pin] connect [[$completion findITerm $clock_gate_test_pin] getNet]
  note "gate $name on [$best getName]"
}

# Ungated new flops hang on the nearest leaf buffer of their clock, among the
# leaves of rel-c's registers on the same clock, while the leaf drives fewer
# sinks than the tree's cluster size
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set leaves {}
dict for {inst twins} $leaf_twins {
  foreach twin $twins {
    if {![dict exists $registers $twin]} continue
    set net [[[dict get $registers $twin] findITerm CLK] getNet]
    if {$net eq "NULL" || ![string match clknet_leaf* [$net getName]] || [dict exists $leaves [$net getName]]} continue
    set driver [leaf_driver $net]
    if {$driver eq ""} continue
    dict set leaves [$net getName] [list $net [$driver getLocation] [expr {[llength [$net getITerms]] - 1}]]
  }
}
set leaf_added {}
dict for {inst twins} $leaf_twins {
  set best ""
  dict for {name leaf} $leaves {
    lassign $leaf net location sinks
    if {$sinks >= $cts_cluster_size} continue
    set far [manhattan [$inst getLocation] $location]
    if {$best eq "" || $far < $best_far} {
      set best $name
      set best_far $far
    }
  }
  if {$best eq ""} { error "ECO: no leaf net with room for [$inst getName]" }
  lassign [dict get $leaves $best] net location sinks
  [$inst findITerm CLK] connect $net
  dict set leaves $best [list $net $location [expr {$sinks + 1}]]
  dict incr leaf_added $best
  dict set touched $best 1
}
note [format "%-36s %8d" "leaf nets given new registers" [dict size $leaf_added]]
set leaf_lines {}
dict for {name count} $leaf_added { lappend leaf_lines "  $name $count" }
puts $report [join $leaf_lines \n]

# ----------------------------------------------------------------------------
# Scan: new registers into the fabric chains
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] chains.tcl]

set fabric_chains {28 29 30}
set new_flops [lsort -index 1 -integer [lmap inst $new_insts {
  if {[string match SDF* [[$inst getMaster] getName]]} { list $inst [lindex [$inst getLocation] 0] } else continue
}]]
set share [expr {int(ceil(double([llength $new_flops]) / [llength $fabric_chains]))}]
set group 0
foreach chain $fabric_chains {
  set members [lmap item [lrange $new_flops [expr {$group * $share}] [expr {($group + 1) * $share - 1}]] { lindex $item 0 }]
  incr group
  if {![llength $members]} continue
  set flops [chain_flops $chain]

  # The new flops go in after the chain's flop nearest their middle, never
  # after a synchronizer's first stage, which feeds only its second
  set x 0
  set y 0
  foreach inst $members {
    lassign [$inst getLocation] px py
    incr x $px
    incr y $py
  }
  set middle [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  set best ""
  for {set position 0} {$position < [llength $flops] - 1} {incr position} {
    set inst [lindex $flops $position]
    if {[string match *meta_q* [$inst getName]]} continue
    set far [manhattan [$inst getLocation] $middle]
    if {$best eq "" || $far < $best_far} {
      set best $position
      set best_far $far
    }
  }
  set after [lindex $flops $best]
  set before [lindex $flops [expr {$best + 1}]]

  # Nearest neighbour order from the flop before them
  set order {}
  set here [$after getLocation]
  set left $members
  while {[llength $left]} {
    set pick 0
    set pick_far ""
    for {set index 0} {$index < [llength $left]} {incr index} {
      set far [manhattan $here [[lindex $left $index] getLocation]]
      if {$pick_far eq "" || $far < $pick_far} {
        set pick $index
        set pick_far $far
      }
    }
    set inst [lindex $left $pick]
    set left [lreplace $left $pick $pick]
    lappend order $inst
    set here [$inst getLocation]
  }

  set entry [$before findITerm SI]
  set net [$entry getNet]
  dict set touched [$net getName] 1
  $entry disconnect
  foreach inst $order {
    [$inst findITerm SI] connect $net
    [$inst findITerm SE] connect [[$after findITerm SE] getNet]
    set net [driven_net $inst QN]
  }
  $entry connect $net
  note "chain $chain: [llength $order] new flops after [$after getName]"
}

# Chain lengths, as the stitch report gives them
set fp [open $build_dir/eco.scan.txt w]
puts $fp [format "%-6s %-8s %6s" chain domain flops]
set stitch [open $::env(ECO_SCAN_BASE)]
gets $stitch
while {[gets $stitch line] >= 0} {
  lassign $line chain domain length
  set now [llength [chain_flops $chain]]
  if {$domain ne "fabric" && $now != $length} { error "ECO: chain $chain changed from $length to $now flops" }
  puts $fp [format "%-6d %-8s %6d" $chain $domain $now]
}
close $stitch
close $fp

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# The changed nets: those that lost or gained a pin, and every net of a new
# cell. Repair may work on these alone. Each one's old wires are removed, so
# that it is routed whole; a route grown from part of the old wires left a
# loop.
set changed $touched
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set changed [[$iterm getNet] getName] 1 }
  }
}
set rerouted 0
set fp [open $build_dir/eco.nets.txt w]
puts $fp "# Nets that eco/edit.tcl changed or made"
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  puts $fp $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
close $fp
note [format "%-36s %8d" "routed nets of rel-c to route again" $rerouted]
note [format "%-36s %8d" "changed nets" [dict size $changed]]
global_route -end_incremental

note [format "%-36s %8d" "cells before" $start_cells]
note [format "%-36s %8d" "cells after, without fill" [llength [$block getInsts]]]
close $report
write_db $build_dir/eco_2_place.odb
