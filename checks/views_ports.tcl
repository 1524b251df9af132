set work $::env(VIEWS_PORTS_DIR)
set corner $::env(VIEWS_PORTS_CORNER)
set share [expr {$::env(VIEWS_PORTS_TOLERANCE_PCT) / 100.0}]
set label "views-ports $corner"
set facts $::env(VIEWS_PORTS_SIGNOFF)/timing/func/$corner/sta.tsv
foreach file [concat $::env(VIEWS_PORTS_LIBS) [list $::env(VIEWS_PORTS_MODEL) $::env(VIEWS_PORTS_NETLIST) $::env(VIEWS_PORTS_SDC) $facts]] {
  if {![file readable $file]} {
    puts "FAIL $label: missing $file"
    exit 1
  }
}
file mkdir $work

# SIGN-OFF PORT PATHS
# The latency of each clock's reference register, and the worst slack of
# every path that starts or ends at a port, from the sign-off timing run.
set latency {}
set signoff {}
set input [open $facts]
while {[gets $input line] >= 0} {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    reference {
      dict set latency [lindex $fields 1] [lindex $fields 3]
    }
    slack {
      lassign $fields kind side check port slack endpoint startpoint
      foreach pin [list $startpoint $endpoint] {
        if {[string first / $pin] < 0} {
          set key [list $side $pin]
          if {![dict exists $signoff $key] || $slack < [dict get $signoff $key]} {
            dict set signoff $key $slack
          }
        }
      }
    }
  }
}
close $input

# WRAPPER
# The model stands as one instance under a top with the same ports.
set input [open $::env(VIEWS_PORTS_NETLIST)]
set netlist [read $input]
close $input
set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $netlist]
set ports {}
set body {}
foreach {whole direction range name} $declarations {
  lappend ports $name
  lappend body "  $direction $range$name;"
}
if {[llength $ports] == 0} {
  puts "FAIL $label: no port declarations in $::env(VIEWS_PORTS_NETLIST)"
  exit 1
}
set wrapper $work/dabke_vcm_ports_$corner.v
set output [open $wrapper w]
puts $output "module dabke_vcm_ports ([join $ports {, }]);"
puts $output [join $body \n]
puts $output "  dabke_vcm u_block ([join [lmap name $ports {string cat .$name ( $name )}] {, }]);"
puts $output endmodule
close $output

foreach lib $::env(VIEWS_PORTS_LIBS) {
  read_liberty $lib
}
read_liberty $::env(VIEWS_PORTS_MODEL)
read_verilog $wrapper
link_design dabke_vcm_ports

# CONSTRAINTS
# The mode's own SDC, derates included, with each reference pin replaced by
# the latency that sign-off measured at it. The derates scale the model's
# delay arcs as the chip's own do, and leave its checks as written. Sign-off
# times the reference register's clock path late on a max path and early on
# a min path, input or output, with no common-path credit, so the midway
# latency that it reports is moved by the same derates.
set input [open $::env(VIEWS_PORTS_SDC)]
set lines [split [read $input] \n]
close $input
set derate {}
foreach line $lines {
  if {[regexp {^set_timing_derate -(early|late)( -cell_delay| -net_delay)? (\S+)$} $line -> side kind value]} {
    dict lappend derate $side $value
  } elseif {[string match set_timing_derate* $line]} {
    puts "FAIL $label: unparsed derate: $line"
    exit 1
  }
}
foreach side {early late} {
  if {![dict exists $derate $side] || [llength [lsort -unique -real [dict get $derate $side]]] != 1} {
    puts "FAIL $label: the SDC needs one $side derate for cells and nets alike"
    exit 1
  }
  set $side [lindex [dict get $derate $side] 0]
}

