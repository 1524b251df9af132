source flow/settings.tcl
set_thread_count $threads

read_db $layout_dir/1_3_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# PORTS BY INTERFACE
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
proc take {pattern} {
  global ports
  set taken [lsearch -all -inline -regexp $ports $pattern]
  set ports [lsearch -all -inline -not -regexp $ports $pattern]
  return $taken
}
foreach k {0 1 2 3} {
  set source($k) [take "^src${k}_"]
}
set frame_output [take {^tx_}]
set clcw [take {^clcw_}]
set register_port [take {^reg_}]
set clocks_resets [concat [take {^rst_}] [take {^clk_}]]
set test [take {^(scan_|test_mode)}]
if {[llength $ports] > 0} {
  error "ports without an edge: $ports"
}

# ROW GAPS
# A gap is any space between two macros of a row wider than their halos.
proc row_gaps {side} {
  global block core macro_halo dbu
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {($side eq "north" && [$box yMax] == [$core yMax]) || ($side eq "south" && [$box yMin] == [$core yMin])} {
      lappend boxes [list [$box xMin] [$box xMax]]
    }
  }
  set gaps {}
  set previous {}
  foreach box [lsort -integer -index 0 $boxes] {
    if {$previous ne {} && [lindex $box 0] - [lindex $previous 1] > 2 * $macro_halo * $dbu} {
      lappend gaps [list [lindex $previous 1] [lindex $box 0]]
    }
    set previous $box
  }
  return $gaps
}
set north_gaps [row_gaps north]
set south_gaps [row_gaps south]
if {[llength $north_gaps] != 2 || [llength $south_gaps] != 2} {
  error "expected two gaps in each macro row, found north $north_gaps, south $south_gaps"
}

# BAND BETWEEN THE ROWS
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} {
      set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } else {
      set band_top [expr {min($band_top, [$box yMin])}]
    }
  }
}

# PLACE
# Pins of one edge are laid in order from a centre, on the track grid, with
# the layers taken in turn.
proc place_edge_pins {edge center pitch layers groups} {
  global die pin_group_space track_pitch_x track_pitch_y
  set track [expr {$edge in {top bottom} ? $track_pitch_x : $track_pitch_y}]
  set count 0
  foreach group $groups {
    incr count [llength $group]
  }
  set span [expr {($count - 1) * $pitch + ([llength $groups] - 1) * $pin_group_space}]
  set position [expr {round(($center - $span / 2.0) / $track) * $track}]
  set index 0
  foreach group $groups {
    foreach port $group {
      set layer [lindex $layers [expr {$index % [llength $layers]}]]
      switch $edge {
        top    {set location [list $position [um [$die yMax]]]}
        bottom {set location [list $position [um [$die yMin]]]}
        left   {set location [list [um [$die xMin]] $position]}
        right  {set location [list [um [$die xMax]] $position]}
      }
      place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
      set position [expr {$position + $pitch}]
      incr index
    }
    set position [expr {round(($position + $pin_group_space - $pitch) / $track) * $track}]
  }
}

proc middle {range} {
  return [um [expr {([lindex $range 0] + [lindex $range 1]) / 2.0}]]
}

set band_middle [middle [list $band_bottom $band_top]]
place_edge_pins top [middle [lindex $north_gaps 0]] $pin_pitch_vertical $pin_layers_vertical [list $source(0) $source(1)]
place_edge_pins top [middle [lindex $north_gaps 1]] $pin_pitch_vertical $pin_layers_vertical [list $source(2) $source(3)]
place_edge_pins bottom [middle [lindex $south_gaps 0]] $pin_pitch_vertical $pin_layers_vertical [list $frame_output]
place_edge_pins right $band_middle $pin_pitch_horizontal $pin_layers_horizontal [list $clcw]
place_edge_pins left $band_middle $pin_pitch_horizontal $pin_layers_horizontal [list $register_port $clocks_resets $test]

write_db $layout_dir/1_4_pins.odb
write_def $layout_dir/1_4_pins.def
