# ============================================================================
# macros.tcl  Macro placement along the data flow
# ============================================================================

# Sourced by floorplan.tcl after the rows are made. Positions are in um from
# the core's lower-left corner. A macro's pins lie on its west edge, so MY
# turns them east. Each pair faces a shared channel.

set core_box [$block getCoreArea]
set core_x0 [expr {[$core_box xMin] / double($dbu)}]
set core_y0 [expr {[$core_box yMin] / double($dbu)}]
set core_x1 [expr {[$core_box xMax] / double($dbu)}]
set core_y1 [expr {[$core_box yMax] / double($dbu)}]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Width and height in um of a macro master, from the library
proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc snap {value step} {
  expr {round($value / $step) * $step}
}

proc place_one {name x y orientation} {
  place_macro -macro_name $name -location [list [snap $x $::site_width] [snap $y $::row_height]] -orientation $orientation
  lappend ::placed_macros $name
}

set placed_macros {}

# ----------------------------------------------------------------------------
# Pipe buffers on the link strip, pipe 0 in the west
# ----------------------------------------------------------------------------

set buffers {}
foreach name [macros_of fakeram_256x128] {
  regexp {pipe\W*(\d+)} $name -> pipe
  lappend buffers [list $pipe $name]
}
set buffers [lmap entry [lsort -integer -index 0 $buffers] { lindex $entry 1 }]

lassign [master_size fakeram_256x128] buffer_width buffer_height
set pipe_channel [expr {($core_x1 - $core_x0 - $west_column - 8 * $macro_halo - 8 * $buffer_width) / 4.0}]
set pipe_channel [expr {floor($pipe_channel / $site_width) * $site_width}]
set buffer_y [expr {$core_y0 + $link_strip}]

set x [expr {$core_x0 + $west_column + $macro_halo}]
foreach {even odd} $buffers {
  place_one $even $x $buffer_y MY
  set x [expr {$x + $buffer_width + $pipe_channel}]
  place_one $odd $x $buffer_y R0
  set x [expr {$x + $buffer_width + 2 * $macro_halo}]
}

# ----------------------------------------------------------------------------
# Two-clock macros at the north centre, read return then canvas
# ----------------------------------------------------------------------------

lassign [master_size fakeregfile_128x64] fifo_width fifo_height
set pair_span [expr {2 * $fifo_width + $north_channel}]
set group_span [expr {2 * $pair_span + 2 * $macro_halo}]
set fifo_y [expr {$core_y1 - $fabric_band - $fifo_height}]

set read_fifo {}
set canvas_fifo {}
foreach name [macros_of fakeregfile_128x64] {
  if {[string match *read_fifo* $name]} { lappend read_fifo $name } else { lappend canvas_fifo $name }
}

set x [expr {($core_x0 + $core_x1) / 2.0 - $group_span / 2.0}]
set fifo_x0 $x
foreach {even odd} [concat $read_fifo $canvas_fifo] {
  place_one $even $x $fifo_y MY
  set x [expr {$x + $fifo_width + $north_channel}]
  place_one $odd $x $fifo_y R0
  set x [expr {$x + $fifo_width + 2 * $macro_halo}]
}

# ----------------------------------------------------------------------------
# Offset table west of them, flush with the north edge
# ----------------------------------------------------------------------------

lassign [master_size fakeram7_256x32] table_width table_height
set table_y [expr {$core_y1 - $table_height}]
set x [expr {$fifo_x0 - 2 * $macro_halo - $group_span}]
foreach {even odd} [macros_of fakeram7_256x32] {
  place_one $even $x $table_y MY
  set x [expr {$x + $table_width + $north_channel}]
  place_one $odd $x $table_y R0
  set x [expr {$x + $table_width + 2 * $macro_halo}]
}

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------

set halo [expr {round($macro_halo * $dbu)}]
foreach name $placed_macros {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$core_box xMin], [$box xMin] - $halo)}] [expr {max([$core_box yMin], [$box yMin] - $halo)}] \
    [expr {min([$core_box xMax], [$box xMax] + $halo)}] [expr {min([$core_box yMax], [$box yMax] + $halo)}]
}

set fp [open $build_dir/2_floorplan.sizes.txt a]
puts $fp [format "%-28s %12.3f" "pipe channel (um)" $pipe_channel]
puts $fp [format "%-28s %12.3f" "north channel (um)" $north_channel]
puts $fp [format "%-28s %12.3f" "middle band (um)" [expr {min($table_y, $fifo_y) - ($buffer_y + $buffer_height) - 2 * $macro_halo}]]
close $fp
