source flow/settings.tcl
set_thread_count $threads

# READ DESIGN
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA AFTER SCAN
set cell_area 0.0
set macro_area 0.0
set scan_increase 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    set scan_increase [expr {$scan_increase + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr flop_count
  }
}
set placed_area [expr {$cell_area + $scan_increase + $macro_area}]
set core_area [expr {$placed_area / $utilization}]

# OUTLINE
# The die is aspect_ratio:1 and the core is inset by the margins:
# (a*h - 2*mx)(h - 2*my) = core_area, solved for the die height h.
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

if {[llength $frozen_die] == 2} {
  lassign $frozen_die die_width die_height
} else {
  set a $aspect_ratio
  set b [expr {-2.0 * ($a * $core_margin_y + $core_margin_x)}]
  set c [expr {4.0 * $core_margin_x * $core_margin_y - $core_area}]
  set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
  set core_height [snap [expr {$die_height - 2.0 * $core_margin_y}] $row_height]
  set die_height [expr {$core_height + 2.0 * $core_margin_y}]
  set die_width [snap [expr {$a * $die_height}] $site_width]
}
set core_width [expr {$die_width - 2.0 * $core_margin_x}]
set core_height [expr {$die_height - 2.0 * $core_margin_y}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

# TRACKS
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}

# REPORT
set report [open $layout_dir/floorplan.rpt w]
puts $report [format "cells_um2          %.1f" $cell_area]
puts $report [format "scan_flops         %d" $flop_count]
puts $report [format "scan_increase_um2  %.1f" $scan_increase]
puts $report [format "macros_um2         %.1f" $macro_area]
puts $report [format "core_width_um      %.2f" $core_width]
puts $report [format "core_height_um     %.2f" $core_height]
puts $report [format "core_area_um2      %.1f" [expr {$core_width * $core_height}]]
puts $report [format "die_width_um       %.2f" $die_width]
puts $report [format "die_height_um      %.2f" $die_height]
puts $report [format "die_area_um2       %.1f" [expr {$die_width * $die_height}]]
puts $report [format "utilization_pct    %.2f" [expr {100.0 * $placed_area / ($core_width * $core_height)}]]
close $report
puts [exec cat $layout_dir/floorplan.rpt]

write_db $layout_dir/1_1_floorplan.odb
write_def $layout_dir/1_1_floorplan.def
