# ============================================================================
# insertion_delay.tcl  Clock insertion delay to every sink, per domain
# ============================================================================

# Run by the layout tool on a stage database with INSERTION_STAGE (4_cts,
# 6_final), INSERTION_MODE (func, capture) and INSERTION_CORNER (SS for the
# latest arrivals, FF for the earliest). One corner is loaded a session, so no
# arrival mixes corners. Writes BUILD_DIR/STAGE.insertion.MODE.CORNER.txt (the
# summary and the macro pins) and .tsv (every sink), and fails when a domain
# exceeds the limits.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source $layout_hooks
set stage  $::env(INSERTION_STAGE)
set mode   $::env(INSERTION_MODE)
set corner [expr {[info exists ::env(INSERTION_CORNER)] ? $::env(INSERTION_CORNER) : "SS"}]
if {[info exists ::env(INSERTION_LIMIT)]} { set insertion_limit $::env(INSERTION_LIMIT) }
if {[info exists ::env(SKEW_LIMIT)]} { set skew_limit $::env(SKEW_LIMIT) }

# Latest arrivals at the slow corner, earliest at the fast one
switch $corner {
  SS      { set arrival_property arrival_max_rise; set bound latest }
  FF      { set arrival_property arrival_min_rise; set bound earliest }
  default { puts "insertion delay: unknown corner $corner"; exit 1 }
}

foreach lib [concat [corner_libs $corner] $macro_lib] {
  read_liberty $lib
}
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $design_root/constraints/tfe_$mode.sdc
source $rc_script
set_wire_rc -clock -layer M5

# Routed stages are extracted, earlier ones estimated
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  hook_extract $rcx_rules
  set parasitics "extracted wires"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ----------------------------------------------------------------------------
# Sinks of each domain
# ----------------------------------------------------------------------------

#                 domain   clock     controller
set domain_table {
                  core     core_clk  u_core_clock
                  fabric   fab_clk   u_fabric_clock
}

proc macro_pin {name} {
  set inst [[ord::get_db_block] findInst [file dirname $name]]
  expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}
}

# Flop and macro clock pins reached from the clock pin, with their rising
# arrival at this corner, derates included
proc domain_sinks {clock} {
  set pins [all_registers -clock $clock -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in $::macro_clock_pins} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set sinks {}
  foreach pin [lsort -unique $pins] {
    if {[lsearch -exact [lmap c [get_property $pin clocks] { get_name $c }] $clock] < 0} continue
    set arrival [get_property $pin $::arrival_property]
    if {$arrival eq "" || ![string is double $arrival]} continue
    set name [get_full_name $pin]
    lappend sinks [list $name $arrival [expr {[macro_pin $name] ? "macro" : "flop"}]]
  }
  return $sinks
}

# ----------------------------------------------------------------------------
# Summary and every sink
# ----------------------------------------------------------------------------

set base [expr {[info exists ::env(INSERTION_REPORT)] ? $::env(INSERTION_REPORT) : "$build_dir/$stage.insertion.$mode.$corner"}]
set fp [open $base.txt w]
set table [open $base.tsv w]
puts $fp "$stage, mode $mode, $corner ($bound arrivals), $parasitics, derates of the constraints (ps)"
puts $fp "Limits: insertion delay $insertion_limit, skew $skew_limit"
puts $fp ""
puts $fp [format "%-8s %-9s %7s %7s %8s %8s %8s %8s %8s %7s" \
            domain clock flops macros earliest mean latest skew select verdict]
puts $table [join {mode corner domain kind pin arrival_ps} \t]

set failures 0
set details {}
foreach {domain clock controller} $domain_table {
  if {![llength [get_clocks -quiet $clock]]} continue
  set sinks [domain_sinks $clock]
  if {![llength $sinks]} {
    puts $fp [format "%-8s %-9s no sinks reached" $domain $clock]
    incr failures
    continue
  }
  set sorted [lsort -real -index 1 $sinks]
  set earliest [lindex $sorted 0 1]
  set latest [lindex $sorted end 1]
  set total 0.0
  set macros 0
  foreach sink $sorted {
    lassign $sink name arrival kind
    set total [expr {$total + $arrival}]
    if {$kind eq "macro"} { incr macros }
    puts $table [join [list $mode $corner $domain $kind $name [format %.1f $arrival]] \t]
  }
  set mean [expr {$total / [llength $sinks]}]
  set skew [expr {$latest - $earliest}]
  set select [get_property [get_pins $controller.u_select/Y] $arrival_property]
  set verdict pass
  if {$latest > $insertion_limit || $skew > $skew_limit} {
    set verdict FAIL
    incr failures
  }
  puts $fp [format "%-8s %-9s %7d %7d %8.1f %8.1f %8.1f %8.1f %8.1f %7s" \
              $domain $clock [expr {[llength $sinks] - $macros}] $macros \
              $earliest $mean $latest $skew $select $verdict]
  lappend details $domain $sorted
}
close $table

foreach {domain sorted} $details {
  puts $fp ""
  puts $fp "$domain: macro clock pins"
  foreach sink $sorted {
    if {[lindex $sink 2] eq "macro"} {
      puts $fp [format "  %-56s %8.1f" {*}[lrange $sink 0 1]]
    }
  }
}
close $fp
puts [exec cat $base.txt]

if {$failures} {
  puts "insertion delay: $failures domain(s) over the limits in $mode at $corner"
  exit 1
}
