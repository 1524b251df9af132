package require json

set mode $::env(VIEWS_QA_MODE)
set corner $::env(VIEWS_QA_CORNER)
set share [expr {$::env(VIEWS_QA_TOLERANCE_PCT) / 100.0}]
set label "views-qa $mode $corner"
set failures 0

proc fail {text} {
  puts "FAIL $::label: $text"
  incr ::failures
}

proc stop {text} {
  fail $text
  exit 1
}

proc number {value} {
  format %+.3f $value
}

# SIGN-OFF FIGURES
# The comparison is only worth something when the sign-off run timed the
# layout that the views were taken from, with the same kit and constraints.
set signoff $::env(VIEWS_QA_SIGNOFF)
foreach file [list $signoff/report.json $signoff/timing/$mode/$corner/sta.tsv $::env(VIEWS_QA_DEF)] {
  if {![file readable $file]} {
    stop "missing $file"
  }
}
set input [open $signoff/report.json]
set report [json::json2dict [read $input]]
close $input
if {![dict exists $report inputs $::env(VIEWS_QA_DEF)]} {
  stop "the sign-off run in $signoff did not read $::env(VIEWS_QA_DEF)"
}
dict for {file hash} [dict get $report inputs] {
  if {![file readable $file] || [lindex [exec sha256sum $file] 0] ne $hash} {
    stop "the sign-off run in $signoff is stale: $file has changed since"
  }
}
foreach figure [list setup_slack_${mode}_${corner}_ns hold_slack_${mode}_${corner}_ns] {
  if {![dict exists $report figures $figure]} {
    stop "the sign-off report has no figure $figure"
  }
}

# Worst slack of each endpoint, from the per-endpoint lines of the sign-off timing run
set signoff_slack {max {} min {}}
set input [open $signoff/timing/$mode/$corner/sta.tsv]
while {[gets $input line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack"} {
    continue
  }
  lassign $fields kind side check port slack endpoint startpoint
  if {[llength $fields] != 7 || $side ni {max min} || ![string is double -strict $slack]} {
    stop "unparsed sign-off line: $line"
  }
  if {![dict exists $signoff_slack $side $endpoint] || $slack < [dict get $signoff_slack $side $endpoint]} {
    dict set signoff_slack $side $endpoint $slack
  }
}
close $input
foreach side {max min} {
  if {[dict size [dict get $signoff_slack $side]] == 0} {
    stop "the sign-off run lists no $side endpoint"
  }
}

# VIEWS
foreach variable {VIEWS_QA_LIBS VIEWS_QA_NETLIST VIEWS_QA_SDC VIEWS_QA_SPEF} {
  foreach file $::env($variable) {
    if {![file readable $file]} {
      stop "missing $file"
    }
  }
}
if {[catch {
  foreach lib $::env(VIEWS_QA_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(VIEWS_QA_NETLIST)
  link_design dabke_vcm
  read_sdc $::env(VIEWS_QA_SDC)
  read_spef $::env(VIEWS_QA_SPEF)
} message]} {
  stop "the views do not load: $message"
}

# SPARE CELLS
# A set with spare cells lists them. Each must be in the netlist as its cell,
# with every input on the tie net that the list gives and driven by a tie
# cell, and with no output or diode pin on a net.
if {[info exists ::env(VIEWS_QA_SPARES)]} {
  set spare_list $::env(VIEWS_QA_SPARES)
  if {![file readable $spare_list]} {
    stop "missing $spare_list"
  }
  set spare_count {}
  set input [open $spare_list]
  while {[gets $input line] >= 0} {
    if {[string match "#*" $line] || [string match "instance\t*" $line]} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 7} {
      stop "unparsed spare line: $line"
    }
    lassign $fields name cell island x y orient tied
    dict incr spare_count $cell
    set instance [get_cells -quiet $name]
    if {$instance eq ""} {
      fail "spare $name is not in the netlist"
      continue
    }
    set master [get_property $instance ref_name]
    if {$master ne $cell} {
      fail "spare $name is a $master, listed as $cell"
      continue
    }
    set tie_nets {}
    if {$tied ne "-"} {
      foreach item [split $tied ,] {
        lassign [split $item =] pin net
        dict set tie_nets $pin $net
      }
    }
    foreach pin [get_pins -of_objects $instance] {
      if {[get_property $pin direction] eq "internal"} {
        continue
      }
      set pin_name [get_property $pin lib_pin_name]
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "NULL"} {
        set net ""
      }
      set net_name [expr {$net eq "" ? "no net" : [get_full_name $net]}]
      if {[dict exists $tie_nets $pin_name]} {
        set listed [dict get $tie_nets $pin_name]
        if {$net_name ne $listed} {
          fail "[get_full_name $pin] is on $net_name, listed on $listed"
          continue
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1 || ![string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
          fail "$net_name on [get_full_name $pin] is not driven by one tie cell"
        }
      } elseif {$net ne "" && ![string match sg13g2_tie* $cell]} {
        fail "[get_full_name $pin] is on $net_name, which the list does not give"
      }
    }
  }
  close $input
  if {[dict size $spare_count] == 0} {
    fail "$spare_list lists no spare cell"
  }
  set total [tcl::mathop::+ {*}[dict values $spare_count]]
  set kinds [lmap {cell count} [lsort -stride 2 -index 0 $spare_count] {format "%d %s" $count $cell}]
  puts "$label spares $total listed: [join $kinds {, }]"
}

