# ============================================================================
# check_place.tcl  Constraints, macros and supplies of a placed design
# ============================================================================

# CHECK_DB names the database (default the placed one), CHECK_MODE the mode
# and CHECK_SDC another SDC for that mode. Exits 1 on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply pin.

source [file join [file dirname [info script]] settings.tcl]
set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_place.odb"}]
set mode $::env(CHECK_MODE)
set misses 0

proc miss {text} {
  global misses
  puts "MISS $text"
  incr misses
}

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $check_db

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# Each object query of the SDC must find something unless it says -quiet
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::sdc_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::sdc_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      miss "constraint matches nothing: COMMAND $args"
    }
    return $found
  }]
}

set check_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$design_root/constraints/tfe_$mode.sdc"}]
read_sdc $check_sdc

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::sdc_$command ::$command
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

set report $build_dir/check_place.$mode.unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $report
set file [open $report]
set lines [split [string trim [read $file]] "\n"]
close $file
foreach line [lrange $lines 1 end] {
  set endpoint [string trim $line]
  set held 0
  foreach pattern [dict get $untimed_endpoints $mode] {
    if {[string match $pattern $endpoint]} {
      set held 1
    }
  }
  if {!$held} {
    miss "unconstrained endpoint in $mode: $endpoint"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  if {![$inst isFixed]} { miss "macro $name is not fixed" }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} { miss "macro $name is [$inst getOrient], not R0 or MY" }
}
if {[llength $macros] != 16} { miss "[llength $macros] macros, not 16" }

foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      miss "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# Legal standard-cell placement
if {[catch {check_placement -verbose} message]} {
  miss "placement: $message"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      if {$open_supplies < 10} { miss "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
      incr open_supplies
    }
  }
}
if {$open_supplies > 10} { miss "[expr {$open_supplies - 10}] more supply pins are unconnected" }

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$misses} {
  puts "PLACE CHECK FAIL ($mode): $misses misses"
  exit 1
}
puts "PLACE CHECK PASS ($mode)"
