# ============================================================================
# pins.tcl  Pin placement by interface and edge
# ============================================================================

# Sourced by floorplan.tcl after the macros. Pipe links go south in pipe
# order, AXI north over the two-clock macros, and clocks, resets, scan and
# ring west.

set die_box [$block getDieArea]
set die_x1 [expr {[$die_box xMax] / double($dbu)}]
set die_y1 [expr {[$die_box yMax] / double($dbu)}]

proc bits {port first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "$port\[$bit\]"
  }
  return $names
}

# Pitch and offset of the layer's tracks across the edge, in um
proc tracks {layer_name edge} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set positions [expr {$edge eq "west" ? [$grid getGridY] : [$grid getGridX]}]
  set dbu [expr {double([$block getDefUnits])}]
  list [expr {([lindex $positions 1] - [lindex $positions 0]) / $dbu}] [expr {[lindex $positions 0] / $dbu}]
}

# Places names in order from a centre, along the edge, at a whole number of
# tracks apart
proc place_row {names edge centre pitch layer_name} {
  lassign [tracks $layer_name $edge] track offset
  set pitch [expr {max(1, round($pitch / $track)) * $track}]
  set width [expr {[[[ord::get_db_tech] findLayer $layer_name] getWidth] / double([[ord::get_db_block] getDefUnits])}]
  set position [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
  set position [expr {$offset + round(($position - $offset) / $track) * $track}]
  foreach name $names {
    switch $edge {
      south { place_pin -pin_name $name -layer $layer_name -location [list $position 0] -pin_size [list $width $::pin_depth] -force_to_die_boundary }
      north { place_pin -pin_name $name -layer $layer_name -location [list $position $::die_y1] -pin_size [list $width $::pin_depth] -force_to_die_boundary }
      west  { place_pin -pin_name $name -layer $layer_name -location [list 0 $position] -pin_size [list $::pin_depth $width] -force_to_die_boundary }
    }
    set position [expr {$position + $pitch}]
  }
}

# ----------------------------------------------------------------------------
# South: pipe links, each pipe within its own eighth of the edge
# ----------------------------------------------------------------------------

set segment [expr {$die_x1 / 8.0}]
for {set pipe 0} {$pipe < 8} {incr pipe} {
  set names {}
  foreach port {pipe_tok_valid pipe_tok_ready pipe_tok_cdf_reset} { lappend names "$port\[$pipe\]" }
  foreach port {pipe_tok_anchor pipe_tok_row pipe_tok_col} { lappend names {*}[bits $port [expr {8 * $pipe}] 8] }
  foreach port {pipe_pay_valid pipe_pay_ready pipe_pay_last} { lappend names "$port\[$pipe\]" }
  lappend names {*}[bits pipe_pay_bytes [expr {3 * $pipe}] 3]
  lappend names {*}[bits pipe_pay_data [expr {64 * $pipe}] 64]
  foreach port {pipe_pix_valid pipe_pix_ready pipe_pix_last} { lappend names "$port\[$pipe\]" }
  lappend names {*}[bits pipe_pix_data [expr {64 * $pipe}] 64]

  set pitch [expr {min($pin_pitch_south, 0.9 * $segment / [llength $names])}]
  place_row $names south [expr {($pipe + 0.5) * $segment}] $pitch $pin_layer_ns
}

# ----------------------------------------------------------------------------
# North: AXI read over the read-return macros, write over the canvas macros
# ----------------------------------------------------------------------------

set read_names [list axi_arvalid axi_arready {*}[bits axi_arlen 0 8] {*}[bits axi_araddr 0 40] \
                     axi_rvalid axi_rready {*}[bits axi_rresp 0 2] axi_rlast {*}[bits axi_rdata 0 128]]
set write_names [list axi_awvalid axi_awready {*}[bits axi_awlen 0 8] {*}[bits axi_awaddr 0 40] \
                      axi_wvalid axi_wready axi_wlast {*}[bits axi_wdata 0 128] \
                      axi_bvalid axi_bready {*}[bits axi_bresp 0 2]]

set read_centre [expr {$fifo_x0 + $pair_span / 2.0}]
set write_centre [expr {$fifo_x0 + $pair_span + 2 * $macro_halo + $pair_span / 2.0}]
place_row $read_names north $read_centre $pin_pitch_north $pin_layer_ns
place_row $write_names north $write_centre $pin_pitch_north $pin_layer_ns

# ----------------------------------------------------------------------------
# West: ring at the top, clocks and resets at mid-height, scan below
# ----------------------------------------------------------------------------

set ring_names [list ring_in_valid ring_in_write ring_in_resp {*}[bits ring_in_addr 0 16] {*}[bits ring_in_data 0 32] \
                     ring_in_ready ring_out_valid ring_out_write ring_out_resp {*}[bits ring_out_addr 0 16] \
                     {*}[bits ring_out_data 0 32] ring_out_ready ring_irq]
set control_names {core_rst_n scan_en scan_mode core_clk scan_clk fab_clk ring_clk fab_rst_n ring_rst_n}
set scan_names [concat [bits scan_in 0 32] [bits scan_out 0 32]]

set middle [expr {$die_y1 / 2.0}]
place_row $control_names west $middle 1.0 $pin_layer_we
place_row $ring_names west [expr {$die_y1 * 0.8}] $pin_pitch_west $pin_layer_we
place_row $scan_names west [expr {$die_y1 * 0.3}] $pin_pitch_west $pin_layer_we
