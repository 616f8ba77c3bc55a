# ============================================================================
# entry_hold.tcl  Hold between neighbouring entries of the flop queues
# ============================================================================

# Run by the layout tool on a stage database with ENTRY_STAGE, at the fast
# corner in func mode. A shifting queue's entry takes its upstream neighbour
# through one select, so these paths are the shortest of the gated banks.
# For each queue, every entry bit that can take a neighbour is an endpoint:
# its worst hold path from the queue's own flops, the slack, and the delay
# cells on it. Writes BUILD_DIR/STAGE.entry_hold.txt and fails on a queue
# with no such endpoint or an endpoint without a timed path from the queue.
# Slack is reported, not judged: sign-off judges it. ENTRY_CASE names a Tcl
# file sourced after the database is read, for the check's bad input.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source $layout_hooks
set stage $::env(ENTRY_STAGE)

foreach lib [concat [corner_libs FF] $macro_lib] {
  read_liberty $lib
}
read_db $build_dir/$stage.odb
if {[info exists ::env(ENTRY_CASE)]} {
  source $::env(ENTRY_CASE)
}
set ::clock_tree_built 1
read_sdc $design_root/constraints/tfe_func.sdc
source $rc_script
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  hook_extract $rcx_rules
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Queues: their flops, and the entries that take a neighbour
# ----------------------------------------------------------------------------

# A packed queue's bits are numbered across its entries (bit / width gives
# the entry), an unpacked one's by entry first.
#             queue          flops                                 register       width  shifting
set queues {
              dispatch       {u_dispatch.g_pipe*.queue_*}          queue_data     64     {0 1 2}
              dispatch       {u_dispatch.g_pipe*.queue_*}          queue_tag      4      {0 1 2}
              reassembly     {u_reassembly.g_pipe*.beat_entry*}    beat_entry     65     {0 1}
              w_queue        {u_axi_write.data_entry*}             data_entry     128    {0 1}
              aw_skid        {u_axi_write.address_entry*}          address_entry  39     {0}
              ring_packet    {u_ring_node.head_q* u_ring_node.tail_q* u_ring_node.out_q*} head_q         50     {0}
              ring_packet    {u_ring_node.head_q* u_ring_node.tail_q* u_ring_node.out_q*} out_q          50     {0}
}

proc is_endpoint {name register width shifting} {
  if {![regexp "\\.${register}\\\[(\\d+)\\\]" $name -> index]} { return 0 }
  expr {($index / $width) in $shifting}
}

set fp [open $build_dir/$stage.entry_hold.txt w]
puts $fp "# Hold at FF, func, between neighbouring queue entries ($stage)"
puts $fp [format "%-12s %-14s %9s %10s %10s %12s %12s" queue register endpoints worst_ps mean_ps delay_cells paths_delayed]
set failed 0

foreach {queue patterns register width shifting} $queues {
  set starts {}
  set ends {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [string map {\\ {}} [$inst getName]]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set matched 1 }
    }
    if {!$matched} continue
    lappend starts [get_pins -quiet "[$inst getName]/CLK"]
    if {[is_endpoint $name $register $width $shifting]} {
      lappend ends [get_pins -quiet "[$inst getName]/D"]
    }
  }
  set starts [concat {*}$starts]
  set ends [concat {*}$ends]
  if {![llength $ends]} {
    puts "entry hold: $queue $register has no endpoint"
    set failed 1
    continue
  }

  set paths [find_timing_paths -path_delay min -from $starts -to $ends \
               -group_path_count [llength $ends] -endpoint_path_count 1]
  if {[llength $paths] != [llength $ends]} {
    puts "entry hold: $queue $register has [llength $ends] endpoints and [llength $paths] timed paths between its entries"
    set failed 1
    continue
  }
  set worst 1e9
  set total 0.0
  set cells 0
  set delayed 0
  foreach path $paths {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    set on_path 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match HB* $cell] && [get_property $pin direction] eq "output"} { incr on_path }
    }
    incr cells $on_path
    if {$on_path} { incr delayed }
  }
  puts $fp [format "%-12s %-14s %9d %10.1f %10.1f %12d %12d" $queue $register [llength $paths] $worst \
              [expr {$total / [llength $paths]}] $cells $delayed]
}
close $fp
puts [read [open $build_dir/$stage.entry_hold.txt]]
if {$failed} { exit 1 }
