# ============================================================================
# check_pin_order.tcl  Pin order on each side against the released views
# ============================================================================

# Only the order of the names is compared, because coordinates move with
# the outline from release to release.

set reference [file join [file dirname [info script]] .. views tfe.pins.txt]
if {[info exists ::env(PIN_ORDER_REFERENCE)] && $::env(PIN_ORDER_REFERENCE) ne ""} {
  set reference $::env(PIN_ORDER_REFERENCE)
}

proc give_up {text} {
  puts "pin order: $text"
  puts "pin order: FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  give_up "no readable database in CHECK_DB"
}
if {[catch {read_db $::env(CHECK_DB)} message]} { give_up "database not read: $message" }
set block [ord::get_db_block]
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

# ----------------------------------------------------------------------------
# Released order
# ----------------------------------------------------------------------------

set sides {west north south east}
foreach side $sides { set released($side) {} }

if {[catch {open $reference r} file]} { give_up "reference not read: $file" }
set number 0
while {[gets $file line] >= 0} {
  incr number
  if {[string trim $line] eq "" || [string match "#*" $line]} continue
  if {[regexp {^side\s+pin\s} $line]} continue
  if {[llength $line] != 5 || [lindex $line 0] ni $sides \
        || ![string is double -strict [lindex $line 3]] || ![string is double -strict [lindex $line 4]]} {
    close $file
    give_up "line $number of $reference not understood: $line"
  }
  lappend released([lindex $line 0]) [lindex $line 1]
}
close $file

# ----------------------------------------------------------------------------
# Pins of the design, by side
# ----------------------------------------------------------------------------

# Same edge band as the views, 1 um in from the die edge
set die [$block getDieArea]
set band [$block getDefUnits]
foreach side [concat $sides inside] { set placed($side) {} }

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend placed(inside) [list $name 0]
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y >= [$die yMax] - $band} {
    lappend placed(north) [list $name $x]
  } elseif {$y <= [$die yMin] + $band} {
    lappend placed(south) [list $name $x]
  } elseif {$x <= [$die xMin] + $band} {
    lappend placed(west) [list $name [expr {-$y}]]
  } elseif {$x >= [$die xMax] - $band} {
    lappend placed(east) [list $name $y]
  } else {
    lappend placed(inside) [list $name 0]
  }
}

# ----------------------------------------------------------------------------
# Comparison, side by side
# ----------------------------------------------------------------------------

set faults 0
foreach side $sides {
  set found [lmap pin [lsort -integer -index 1 $placed($side)] { lindex $pin 0 }]
  set wanted $released($side)
  if {$side ne "east" && (![llength $found] || ![llength $wanted])} {
    puts "pin order: $side side empty, [llength $found] pins in the design, [llength $wanted] released"
    incr faults
    continue
  }
  set count [expr {max([llength $found], [llength $wanted])}]
  for {set index 0} {$index < $count} {incr index} {
    set have [lindex $found $index]
    set need [lindex $wanted $index]
    if {$have ne $need} {
      if {$have eq ""} { set have none }
      if {$need eq ""} { set need none }
      puts "pin order: $side position [expr {$index + 1}] holds $have, released $need"
      incr faults
      break
    }
  }
  if {$side ne "east"} {
    puts [format "%-5s %4d pins compared" $side [llength $wanted]]
  }
}

foreach name [lmap pin $placed(inside) { lindex $pin 0 }] {
  puts "pin order: $name is on no side"
  incr faults
}

if {$faults} {
  puts "pin order: FAIL, [expr {$faults == 1 ? "1 fault" : "$faults faults"}]"
  exit 1
}
puts "pin order: PASS"