# PARASITICS
# Drivers without a load (unread SRAM outputs, say) may stay unannotated.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set loaded_without 0
set partial 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    continue
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
    continue
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      stop "unannotated driver $name is not in the netlist"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr loaded_without
    }
  } elseif {[string trim $line] ne ""} {
    stop "unparsed annotation line: $line"
  }
}
if {$loaded_without > 0 || $partial > 0} {
  fail "$loaded_without loaded nets have no parasitics and $partial are partly annotated in $::env(VIEWS_QA_SPEF)"
}

# SLACK BY CLOCK
# Each endpoint counts for the clock that captures it, or, for a bound without
# a capturing clock, for the clock that launches it. A bound from an unclocked
# pin (a reset, say) is held to the shortest period. The sign-off endpoints
# are grouped the same way, so each clock is compared on the same endpoints.
set period {}
foreach clock [all_clocks] {
  dict set period [get_name $clock] [get_property $clock period]
}
dict set period unclocked [tcl::mathfunc::min {*}[dict values $period]]

set clock_of {}
set views_worst {}
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set endpoint [get_full_name [get_property $end endpoint]]
    set clock [get_property $end endpoint_clock]
    if {$clock in {"" NULL}} {
      set clock [get_property $end startpoint_clock]
    }
    set clock [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]
    set slack [get_property $end slack]
    dict set clock_of $side $endpoint $clock
    if {![dict exists $views_worst $side $clock] || $slack < [dict get $views_worst $side $clock]} {
      dict set views_worst $side $clock $slack
    }
  }
}

set signoff_worst {}
foreach side {max min} {
  set missing {}
  dict for {endpoint slack} [dict get $signoff_slack $side] {
    if {![dict exists $clock_of $side $endpoint]} {
      lappend missing $endpoint
      continue
    }
    set clock [dict get $clock_of $side $endpoint]
    if {![dict exists $signoff_worst $side $clock] || $slack < [dict get $signoff_worst $side $clock]} {
      dict set signoff_worst $side $clock $slack
    }
  }
  if {[llength $missing] > 0} {
    fail "[llength $missing] endpoints that sign-off times on the $side side are untimed in the views, such as [lrange $missing 0 2]"
  }
  set extra [expr {[dict size [dict get $clock_of $side]] - [dict size [dict get $signoff_slack $side]] + [llength $missing]}]
  if {$extra > 0} {
    fail "$extra endpoints on the $side side are timed in the views but not by sign-off"
  }
}

set checks 0
foreach side {max min} name {setup hold} {
  foreach clock [lsort [dict keys [dict get $views_worst $side]]] {
    set limit [expr {$share * [dict get $period $clock]}]
    set views [dict get $views_worst $side $clock]
    if {![dict exists $signoff_worst $side $clock]} {
      fail "$name $clock: sign-off has no endpoint of this clock"
      continue
    }
    set reference [dict get $signoff_worst $side $clock]
    set difference [expr {$views - $reference}]
    set verdict [expr {abs($difference) <= $limit ? "within" : "OVER"}]
    puts [format "%s %-5s %-11s views %s sign-off %s difference %s limit %.3f %s" \
      $label $name $clock [number $views] [number $reference] [number $difference] $limit $verdict]
    if {$verdict eq "OVER"} {
      fail "$name slack of $clock differs from sign-off's by [number $difference] ns, over [format %.3f $limit] ns"
    }
    incr checks
  }

  # Worst of all against the sign-off figure, within the share of the period
  # of the clock that holds the worst endpoint
  set worst_clock [lindex [lsort -stride 2 -index 1 -real [dict get $views_worst $side]] 0]
  set views [dict get $views_worst $side $worst_clock]
  set reference [dict get $report figures ${name}_slack_${mode}_${corner}_ns]
  set limit [expr {$share * [dict get $period $worst_clock]}]
  set difference [expr {$views - $reference}]
  puts [format "%s %-5s %-11s views %s sign-off %s difference %s limit %.3f %s" \
    $label $name worst [number $views] [number $reference] [number $difference] $limit \
    [expr {abs($difference) <= $limit ? "within" : "OVER"}]]
  if {abs($difference) > $limit} {
    fail "worst $name slack differs from the sign-off figure by [number $difference] ns, over [format %.3f $limit] ns"
  }
  incr checks
}

# CLOCK INSERTION
# Latency of the rising edge at each register, midway between early and late,
# as sign-off takes it. SRAM clock pins are listed apart.
foreach clock [lsort [dict keys [dict remove $period unclocked]]] {
  set registers {}
  set memories {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set latency [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    set lib_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {[get_property $lib_cell is_memory]} {
      lappend memories $latency
    } else {
      lappend registers $latency
    }
  }
  if {[llength $registers] == 0} {
    fail "$clock reaches no register"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set line [format "%s clock %-11s registers %5d min %.3f mean %.3f max %.3f" $label $clock [llength $registers] \
    [tcl::mathfunc::min {*}$registers] $mean [tcl::mathfunc::max {*}$registers]]
  if {[llength $memories] > 0} {
    append line [format " srams %d min %.3f max %.3f" [llength $memories] \
      [tcl::mathfunc::min {*}$memories] [tcl::mathfunc::max {*}$memories]]
  }
  set figure clock_arrival_${clock}_${mode}_${corner}_ns
  if {[dict exists $report figures $figure]} {
    set difference [expr {$mean - [dict get $report figures $figure]}]
    append line [format " sign-off mean %.3f" [dict get $report figures $figure]]
    if {abs($difference) > $share * [dict get $period $clock]} {
      fail "mean insertion of $clock differs from sign-off's by [number $difference] ns"
    }
  }
  puts $line
}

if {$failures > 0} {
  puts "FAIL $label: $failures faults"
  exit 1
}
puts "PASS $label: $checks slack figures within [expr {$share * 100}]% of the period of sign-off's"
exit 0
