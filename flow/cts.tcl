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

# ----------------------------------------------------------------------------
# Macro clock pins off the nets
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, clocked well ahead of
# the flops. Their pins are taken off here and hung on the flops' leaves.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_pins} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend macro_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "macro clock pins taken off: [llength $macro_clocks]"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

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
# Macro clock pins onto the nearest leaf of their own tree
# ----------------------------------------------------------------------------

# Nets below a root, through the tree's buffers and inverters, split into
# leaves (nets with register clock pins) and the rest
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
      if {[$master isSequential]} {
        set leaf 1
        continue
      }
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if {$leaf} { lappend leaves $net } else { lappend trunk $net }
  }
  list $leaves $trunk
}

proc net_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [$iterm getBBox]
      return [list [$box xCenter] [$box yCenter]]
    }
  }
  return {}
}

set trunk_nets {}
set hung {}
foreach entry $macro_clocks {
  lassign $entry iterm root_name
  set root [$block findNet $root_name]
  if {![dict exists $hung $root_name]} {
    dict set hung $root_name [tree_nets $root]
    lappend trunk_nets {*}[lindex [dict get $hung $root_name] 1]
  }
  set leaves [lindex [dict get $hung $root_name] 0]
  set box [$iterm getBBox]
  set pin_x [$box xCenter]
  set pin_y [$box yCenter]
  set best $root
  set best_distance inf
  foreach leaf $leaves {
    set xy [net_driver_xy $leaf]
    if {![llength $xy]} continue
    set distance [expr {abs([lindex $xy 0] - $pin_x) + abs([lindex $xy 1] - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "%-48s %-5s on %-24s %6.1f um" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
          [$best getName] [expr {$best_distance / double([$block getDefUnits])}]]
}

# Trunk and branches of the fast trees on the upper layers, leaves below
set_net_routing -layers $cts_trunk_layers [lmap net [lsort -unique $trunk_nets] { $net getName }]

# ----------------------------------------------------------------------------
# Constraints behind the tree, then repair
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $design_root/constraints/tfe_flow.sdc
estimate_parasitics -placement
write_slack_report "4_cts before repair" $report

repair_design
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
