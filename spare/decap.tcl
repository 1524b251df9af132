# DECAP
# After the clock tree, repair and global routing, and before detailed
# routing: each free gap in a row takes decap cells over decap_share of its
# length, spread evenly along it, so that the clock gates, clock buffers and
# SRAM interface registers that switch together have charge nearby. Placed
# after detailed routing, the kit's decap cells broke its Metal1 spacing rule
# (M1.b) against routed wires; placed here, the router sees them. Plain fill
# takes what is left after detailed routing.
source flow/settings.tcl
set_thread_count $threads

read_db $layout_dir/5_1_groute.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_dbu [expr {round($site_width * $dbu)}]

# OCCUPIED SITES
# Every placed cell, by the foot of its row, as site intervals; hard
# placement blockages count as occupied.
set occupied {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# DECAP MASTERS
# Widest first, in sites.
set masters {}
foreach name $decap_cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "no decap cell $name"
  }
  lappend masters [list $name $master [expr {[$master getWidth] / $site_dbu}]]
}
set masters [lsort -integer -decreasing -index 2 $masters]
set smallest [lindex $masters end 2]

# The decap cells for a gap of the given sites: as many of the widest as come
# nearest the share, then one of a narrower kind for the rest if it fits.
proc gap_cells {sites} {
  global masters decap_share
  set target [expr {$decap_share * $sites}]
  set chosen {}
  set used 0
  foreach item $masters {
    lassign $item name master width
    set count [expr {int(($target - $used) / $width + 0.5)}]
    set count [expr {min($count, ($sites - $used) / $width)}]
    for {set k 0} {$k < $count} {incr k} {
      lappend chosen $item
      incr used $width
    }
  }
  return [list $chosen $used]
}

set count 0
set decap_area 0
set free_area 0
set kinds {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set row_top [$box yMax]
  set intervals [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
  foreach blockage $blockages {
    lassign $blockage bx0 by0 bx1 by1
    if {$by0 < $row_top && $y < $by1} {
      lappend intervals [list $bx0 $bx1]
    }
  }
  lappend intervals [list [$box xMax] [$box xMax]]
  set x [$box xMin]
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval x0 x1
    set x0 [expr {min(max($x0, [$box xMin]), [$box xMax])}]
    set x1 [expr {min(max($x1, [$box xMin]), [$box xMax])}]
    if {$x0 > $x} {
      set sites [expr {($x0 - $x) / $site_dbu}]
      incr free_area [expr {$sites * $site_dbu}]
      lassign [gap_cells $sites] chosen used
      # Spread the chosen cells evenly: equal runs of free sites between them.
      set spare [expr {$sites - $used}]
      set slots [expr {[llength $chosen] + 1}]
      set before 0
      set k 0
      foreach item $chosen {
        lassign $item name master width
        incr k
        set place [expr {$before + ($spare * $k) / $slots}]
        set inst [odb::dbInst_create $block $master decap_$count]
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {$x + $place * $site_dbu}] $y
        $inst setPlacementStatus FIRM
        incr before $width
        incr count
        incr decap_area [expr {$width * $site_dbu}]
        dict incr kinds $name
      }
    }
    set x [expr {max($x, $x1)}]
  }
}
global_connect
check_placement

set report [open $layout_dir/5_1_decap.rpt w]
set height [expr {round($row_height * $dbu)}]
puts $report [format "free_row_area_um2   %.0f" [expr {double($free_area) * $height / $dbu / $dbu}]]
puts $report [format "decap_area_um2      %.0f" [expr {double($decap_area) * $height / $dbu / $dbu}]]
puts $report [format "decap_share_pct     %.1f" [expr {100.0 * $decap_area / max($free_area, 1)}]]
dict for {name n} $kinds {
  puts $report [format "%-19s %d" $name $n]
}
close $report
puts [exec cat $layout_dir/5_1_decap.rpt]

write_db $layout_dir/5_1_decap.odb
write_def $layout_dir/5_1_decap.def
