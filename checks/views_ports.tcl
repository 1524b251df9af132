set work $::env(VIEWS_PORTS_DIR)
set facts $::env(VIEWS_PORTS_SIGNOFF)/timing/func/slow_1p08V_125C/sta.tsv
foreach file [concat $::env(VIEWS_PORTS_LIBS) [list $::env(VIEWS_PORTS_MODEL) $::env(VIEWS_PORTS_NETLIST) $::env(VIEWS_PORTS_SDC) $facts]] {
  if {![file readable $file]} {
    puts "FAIL views-ports: missing $file"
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
  puts "FAIL views-ports: no port declarations in $::env(VIEWS_PORTS_NETLIST)"
  exit 1
}
set wrapper $work/dabke_vcm_ports.v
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
# The mode's own SDC without derates, with each reference pin replaced by the
# latency that sign-off measured at it: an input arrives that much later, and
# an output is required that much later.
set input [open $::env(VIEWS_PORTS_SDC)]
set lines [split [read $input] \n]
close $input
set constraints $work/dabke_vcm_ports.sdc
set output [open $constraints w]
foreach line $lines {
  if {[string match set_timing_derate* $line] || [string match current_design* $line]} {
    continue
  }
  if {[regexp {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{(\w+)\}\](.*) -reference_pin \[get_pins \{[^\}]+\}\](.*)$} \
      $line -> command direction value clock before after]} {
    if {![dict exists $latency $clock]} {
      puts "FAIL views-ports: sign-off gives no reference latency for $clock"
      exit 1
    }
    set shift [expr {$direction eq "input" ? [dict get $latency $clock] : -[dict get $latency $clock]}]
    set line [format "%s %.4f -clock \[get_clocks {%s}\]%s%s" $command [expr {$value + $shift}] $clock $before $after]
  } elseif {[string match *get_pins* $line]} {
    puts "FAIL views-ports: an inner pin is left in: $line"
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

puts [format "%-12s %-6s %8s %8s %8s   %8s %8s %8s" port side sign-off model diff sign-off model diff]
foreach key [lsort -index 0 [dict keys $groups]] {
  lassign $key group direction
  set names [dict get $groups $key]
  set row [format "%-12s %-6s" $group $direction]
  foreach side {max min} {
    set reference {}
    foreach name $names {
      if {[dict exists $signoff [list $side $name]]} {
        lappend reference [dict get $signoff [list $side $name]]
      }
    }
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set model {}
    foreach end [find_timing_paths -path_delay $side $option [get_ports $names] -group_path_count 100000 -endpoint_path_count 1] {
      lappend model [get_property $end slack]
    }
    if {[llength $reference] == 0 || [llength $model] == 0} {
      append row [format " %8s %8s %8s  " - - -]
      continue
    }
    set reference [tcl::mathfunc::min {*}$reference]
    set model [tcl::mathfunc::min {*}$model]
    append row [format " %+8.3f %+8.3f %+8.3f  " $reference $model [expr {$model - $reference}]]
  }
  puts $row
}
