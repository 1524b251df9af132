source flow/settings.tcl

set def_file $::env(PLACE_DEF)
set mode_sdc $::env(MODE_SDC)
set failures 0

proc fail {text} {
  global failures
  puts "FAIL: $text"
  incr failures
}

# READ LAYOUT
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  source $::env(DAMAGE)
}

# CONSTRAINTS MATCH THE NETLIST
# Any warning while the SDC is read means a name or an object that the netlist lacks.
tee -quiet -variable sdc_log "read_sdc $mode_sdc"
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    fail "$mode_sdc: [string trim $line]"
  }
}

# EVERY ENDPOINT CONSTRAINED
# Objects pass when their paths all carry a constraint, the bound of a set_max_delay included.
proc unconstrained {way objects} {
  set found {}
  foreach object $objects {
    set ends [find_timing_paths $way $object -path_delay max -unconstrained -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $ends]} {
      lappend found [get_full_name $object]
      continue
    }
    foreach end $ends {
      if {[$end is_unconstrained]} {
        lappend found [get_full_name $object]
        break
      }
    }
  }
  return $found
}

# The timer's lists are confirmed path by path. They name inputs that a set_max_delay bounds and endpoints
# that only such a bound covers, and they miss an output whose delay was unset.
tee -quiet -variable setup_log {check_setup -unconstrained_endpoints -no_input_delay -verbose}
set kind ""
set inputs {}
set endpoints {}
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: There (?:is|are) \d+ (input port|unconstrained endpoint)} $line -> kind]} {
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $kind eq ""} {
    continue
  }
  if {$kind eq "input port"} {
    lappend inputs [get_ports $name]
  } else {
    lappend endpoints [get_pins $name]
  }
}
set loose [unconstrained -to $endpoints]
lappend loose {*}[unconstrained -from $inputs]
lappend loose {*}[unconstrained -to [all_outputs]]
if {[llength $loose]} {
  fail "[llength $loose] unconstrained ports or endpoints, such as [join [lrange $loose 0 4] {, }]"
}

# MACROS LEGAL
# The rows are cut round the macros, so the die, not the core of the rows, bounds them.
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 10} {
  fail "[llength $macros] macros placed, where the design has 10"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "$name lies partly outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "$name is off the manufacturing grid at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])"
  }
}
foreach first $macros {
  set a [$first getBBox]
  foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[$first getName] overlaps [$second getName]"
    }
  }
}

# SUPPLIES CONNECTED
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type || ![llength [$net getSWires]]} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins]} {
  fail "[llength $open_pins] supply pins are not on a wired supply net, such as [join [lrange $open_pins 0 4] {, }]"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  # The grid check stops with an error where an instance or a macro pin has no path to the straps.
  if {[catch {check_power_grid -net [$net getName]} message]} {
    fail "[$net getName]: $message"
  }
}

if {$failures} {
  puts "place check of $def_file with $mode_sdc: $failures failures"
  exit 1
}
puts "place check of $def_file with $mode_sdc: passed"
