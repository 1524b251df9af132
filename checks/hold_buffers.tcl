source flow/settings.tcl

set def_file $::env(CHECK_DEF)
set pattern "hold*"
set limit_pct 10.0                      ;# hold buffers against standard-cell area

if {![file exists $def_file]} {
  puts "FAIL hold_buffers: not built yet, no database after hold repair at $def_file"
  exit 1
}

# READ LAYOUT
foreach lef $lef_files {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA
# Standard-cell area leaves out macros, taps, fill and decap (LEF class CORE
# SPACER). Hold repair names every cell that it adds hold<N>, which the pattern
# finds. A match that is not a one-input cell means the pattern is wrong.
set cell_area 0.0
set hold_area 0.0
set hold_masters {}
set strays {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {![string match $pattern [$inst getName]]} {
    continue
  }
  set inputs [llength [lsearch -all [lmap mterm [$master getMTerms] {$mterm getIoType}] INPUT]]
  if {$inputs != 1} {
    lappend strays "[$inst getName] ([$master getName])"
  }
  set hold_area [expr {$hold_area + $area}]
  dict incr hold_masters [$master getName]
}

if {$cell_area == 0.0} {
  puts "FAIL hold_buffers: no standard cells in $def_file"
  exit 1
}
set hold_count [tcl::mathop::+ 0 {*}[dict values $hold_masters]]
set share_pct [expr {100.0 * $hold_area / $cell_area}]
puts [format "standard cells %.1f um2, hold buffers (%s) %d cells, %.1f um2" $cell_area $pattern $hold_count $hold_area]
dict for {name count} $hold_masters {
  puts [format "  %-24s %6d" $name $count]
}

set failed 0
if {[llength $strays]} {
  puts "FAIL hold_buffers: [llength $strays] cells named $pattern are not buffers, such as [lindex $strays 0]"
  set failed 1
}
if {$share_pct >= $limit_pct} {
  puts [format "FAIL hold_buffers: %.2f%% of the standard-cell area, at or over %.1f%%" $share_pct $limit_pct]
  set failed 1
} else {
  puts [format "PASS hold_buffers: %.2f%% of the standard-cell area, under %.1f%%" $share_pct $limit_pct]
}
exit $failed
