# ============================================================================
# entry_hold.tcl  Hold between the entries of the flop queues
# ============================================================================

# Run by the layout tool on a stage database with ENTRY_STAGE, at the fast
# corner in func mode. A shifting queue's entry takes its upstream neighbour
# through one select, so these paths are the shortest of the gated banks.
# For each pair of a launching and a capturing entry that a select joins,
# every capturing bit is an endpoint: its worst hold path from the launching
# entry, the slack, and the delay cells on it. Writes
# BUILD_DIR/STAGE.entry_hold.txt and fails on a pair with no bits or an
# endpoint without a timed path from the launching entry.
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
# Queues: every pair of a launching and a capturing entry that a select joins
# ----------------------------------------------------------------------------

# A packed queue's bits are numbered across its entries (bit / width gives
# the entry). Each row names the launching register and entry, and the
# capturing register and entry, of one select input: the dispatcher's and
# the W queue's entries take their upstream neighbour, the reassembly's beat
# entries take the next entry or, when two beats leave, the entry two above,
# and the ring node's packet moves from tail to head to output.
#             queue        flops                                   launch             capture
set pairs {
              dispatch     {u_dispatch.g_pipe*.queue_*}            {queue_data 64 1}  {queue_data 64 0}
              dispatch     {u_dispatch.g_pipe*.queue_*}            {queue_data 64 2}  {queue_data 64 1}
              dispatch     {u_dispatch.g_pipe*.queue_*}            {queue_data 64 3}  {queue_data 64 2}
              dispatch     {u_dispatch.g_pipe*.queue_*}            {queue_tag 4 1}    {queue_tag 4 0}
              dispatch     {u_dispatch.g_pipe*.queue_*}            {queue_tag 4 2}    {queue_tag 4 1}
              dispatch     {u_dispatch.g_pipe*.queue_*}            {queue_tag 4 3}    {queue_tag 4 2}
              reassembly   {u_reassembly.g_pipe*.beat_entry*}      {beat_entry 65 1}  {beat_entry 65 0}
              reassembly   {u_reassembly.g_pipe*.beat_entry*}      {beat_entry 65 2}  {beat_entry 65 1}
              reassembly   {u_reassembly.g_pipe*.beat_entry*}      {beat_entry 65 2}  {beat_entry 65 0}
              w_queue      {u_axi_write.data_entry*}               {data_entry 128 1} {data_entry 128 0}
              w_queue      {u_axi_write.data_entry*}               {data_entry 128 2} {data_entry 128 1}
              aw_skid      {u_axi_write.address_entry*}            {address_entry 39 1} {address_entry 39 0}
              ring_packet  {u_ring_node.tail_q* u_ring_node.head_q*} {tail_q 50 0}    {head_q 50 0}
              ring_packet  {u_ring_node.head_q* u_ring_node.out_q*}  {head_q 50 0}    {out_q 50 0}
}

proc in_entry {name spec} {
  lassign $spec register width entry
  if {![regexp "\\.${register}\\\[(\\d+)\\\]" $name -> index]} { return 0 }
  expr {$index / $width == $entry}
}

# The bad-input case writes a report of its own, beside the real one
set report $build_dir/$stage.entry_hold.txt
if {[info exists ::env(ENTRY_CASE)]} {
  set report $build_dir/$stage.entry_hold_case.txt
}
set fp [open $report w]
puts $fp "# Hold at FF, func, from each launching to each capturing queue entry ($stage)"
puts $fp [format "%-12s %-18s %-18s %9s %10s %10s %12s %12s" queue launch capture endpoints worst_ps mean_ps delay_cells paths_delayed]
set failed 0

# Sequential instances by name, read once
set sequential {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    lappend sequential [list [string map {\\ {}} [$inst getName]] [$inst getName]]
  }
}

foreach {queue patterns launch capture} $pairs {
  set starts {}
  set ends {}
  foreach item $sequential {
    lassign $item name db_name
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set matched 1 }
    }
    if {!$matched} continue
    if {[in_entry $name $launch]} {
      lappend starts [get_pins -quiet "$db_name/CLK"]
    }
    if {[in_entry $name $capture]} {
      lappend ends [get_pins -quiet "$db_name/D"]
    }
  }
  set starts [concat {*}$starts]
  set ends [concat {*}$ends]
  set label_launch "[lindex $launch 0]\[[lindex $launch 2]\]"
  set label_capture "[lindex $capture 0]\[[lindex $capture 2]\]"
  if {![llength $ends] || ![llength $starts]} {
    puts "entry hold: $queue $label_launch to $label_capture has [llength $starts] launching and [llength $ends] capturing bits"
    set failed 1
    continue
  }

  set paths [find_timing_paths -path_delay min -from $starts -to $ends \
               -group_path_count [llength $ends] -endpoint_path_count 1]
  if {[llength $paths] != [llength $ends]} {
    puts "entry hold: $queue $label_launch to $label_capture has [llength $ends] endpoints and [llength $paths] timed paths"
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
  puts $fp [format "%-12s %-18s %-18s %9d %10.1f %10.1f %12d %12d" $queue $label_launch $label_capture \
              [llength $paths] $worst [expr {$total / [llength $paths]}] $cells $delayed]
}
close $fp
puts [read [open $report]]
if {$failed} { exit 1 }
