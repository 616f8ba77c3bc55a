# ============================================================================
# settings.tcl  Flow settings for tfe, by stage
# ============================================================================

set design_name      tfe
set design_root      [file normalize [file join [file dirname [info script]] ..]]
set build_dir        [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$design_root/build/flow"}]
set context_depth    [expr {[info exists ::env(CONTEXT_DEPTH)] ? $::env(CONTEXT_DEPTH) : 2}]

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------

set platform_dir     $::env(FLOW_HOME)/platforms/asap7
set lib_dir          $platform_dir/lib/NLDM
set lef_dir          $platform_dir/lef
set tech_lef         $lef_dir/asap7_tech_1x_201209.lef
set site             asap7sc7p5t
set row_height       0.270
set site_width       0.054

# Cell libraries. Flops are LVT alone, logic takes whichever Vt suits
set cell_vts         {L SL R}
set cell_lef         [lmap vt $cell_vts { format "%s/asap7sc7p5t_28_%s_1x_220121a.lef" $lef_dir $vt }]

proc corner_libs {corner} {
  set libs {}
  foreach vt {LVT SLVT RVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      set date [dict get {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} $group]
      set file [glob -nocomplain $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
      lappend libs [lindex [lsort $file] 0]
    }
  }
  return $libs
}

# Macros, all typical only
set macro_cells      {fakeram7_256x32 fakeram_256x128 fakeregfile_128x64}
set macro_lef        [lmap cell $macro_cells { format "%s/%s.lef" $lef_dir $cell }]
set macro_lib        [lmap cell $macro_cells { format "%s/%s.lib" $lib_dir $cell }]

set slow_libs        [concat [corner_libs SS] $macro_lib]
set fast_libs        [concat [corner_libs FF] $macro_lib]
set rc_script        $platform_dir/setRC.tcl
set rcx_rules        $platform_dir/rcx_patterns.rules

# Commands of the layout tool that OpenROAD does not have
set layout_hooks     [expr {[info exists ::env(PLACE_ROUTE_HOOKS)] ? $::env(PLACE_ROUTE_HOOKS) : "$design_root/tools/layout_hooks.tcl"}]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Sources as design.json lists them
set design_json [open $design_root/design.json]
set rtl_files [lmap {match name} [regexp -all -inline {"(rtl/[^"]+\.sv)"} [read $design_json]] { file join $design_root $name }]
close $design_json

set synth_sdc        $design_root/constraints/tfe_func.sdc
set synth_netlist    $build_dir/1_synth.v

# DFFHQx4 and the falling-edge, set-reset and latch cells have no scan twin.
# Scan cells come in by swap after the floorplan, and clock gates only by
# instance. The small drives are left out as the platform does.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG*
  DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL*
  DFFHQN*_ASAP7_75t_SL DFFHQN*_ASAP7_75t_R
}

# Register clock gates: inferred by synthesis from the enables that the RTL
# writes, SLVT, at a leaf buffer's drive, each for at most one leaf cluster of
# flops (the clock tree's cluster size below). Banks narrower than the
# minimum keep their hold cells. The clock controllers, every synchronizer
# and the reset synchronizers keep ungated flops. The macros' clock pins are
# not registers: their gates stand in the SRAM wrappers.
set clock_gating        1
set clock_gate_cell     ICGx4_ASAP7_75t_SL
set clock_gate_test_pin SE
set clock_gate_clock_pin CLK
set clock_gate_enable_pin ENA
set clock_gate_family   ICG*
set clock_gate_min_bits [expr {[info exists ::env(CLOCK_GATE_MIN_BITS)] ? $::env(CLOCK_GATE_MIN_BITS) : 4}]
set clock_gate_max_bits [expr {[info exists ::env(CLOCK_GATE_MAX_BITS)] ? $::env(CLOCK_GATE_MAX_BITS) : 24}]
set clock_gate_except   {u_core_clock.* u_fabric_clock.* u_core_reset.* u_fabric_reset.* u_ring_reset.* *_sync.*}

# Register gates that the RTL instantiates for the flop queues, the W and AW
# queues, the done bits and the ring node's packet and configuration banks,
# by instance. Synthesis lists them with its own gates.
# QUEUE_GATE_COUNT gives another layout's count (the ECO of release 1.5).
set queue_gate_pattern  {*.u_load_gate.u_icg *.u_head_gate.u_icg *.u_tail_gate.u_icg *.u_out_gate.u_icg}
set queue_gate_count    [expr {[info exists ::env(QUEUE_GATE_COUNT)] ? $::env(QUEUE_GATE_COUNT) : 325}]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set core_utilization 0.53
set core_aspect      1.6
set core_margin      1.08

# Die derived at release 1.4's RTL freeze from its scan netlist at the
# starting utilization and aspect above (9,037.3 um2 of cells, 1,297.3 of
# scan growth, 255.6 of taps and 13,763.9 of macros give a core of
# 271.782 x 169.020 um, 626 rows). Release 1.0 to 1.3 used 280.584 x 175.770.
set frozen_die       {273.942 171.180}

# West column for clocks, resets, scan and the ring entry, wide enough that
# its rows keep their taps
set west_column      14.04

# Link strip under the pipe buffers
set link_strip       12.15

# Band between the two-clock macros and the north edge for the AXI logic
set fabric_band      10.80

# Macro halo, kept clear of cells and rows
set macro_halo       2.16

# Channel between the facing offset-table and two-clock macro pairs
set north_channel    15.12

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_ns     M5
set pin_layer_we     M4
set pin_pitch_south  0.192
set pin_pitch_north  0.192
set pin_pitch_west   0.192
set pin_depth        0.288

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set min_layer        M2
set max_layer        M7
set min_clock_layer  M4

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------

set tap_cell         TAPCELL_ASAP7_75t_L
set tap_distance     25

#                     layer  width  spacing  pitch   offset
set core_straps {
                      M5     0.120  0.072    5.400   0.300
                      M6     0.288  0.096    5.400   0.513
                      M7     0.544  2.156    5.400   1.000
                      M8     1.600  3.400   10.000   2.000
                      M9     1.600  3.400   10.000   2.000
}

# The macro grids stop short of the row halo, so that the core straps still
# reach the rails beside each macro
set macro_grid_halo  0.54
set macro_straps {
                      M5     0.120  0.072    2.700   0.600
                      M6     0.288  0.096    5.400   0.513
}

# Via cut pitches where pdngen's default arrays break the spacing rules
set cut_pitch_m6_m7  0.078
set cut_pitch_m8_m9  0.114

# Bumps that feed the grid from the chip, per rail
set bump_size        16.0
set bump_pitch       50.0
set bump_feed_step   4.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density    0.60
set place_pad        1
set setup_margin     0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains      {core 28 fabric 3 ring 1}
set scan_chain_limit 600
set scan_enable      scan_en
set scan_swap        {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Flops of the clock controllers make the test clocks and stay off the chains
set scan_exempt      {u_core_clock* u_fabric_clock* u_ring_clock*}

# Endpoints left untimed by mode. Shift holds core_clk and fab_clk still, so
# the controllers' own flops, which run on them, are timed in func and
# capture alone.
set untimed_endpoints {
  func    {}
  capture {}
  shift   {u_core_clock.* u_fabric_clock.*}
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# SLVT tree cells, limits in ps
set cts_root_buffer  BUFx24_ASAP7_75t_SL
set cts_buffers      {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set cts_max_skew     40
set cts_max_slew     50
set cts_cluster_size 24
set cts_cluster_span 30
set cts_trunk_layers M6-M7

# Each macro clock pin has a gate of its own in its SRAM wrapper. The gates
# are taken off the tree before it is built and hung beside their pins after,
# each in place of the pin's last buffer at the drive below, whose delay into
# a macro pin is about a leaf buffer's (30 ps at SS).
set macro_clock_pins {clk rclk wclk}
set macro_gate_cell  ICGx8DC_ASAP7_75t_SL

# Macro clock gates by instance: 16 on the core tree, 4 on the fabric tree
set macro_gates_core {
  pipe[0].u_buffer.u_sram.u_clock_gate.u_icg
  pipe[1].u_buffer.u_sram.u_clock_gate.u_icg
  pipe[2].u_buffer.u_sram.u_clock_gate.u_icg
  pipe[3].u_buffer.u_sram.u_clock_gate.u_icg
  pipe[4].u_buffer.u_sram.u_clock_gate.u_icg
  pipe[5].u_buffer.u_sram.u_clock_gate.u_icg
  pipe[6].u_buffer.u_sram.u_clock_gate.u_icg
  pipe[7].u_buffer.u_sram.u_clock_gate.u_icg
  u_offset_table.g_bank[0].u_sram.u_clock_gate.u_icg
  u_offset_table.g_bank[1].u_sram.u_clock_gate.u_icg
  u_offset_table.g_bank[2].u_sram.u_clock_gate.u_icg
  u_offset_table.g_bank[3].u_sram.u_clock_gate.u_icg
  u_read_fifo.u_sram_low.u_read_gate.u_icg
  u_read_fifo.u_sram_high.u_read_gate.u_icg
  u_canvas_buffer.u_sram_low.u_write_gate.u_icg
  u_canvas_buffer.u_sram_high.u_write_gate.u_icg
}
set macro_gates_fabric {
  u_read_fifo.u_sram_low.u_write_gate.u_icg
  u_read_fifo.u_sram_high.u_write_gate.u_icg
  u_canvas_buffer.u_sram_low.u_read_gate.u_icg
  u_canvas_buffer.u_sram_high.u_read_gate.u_icg
}

# Latest sink of the fast trees as timed in capture at SS from a global
# route, before repair, that the step after the tree aims at by resizing
# tree buffers, the most moves, and the tree levels above a sink that a
# move may resize (the aim after repair at global route is 345 ps).
set cts_latest_aim   318
set cts_tune_moves   300
set cts_tune_levels  6

# Repair after the tree, at both corners
set cts_setup_margin 10
set cts_hold_margin  5

# Sign-off extracts the hold cells' slew a few percent above the estimate
set repair_slew_margin 10
set hold_cells       {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_adjustment   0.25
set route_setup_margin 5
set route_hold_margin  8
set route_time_limit   4500
set filler_cells       {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

# 95% of the kit's 320 ps slew limit at SS
set eco_slew_threshold 304

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------

set insertion_limit  350
set skew_limit       80
