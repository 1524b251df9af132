proc read_corners {} {
  global slow_libs fast_libs
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
}

# Both modes are timed at the slow and the fast corner, so that repairs also
# see the scan paths. The functional mode keeps the corner scenes and the
# shift mode gets two of its own. Whether the constraints match the netlist
# is the placed-design check's question, not this one's.
proc read_modes {} {
  global sdc_file shift_sdc_file slow_libs fast_libs
  read_sdc -mode func $sdc_file
  set_mode shift
  define_scene shift_slow -mode shift -liberty $slow_libs
  define_scene shift_fast -mode shift -liberty $fast_libs
  read_sdc -mode shift $shift_sdc_file
  foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

proc timing_summary {} {
  set lines {}
  foreach {scene name} {slow func_slow fast func_fast shift_slow shift_slow shift_fast shift_fast} {
    lappend lines [format "setup_wns_%s_ns  %.3f" $name [sta::worst_slack -max -corner $scene]]
    lappend lines [format "setup_tns_%s_ns  %.3f" $name [sta::total_negative_slack -max -corner $scene]]
    lappend lines [format "hold_wns_%s_ns   %.3f" $name [sta::worst_slack -min -corner $scene]]
    lappend lines [format "hold_tns_%s_ns   %.3f" $name [sta::total_negative_slack -min -corner $scene]]
  }
  foreach kind {slew capacitance fanout} {
    lappend lines [format "max_%s_violations  %d" $kind [sta::max_${kind}_violation_count]]
  }
  return [join $lines \n]
}

# Case analysis on the test controls hides their nets from repair_design and
# from the limit counts, though they switch in test. Both run with the
# controls free, and each mode gets its values back afterwards.
proc free_test_controls {} {
  global test_controls test_values
  foreach {mode value} $test_values {
    set_mode $mode
    unset_case_analysis [get_ports $test_controls]
  }
  set_mode func
}

proc hold_test_controls {} {
  global test_controls test_values
  foreach {mode value} $test_values {
    set_mode $mode
    set_case_analysis $value [get_ports $test_controls]
  }
  set_mode func
}

proc limit_faults {} {
  free_test_controls
  set faults {}
  foreach kind {slew capacitance fanout} {
    set count [sta::max_${kind}_violation_count]
    if {$count > 0} {
      lappend faults "$count pins over their $kind limit"
    }
  }
  hold_test_controls
  return $faults
}
