# ============================================================================
# floorplan.tcl  Outline, macros, pins, taps, power grid and scan swap
# ============================================================================

set stage_input [file join [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}] 1_synth.v]
source [file join [file dirname [info script]] read_design.tcl]
set flow_dir [file dirname [info script]]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ----------------------------------------------------------------------------
# Outline from the synthesized area
# ----------------------------------------------------------------------------

# Standard cells as synthesized, the exact growth of the scan swap, and the
# macros, for the starting utilization in the frozen outline.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [$master getName] -> flop vt] && [dict exists $scan_swap $flop]} {
    set twin [[ord::get_db] findMaster [dict get $scan_swap $flop]_ASAP7_75t_$vt]
    set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}

set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]

# The outline is the one derived at RTL freeze (settings). The core is the
# die less the margin, in whole rows and sites.
lassign $frozen_die die_width die_height
set rows [expr {int(round(($die_height - 2 * $core_margin) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {round(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
set core_area [expr {$core_width * $core_height}]
set tap_total [expr {$rows * (ceil($core_width / $tap_distance) + 3) * $tap_area}]
if {abs($core_width + 2 * $core_margin - $die_width) > 0.001 || abs($core_height + 2 * $core_margin - $die_height) > 0.001} {
  error "the frozen outline $frozen_die is not whole rows and sites inside the margin"
}

# The outline that this netlist would take at the specification's starting
# utilization, for the report alone
set a $core_aspect
set m $core_margin
set derived_core [expr {($cell_area + $scan_growth + $tap_total + $macro_area) / $core_utilization}]
set derived_height [expr {(($a + 1) * $m + sqrt(($a + 1) ** 2 * $m ** 2 - 4 * $a * $m ** 2 + $a * $derived_core)) / $a}]
set derived_die [expr {$a * $derived_height * $derived_height}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set fp [open $build_dir/2_floorplan.sizes.txt w]
foreach {label value} [list \
    "synthesized cells (um2)"   $cell_area \
    "scan swap growth (um2)"    $scan_growth \
    "tap estimate (um2)"        $tap_total \
    "macros (um2)"              $macro_area \
    "core (um2)"                [expr {$core_width * $core_height}] \
    "core width (um)"           $core_width \
    "core height (um)"          $core_height \
    "die width (um)"            $die_width \
    "die height (um)"           $die_height \
    "die aspect"                [expr {$die_width / $die_height}] \
    "starting utilization (%)"  [expr {100.0 * ($cell_area + $scan_growth + $tap_total + $macro_area) / $core_area}] \
    "die at 53% (um2)"          $derived_die] {
  puts $fp [format "%-28s %12.3f" $label $value]
}
close $fp

# ----------------------------------------------------------------------------
# Macros, pins, scan swap, taps and grid
# ----------------------------------------------------------------------------

source $flow_dir/macros.tcl
source $flow_dir/pins.tcl
source $flow_dir/scan_swap.tcl
source $flow_dir/taps.tcl
source $flow_dir/power.tcl

# ----------------------------------------------------------------------------
# Utilization as placed
# ----------------------------------------------------------------------------

set placed_cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set placed_cells [expr {$placed_cells + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set core_box [$block getCoreArea]
set core_total [expr {[$core_box dx] * [$core_box dy] / double($dbu * $dbu)}]
set fp [open $build_dir/2_floorplan.sizes.txt a]
puts $fp [format "%-28s %12.3f" "cells with scan and taps"  $placed_cells]
puts $fp [format "%-28s %12.3f" "utilization (%)" [expr {100.0 * ($placed_cells + $macro_area) / $core_total}]]
close $fp
puts [read [open $build_dir/2_floorplan.sizes.txt]]

write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
