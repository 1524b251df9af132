source flow/settings.tcl
set_thread_count $::env(VIEW_THREADS)

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)

read_db $::env(VIEW_DB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# PARASITICS
# The rules carry this corner's capacitance scale, the one that sign-off
# applies at this corner, so the SPEF needs no scaling by its reader.
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $view_dir/dabke_vcm_$corner.spef
read_spef $view_dir/dabke_vcm_$corner.spef

# TIMING MODEL
# The mean clock arrival is taken with the wires in place. The SPEF is read
# again after the SDC because a load set after it is timed wrongly until then.
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODEL_SDC)
set_propagated_clock [all_clocks]
read_spef $view_dir/dabke_vcm_$corner.spef
write_timing_model -library_name dabke_vcm_$corner -cell_name $design $view_dir/dabke_vcm_$corner.lib

# ABSTRACT AND PINS
# The views that do not depend on the corner come with the slow one.
if {[string match slow_* $corner]} {
  write_abstract_lef $view_dir/dabke_vcm.lef

  # North and south from west to east, east and west from south to north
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
        set layer [[$box getTechLayer] getName]
        if {[$box yMax] == [$die yMax]} {
          lappend pins [list north $x [$bterm getName] $x $y $layer]
        } elseif {[$box yMin] == [$die yMin]} {
          lappend pins [list south $x [$bterm getName] $x $y $layer]
        } elseif {[$box xMax] == [$die xMax]} {
          lappend pins [list east $y [$bterm getName] $x $y $layer]
        } elseif {[$box xMin] == [$die xMin]} {
          lappend pins [list west $y [$bterm getName] $x $y $layer]
        } else {
          error "pin [$bterm getName] lies off the die edge"
        }
      }
    }
  }

  set order [open $view_dir/dabke_vcm_pins.txt w]
  puts $order [format "%-6s %-18s %10s %10s  %s" edge pin x_um y_um layer]
  foreach edge {north east south west} {
    foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
      lassign $pin side key name x y layer
      puts $order [format "%-6s %-18s %10.3f %10.3f  %s" $side $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $layer]
    }
  }
  close $order
}
