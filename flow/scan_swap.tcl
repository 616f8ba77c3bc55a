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

set fp [open $build_dir/2_floorplan.scan.txt w]
puts $fp [format "%-28s %8d" "flops swapped" $swapped]
puts $fp [format "%-28s %8d" "controller flops kept" [llength $kept]]
foreach name [lsort $kept] { puts $fp "  $name" }
close $fp
