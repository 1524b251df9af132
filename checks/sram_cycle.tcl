# SRAM CYCLE RULE
# Each macro's read access, from its clock pin to its data outputs, at the
# slow corner with the clock slew and output loads of the layout and with no
# derate, is at most the core period less its setup uncertainty. The macros'
# Liberty has no minimum period, so sign-off does not see this rule; the read
# path itself, with derate, is sign-off's. The limit comes from a grade's
# constraints file, which sets core_period_ns and core_setup_uncertainty_ns.
#
# Inputs (environment): CHECK_DB final database, CHECK_SPEF slow-corner
# parasitics, CHECK_SDC the mode's constraints, CHECK_GRADE the file that sets
# the period and uncertainty, CHECK_LIBS the slow Liberty files.

set passed 0
set failed 0
proc judge {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}
proc stop {text} {
  puts "FAIL sram_cycle: $text"
  exit 1
}
proc input {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

set db_file [input CHECK_DB]
set spef_file [input CHECK_SPEF]
set sdc_file [input CHECK_SDC]
set grade_file [input CHECK_GRADE]
set lib_files [input CHECK_LIBS]
foreach file [concat $db_file $spef_file $sdc_file $grade_file $lib_files] {
  if {![file exists $file]} {
    stop "missing input $file"
  }
}

# LIMIT
# The grade's file holds plain assignments; it is read in a namespace of its own.
namespace eval grade {}
namespace eval grade [list source $grade_file]
foreach name {core_period_ns core_setup_uncertainty_ns} {
  if {![info exists grade::$name]} {
    stop "$grade_file sets no $name"
  }
}
set limit [expr {$grade::core_period_ns - $grade::core_setup_uncertainty_ns}]
puts [format "limit: period %.3f ns less setup uncertainty %.3f ns = %.3f ns, no derate" \
  $grade::core_period_ns $grade::core_setup_uncertainty_ns $limit]

# TIMING
foreach lib $lib_files {
  read_liberty $lib
}
read_db $db_file
read_spef $spef_file
read_sdc $sdc_file
set_propagated_clock [all_clocks]
# The rule is the macro's own, so its access is read without the 5% OCV of the read path.
unset_timing_derate

# MACROS
# A macro is an instance of a block master. Each clock pin with data outputs
# behind it (A_CLK to A_DOUT, B_CLK to B_DOUT) whose outputs some cell reads is
# a read port.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
if {[llength $macros] == 0} {
  stop "no macro in $db_file"
}
puts "[llength $macros] macros"

set worst_name ""
set worst_access -1.0
set ports_read 0
foreach name [lsort $macros] {
  foreach port {A B} {
    set clock_pin [get_pins -quiet $name/${port}_CLK]
    set data_pins [get_pins -quiet $name/${port}_DOUT*]
    if {[llength $clock_pin] == 0 || [llength $data_pins] == 0} {
      continue
    }
    set clock_arrival [get_property $clock_pin arrival_max_rise]
    set clock_slew [get_property $clock_pin slew_max]
    if {$clock_arrival eq "" || $clock_slew eq ""} {
      stop "no clock arrives at $name/${port}_CLK"
    }
    set access -1.0
    set load_pf 0.0
    set loaded 0
    foreach pin $data_pins {
      # An output that drives no cell input is not read (the write port of a two-port macro).
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
        continue
      }
      incr loaded
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_max_$edge]
        if {$arrival eq ""} {
          stop "no arrival at [get_full_name $pin]"
        }
        set access [expr {max($access, $arrival - $clock_arrival)}]
      }
      set load_pf [expr {max($load_pf, [get_property $net capacitance])}]
    }
    if {$loaded == 0} {
      continue
    }
    incr ports_read
    judge sram_cycle/$name/$port [expr {$access <= $limit}] \
      [format "access %.3f ns at clock slew %.3f ns and load up to %.4f pF on %d outputs, limit %.3f ns, margin %+.3f ns; clock at the pin %.3f ns" \
        $access $clock_slew $load_pf $loaded $limit [expr {$limit - $access}] $clock_arrival]
    if {$access > $worst_access} {
      set worst_access $access
      set worst_name $name/$port
    }
  }
}
if {$ports_read == 0} {
  stop "no read port with a loaded output"
}

if {$failed == 0} {
  puts [format "PASS sram_cycle: %d read ports of %d macros within %.3f ns, the slowest %s at %.3f ns (margin %+.3f ns)" \
    $ports_read [llength $macros] $limit $worst_name $worst_access [expr {$limit - $worst_access}]]
} else {
  puts [format "FAIL sram_cycle: %d of %d read ports over %.3f ns, the slowest %s at %.3f ns" \
    $failed $ports_read $limit $worst_name $worst_access]
  exit 1
}
