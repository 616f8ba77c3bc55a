# ============================================================================
# scan_swap.tcl  Swap flops for their scan twins
# ============================================================================

# Sourced by floorplan.tcl. Every plain flop but the controllers' takes the
# scan twin of its size and Vt, with SE on scan_en. SI is left open for the
# stitching after global placement.

set scan_enable_net [$block findNet $scan_enable]
set swapped 0
set kept {}

# Names first, since the loop destroys and creates instances
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}

foreach name $flops {
  set inst [$block findInst $name]
  regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flop vt
  if {[llength [lmap pattern $scan_exempt { if {[string match $pattern $name]} { set pattern } else continue }]]} {
    lappend kept $name
    continue
  }
  set twin [[ord::get_db] findMaster [dict get $scan_swap $flop]_ASAP7_75t_$vt]

  # The twin has more pins, which swapMaster refuses, so the flop is rebuilt
  # under its own name with its nets
  set nets [lmap pin {CLK D QN} { [$inst findITerm $pin] getNet }]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} net $nets {
    if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
  }
  [$inst findITerm SE] connect $scan_enable_net
  incr swapped
}

# ----------------------------------------------------------------------------
# Test enable of the register clock gates
# ----------------------------------------------------------------------------

# The register gates on synthesis's list pass the clock in shift: their test
# enable moves from the constant to scan_en. The list also names the gates
# that the RTL instantiates for the flop queues, whose test enable is scan_en
# already; they take the inferred gates' cell. The controllers' own gates are
# not on the list and keep their connections.
set gate_list $build_dir/1_synth.clock_gates.txt
if {![file exists $gate_list]} {
  error "no list of register clock gates in $gate_list"
}
set register_gates 0
set resized_gates 0
set list [open $gate_list]
while {[gets $list line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  set name [lindex $line 0]
  set gate [$block findInst $name]
  if {$gate eq "NULL"} { error "register clock gate $name is not in the netlist" }
  set test_pin [$gate findITerm $clock_gate_test_pin]
  if {$test_pin eq "NULL"} { error "register clock gate $name has no pin $clock_gate_test_pin" }
  $test_pin disconnect
  $test_pin connect $scan_enable_net
  if {[[$gate getMaster] getName] ne $clock_gate_cell} {
    $gate swapMaster [[ord::get_db] findMaster $clock_gate_cell]
    incr resized_gates
  }
  incr register_gates
}
close $list

set fp [open $build_dir/2_floorplan.scan.txt w]
puts $fp [format "%-28s %8d" "flops swapped" $swapped]
puts $fp [format "%-28s %8d" "register gates on scan_en" $register_gates]
puts $fp [format "%-28s %8d" "RTL gates to $clock_gate_cell" $resized_gates]
puts $fp [format "%-28s %8d" "controller flops kept" [llength $kept]]
foreach name [lsort $kept] { puts $fp "  $name" }
close $fp
