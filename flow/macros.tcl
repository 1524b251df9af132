source flow/settings.tcl
set_thread_count $threads

read_db $layout_dir/1_2_scan_swap.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_dbu [expr {round($site_width * $dbu)}]

# FIND MACROS
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^u_vc([0-3])[./]u_ram_(lo|hi)[./]u_mem$} $name -> vc half] && $master eq $sram_2p} {
    dict set macros vc$vc.$half $inst
  } elseif {[regexp {^u_rtx[./]u_store_ram([01])[./]u_mem$} $name -> index] && $master eq $sram_1p} {
    dict set macros store$index $inst
  } else {
    error "macro $name ($master) has no place in the floorplan"
  }
}
if {[dict size $macros] != 10} {
  error "found [dict size $macros] of the ten macros: [dict keys $macros]"
}

# ROWS
# The VC buffers stand at both ends, flush with the west and east core edges,
# and the store in the middle. The two gaps of each row carry the pins.
proc snap_down {value step} {
  return [expr {($value / $step) * $step}]
}

set gap [expr {round($macro_pair_gap * $dbu)}]
set width_2p [[[dict get $macros vc0.lo] getMaster] getWidth]
set width_1p [[[dict get $macros store0] getMaster] getWidth]
set x_west_lo [$core xMin]
set x_west_hi [expr {$x_west_lo + [snap_down [expr {$width_2p + $gap + $site_dbu - 1}] $site_dbu]}]
set x_store [expr {$x_west_lo + [snap_down [expr {([$core dx] - $width_1p) / 2}] $site_dbu]}]
set x_east_hi [expr {$x_west_lo + [snap_down [expr {[$core dx] - $width_2p}] $site_dbu]}]
set x_east_lo [expr {$x_west_lo + [snap_down [expr {$x_east_hi - $x_west_lo - $gap - $width_2p}] $site_dbu]}]

set rows [list \
  north $north_orient [list vc0.lo $x_west_lo vc0.hi $x_west_hi store0 $x_store vc2.lo $x_east_lo vc2.hi $x_east_hi] \
  south $south_orient [list vc1.lo $x_west_lo vc1.hi $x_west_hi store1 $x_store vc3.lo $x_east_lo vc3.hi $x_east_hi]]

set halo [expr {round($macro_halo * $dbu)}]
foreach {side orient places} $rows {
  foreach {role x} $places {
    set inst [dict get $macros $role]
    set height [[$inst getMaster] getHeight]
    set y [expr {$side eq "north" ? [$core yMax] - $height : [$core yMin]}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# KEEP-OUTS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# GAP MOUTHS
# Soft blockages keep the placer out of each gap and its mouth, so the pin
# wires and the wires round the macro ends find free tracks there.
foreach {side orient places} $rows {
  foreach {left right} {vc0.hi store0 store0 vc2.lo} {
    if {$side eq "south"} {
      set left [string map {vc0 vc1 vc2 vc3 store0 store1} $left]
      set right [string map {vc0 vc1 vc2 vc3 store0 store1} $right]
    }
    set box_left [[dict get $macros $left] getBBox]
    set box_right [[dict get $macros $right] getBBox]
    set x1 [expr {[$box_left xMax] + $halo}]
    set x2 [expr {[$box_right xMin] - $halo}]
    if {$side eq "north"} {
      set y1 [expr {min([$box_left yMin], [$box_right yMin]) - $halo}]
      set y2 [$core yMax]
    } else {
      set y1 [$core yMin]
      set y2 [expr {max([$box_left yMax], [$box_right yMax]) + $halo}]
    }
    if {$x2 > $x1} {
      set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
      $blockage setSoft
    }
  }
}

foreach role [lsort [dict keys $macros]] {
  set inst [dict get $macros $role]
  set box [$inst getBBox]
  puts [format "%-7s %-22s %s  %9.2f %8.2f  %9.2f %8.2f" $role [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

write_db $layout_dir/1_3_macros.odb
write_def $layout_dir/1_3_macros.def