set constraints $work/dabke_vcm_ports_$corner.sdc
set output [open $constraints w]
foreach line $lines {
  if {[string match current_design* $line]} {
    continue
  }
  if {[regexp {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{(\w+)\}\](.*) -reference_pin \[get_pins \{[^\}]+\}\](.*)$} \
      $line -> command direction value clock before after]} {
    if {![dict exists $latency $clock]} {
      puts "FAIL $label: sign-off gives no reference latency for $clock"
      exit 1
    }
    set nominal [expr {2.0 * [dict get $latency $clock] / ($early + $late)}]
    if {[string match "* -max*" $before]} {
      set reference [expr {$nominal * $late}]
    } elseif {[string match "* -min*" $before]} {
      set reference [expr {$nominal * $early}]
    } else {
      puts "FAIL $label: a port delay without -max or -min: $line"
      exit 1
    }
    set shift [expr {$direction eq "input" ? $reference : -$reference}]
    set line [format "%s %.4f -clock \[get_clocks {%s}\]%s%s" $command [expr {$value + $shift}] $clock $before $after]
  } elseif {[string match *get_pins* $line]} {
    puts "FAIL $label: an inner pin is left in: $line"
    exit 1
  }
  puts $output $line
}
close $output
read_sdc $constraints

# PORT GROUPS
# Ports are grouped by name without the bit and source index (srcK_data).
set groups {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {[string match clk_* $name] || [string match rst_* $name] || [string match scan_* $name] || $name eq "test_mode"} {
    continue
  }
  regsub {\[\d+\]$} $name {} group
  regsub {^src\d} $group srcK group
  dict lappend groups [list $group $direction] $name
}

# Each side is judged against the views QA's share of the period of the
# clock at the group's worst end. A model more pessimistic than sign-off
# passes, and is marked.
set faults {}
puts [format "%-12s %-6s %8s %8s %8s   %8s %8s %8s   %6s  %s" port side sign-off model diff sign-off model diff limit verdict]
foreach key [lsort -index 0 [dict keys $groups]] {
  lassign $key group direction
  set names [dict get $groups $key]
  set row [format "%-12s %-6s" $group $direction]
  set verdicts {}
  set limits {}
  foreach side {max min} check {setup hold} {
    set reference {}
    foreach port $names {
      if {[dict exists $signoff [list $side $port]]} {
        lappend reference [dict get $signoff [list $side $port]]
      }
    }
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set model {}
    set clock ""
    foreach end [find_timing_paths -path_delay $side $option [get_ports $names] -group_path_count 100000 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      if {[llength $model] == 0 || $slack < [tcl::mathfunc::min {*}$model]} {
        set clock [get_property $end endpoint_clock]
      }
      lappend model $slack
    }
    if {[llength $reference] == 0 && [llength $model] == 0} {
      append row [format " %8s %8s %8s  " - - -]
      continue
    }
    if {[llength $reference] == 0 || [llength $model] == 0} {
      set missing [expr {[llength $model] == 0 ? "the model" : "sign-off"}]
      lappend faults "$group $check is not timed by $missing"
      append row [format " %8s %8s %8s  " - - -]
      continue
    }
    set reference [tcl::mathfunc::min {*}$reference]
    set model [tcl::mathfunc::min {*}$model]
    set difference [expr {$model - $reference}]
    set limit [expr {$share * [get_property $clock period]}]
    lappend limits $limit
    append row [format " %+8.3f %+8.3f %+8.3f  " $reference $model $difference]
    if {$difference > $limit} {
      lappend verdicts "$check OPTIMISTIC"
      lappend faults "$group $check is [format %.3f $difference] ns optimistic, over [format %.3f $limit] ns"
    } elseif {$difference < -$limit} {
      lappend verdicts "$check pessimistic"
    }
  }
  set limit -
  if {[llength $limits] > 0} {
    set limit [format %.3f [tcl::mathfunc::min {*}$limits]]
  }
  if {[llength $verdicts] == 0} {
    set verdicts within
  }
  puts [format "%s %6s  %s" $row $limit [join $verdicts {, }]]
}

foreach fault $faults {
  puts "FAIL $label: $fault"
}
if {[llength $faults] > 0} {
  puts "FAIL $label: [llength $faults] faults"
  exit 1
}
puts "PASS $label: [dict size $groups] port groups, none optimistic by more than [expr {$share * 100}]% of the period"
exit 0
