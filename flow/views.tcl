# ============================================================================
# views.tcl  Hand-off views of the final database
# ============================================================================

# VIEW_KIND=abstract writes the LEF, SPEF, netlist and pin order. Liberty is
# written one corner a session (VIEW_KIND=liberty VIEW_CORNER=SS), because
# with several corners loaded a fast view takes the slow clock-to-output.
# VIEW_KIND=constraints VIEW_MODE=func writes one mode's flat SDC.

source [file join [file dirname [info script]] settings.tcl]

set view_kind  $::env(VIEW_KIND)
set views_dir  $build_dir/views
set final_db   $build_dir/6_final.odb
set spef_file  $views_dir/$design_name.spef
file mkdir $views_dir

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

set view_corner [expr {$view_kind eq "liberty" ? $::env(VIEW_CORNER) : "SS"}]
foreach lib [concat [corner_libs $view_corner] $macro_lib] {
  read_liberty $lib
}
read_db $final_db

# ----------------------------------------------------------------------------
# Abstract, parasitics, netlist and pin order
# ----------------------------------------------------------------------------

if {$view_kind eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef

  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef_file

  # Fill, decap and tap cells carry no logic
  set physical {}
  foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
      if {[$cell getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        lappend physical [$cell getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views_dir/$design_name.v

  # Pins by side, each side in order along its edge
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set rows {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set layer [[$box getTechLayer] getName]
        if {$y >= [$die yMax] - 1000} {
          set side north
          set along $x
        } elseif {$y <= [$die yMin] + 1000} {
          set side south
          set along $x
        } elseif {$x <= [$die xMin] + 1000} {
          set side west
          set along [expr {[$die yMax] - $y}]
        } else {
          set side east
          set along $y
        }
        lappend rows [list $side $along [$term getName] $layer $x $y]
      }
    }
  }
  set units [[$block getTech] getDbUnitsPerMicron]
  set fp [open $views_dir/$design_name.pins.txt w]
  puts $fp "# Pin order of $design_name, written by flow/views.tcl from the final database"
  puts $fp "# West runs north to south, north and south run west to east"
  puts $fp [format "%-6s %-24s %-6s %10s %10s" side pin layer x_um y_um]
  foreach side {west north south east} {
    set pins [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $side]]
    foreach row $pins {
      lassign $row side along name layer x y
      puts $fp [format "%-6s %-24s %-6s %10.3f %10.3f" $side $name $layer \
                  [expr {double($x) / $units}] [expr {double($y) / $units}]]
    }
  }
  close $fp
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# The top level gives its own port drivers. A driving cell here would be
# counted into every arc of the timing model, the clock port's too, and
# would hide hold at the top, so the constraints are read without one.
proc without_driver {body} {
  rename ::set_driving_cell ::views_set_driving_cell
  proc ::set_driving_cell {args} {}
  uplevel 1 $body
  rename ::set_driving_cell {}
  rename ::views_set_driving_cell ::set_driving_cell
}

if {$view_kind eq "liberty"} {
  read_spef $spef_file
  set ::clock_tree_built 1
  without_driver {
    read_sdc $design_root/constraints/tfe_func.sdc
  }
  write_timing_model -library_name ${design_name}_$view_corner -cell_name $design_name \
    $views_dir/${design_name}_$view_corner.lib
}

if {$view_kind eq "constraints"} {
  set view_mode $::env(VIEW_MODE)
  read_spef $spef_file
  set ::clock_tree_built 1
  read_sdc $design_root/constraints/tfe_$view_mode.sdc
  write_sdc -no_timestamp $views_dir/${design_name}_$view_mode.sdc
}
