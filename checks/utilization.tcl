source flow/settings.tcl

set def_file $::env(CHECK_DEF)
set floorplan_def $::env(CHECK_FLOORPLAN_DEF)

# Cells and macros over the core, with fill and decap (LEF class CORE SPACER) left out.
proc utilization {def_file} {
  if {![file exists $def_file]} {
    puts "FAIL utilization: no layout at $def_file"
    exit 1
  }
  set db [odb::dbDatabase_create]
  foreach lef $::lef_files {
    odb::read_lef $db $lef
  }
  set chip [odb::read_def [$db getTech] $def_file]
  if {$chip eq "NULL" || $chip eq ""} {
    puts "FAIL utilization: cannot read $def_file"
    exit 1
  }
  set block [$chip getBlock]
  set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu2}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu2}]
  if {$core_area <= 0.0 || $cells <= 0.0} {
    puts "FAIL utilization: no core or no cells in $def_file"
    exit 1
  }
  odb::dbDatabase_destroy $db
  return [list [expr {100.0 * ($cells + $macros) / $core_area}] $cells $macros $core_area]
}

lassign [utilization $floorplan_def] start
lassign [utilization $def_file] final cells macros core_area
puts [format "cells %.1f um2, macros %.1f um2, core %.1f um2" $cells $macros $core_area]
puts [format "utilization %.2f%% in %s, %.2f%% at the floorplan (%+.2f points)" $final $def_file $start [expr {$final - $start}]]
