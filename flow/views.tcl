source flow/settings.tcl
set_thread_count $threads

set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
switch -glob $corner {
  slow_* {set libs $slow_libs}
  typ_*  {set libs $typ_libs}
  fast_* {set libs $fast_libs}
  default {error "no libraries for corner $corner"}
}

read_db $layout_dir/5_2_droute.odb
foreach lib $libs {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $views_dir/dabke_vcm_model.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The kit's rules hold one model, so the corners differ in their cells alone.
extract_parasitics -ext_model_file $rcx_rules
write_spef $views_dir/dabke_vcm_$corner.spef
read_spef $views_dir/dabke_vcm_$corner.spef

# TIMING MODEL
write_timing_model -library_name dabke_vcm_$corner -cell_name $design $views_dir/dabke_vcm_$corner.lib

# LAYOUT, NETLIST AND PINS
# The views that do not depend on the corner come with the slow one.
if {[string match slow_* $corner]} {
  write_abstract_lef $views_dir/dabke_vcm.lef
  write_verilog -remove_cells $fill_cells $views_dir/dabke_vcm.v
  file copy -force $layout_dir/6_final.sdc $views_dir/dabke_vcm.sdc

  # Pins of each edge in order: north and south from west to east, east and
  # west from south to north.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box yMax] == [$die yMax]} {
          lappend pins [list north $x [$bterm getName] $x $y [[$box getTechLayer] getName]]
        } elseif {[$box yMin] == [$die yMin]} {
          lappend pins [list south $x [$bterm getName] $x $y [[$box getTechLayer] getName]]
        } elseif {[$box xMax] == [$die xMax]} {
          lappend pins [list east $y [$bterm getName] $x $y [[$box getTechLayer] getName]]
        } elseif {[$box xMin] == [$die xMin]} {
          lappend pins [list west $y [$bterm getName] $x $y [[$box getTechLayer] getName]]
        } else {
          error "pin [$bterm getName] lies off the die edge"
        }
      }
    }
  }
  set order [open $views_dir/dabke_vcm_pins.txt w]
  puts $order [format "%-6s %-18s %10s %10s  %s" edge pin x_um y_um layer]
  foreach edge {north east south west} {
    foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
      lassign $pin side key name x y layer
      puts $order [format "%-6s %-18s %10.3f %10.3f  %s" $side $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $layer]
    }
  }
  close $order
}
