# ============================================================================
# picture.tcl  Layout picture of the ECO with its cells marked
# ============================================================================

# Run by OpenROAD's GUI on an offscreen display, since highlights need it.
# The cells that the ECO added, repair cells included, are highlighted over
# the placement; a second picture shows the band that holds them at a
# larger scale.

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lef $macro_lef] {
  read_lef $lef
}
read_def $build_dir/6_final.def
set block [ord::get_db_block]

set hidden {}
foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Reset {Nets/Tie off} Nets/Analog Nets/Scan Nets/Clock} {
  lappend hidden -display_option [list $control false]
}

set list [open $build_dir/eco.final_added.txt]
set marked 0
set x_min ""
while {[gets $list line] >= 0} {
  if {[string match "#*" $line]} continue
  set inst [$block findInst [string map {[ \\[ ] \\]} [lindex $line 0]]]
  if {$inst eq "NULL"} { error "ECO picture: no cell [lindex $line 0]" }
  gui::highlight_inst [$inst getName] 0
  set box [$inst getBBox]
  if {$x_min eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
  }
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
  incr marked
}
close $list
puts "ECO picture: $marked cells marked"

set units [$block getDbUnitsPerMicron]
set margin [expr {5 * $units}]
save_image -width 900 {*}$hidden \
  -area [list [expr {double($x_min - $margin) / $units}] [expr {double($y_min - $margin) / $units}] \
              [expr {double($x_max + $margin) / $units}] [expr {double($y_max + $margin) / $units}]] \
  $build_dir/6_final.eco_band.png
set die [$block getDieArea]
save_image -width 900 {*}$hidden \
  -area [list 0 0 [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]] \
  $build_dir/6_final.eco.png
exit
