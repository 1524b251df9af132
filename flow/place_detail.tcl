source flow/settings.tcl
set_thread_count $threads

read_db $layout_dir/$place_from.odb
foreach lib $slow_libs {
  read_liberty $lib
}
set block [ord::get_db_block]
set faults {}

# CONSTRAINTS
tee -quiet -variable sdc_log [list read_sdc $sdc_file]
foreach line [split $sdc_log \n] {
  if {[regexp -nocase {warning|error} $line]} {
    lappend faults "constraints: $line"
  }
}
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late [expr {1.0 + $ocv_derate}]
source $rc_script
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

# SCAN ENABLE TREE
# Timing-driven global placement grows a tree on scan_en that ignores where
# its 7,000 loads stand (one buffer drove flops 1.7 mm apart), and case
# analysis keeps repairs off it. The tree is taken out here, with every load
# back on the port, and repair_design below builds a new one by location.
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set tree {}
set loads {}
set pending [list $enable_net 0]
while {[llength $pending] > 0} {
  set pending [lassign $pending net inverted]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
      lappend tree $inst
      set out [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
      lappend pending [$out getNet] [expr {$inverted ^ ($kind eq "inv")}]
    } elseif {$inverted} {
      error "[$inst getName]/[[$iterm getMTerm] getName] takes $scan_enable_port inverted"
    } else {
      lappend loads $iterm
    }
  }
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $enable_net
}
foreach inst $tree {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}
puts "$scan_enable_port: [llength $tree] tree cells taken out, [llength $loads] loads on the port"

# PORT BUFFERS
# Every port that switches gets a buffer of its own. The scan inputs are held
# by case analysis in this mode, which buffer_ports leaves out, so they get
# theirs by hand.
buffer_ports -inputs -outputs
foreach port [get_ports $scan_in_port*] {
  set name [get_name $port]
  insert_buffer -buffer_cell $port_buffer_cell -net $name \
    -buffer_name "[string map {[ _ ] {}} $name]_buffer" -net_name "[string map {[ _ ] {}} $name]_buffered"
}

# CLOCK GATES
# Global placement weighs a gate's clock output, a net of many pins, no more
# than its two-pin enable, so a gate whose registers stand far from the logic
# that enables it can settle a millimetre from them and stretch its leaf tree.
# Where a level asks for it (clock_gates_to_sinks), each gate moves to the
# median of its registers, and its enable takes the distance instead.
if {[info exists clock_gates_to_sinks] && $clock_gates_to_sinks} {
  set moved 0
  foreach inst [$block getInsts] {
    set gclk [$inst findITerm GCLK]
    if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [[$gclk getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] == 0} {
      continue
    }
    set middle [expr {[llength $xs] / 2}]
    set x [lindex [lsort -integer $xs] $middle]
    set y [lindex [lsort -integer $ys] $middle]
    set box [$inst getBBox]
    $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    incr moved
  }
  puts "clock gates: $moved moved to the median of their registers"
}

# REPAIR AND LEGALIZE
# The test controls are freed of their case analysis for the repair, which
# else leaves their nets as global placement buffered them.
estimate_parasitics -placement
unset_case_analysis [get_ports $test_controls]
repair_design
set_case_analysis [dict get $test_values func] [get_ports $test_controls]
detailed_placement
check_placement -verbose

# SUPPLIES
global_connect
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    lappend faults "supply $net_name: $message"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
    }
  }
}

# MACROS
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  foreach other $macros {
    if {$other ne $inst && [$other getName] > $name} {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "macros $name and [$other getName] overlap"
      }
    }
  }
}

# TIMING
estimate_parasitics -placement
tee -quiet -variable unconstrained {check_setup -verbose -unconstrained_endpoints}
if {[string trim $unconstrained] ne ""} {
  lappend faults "unconstrained endpoints:\n$unconstrained"
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $layout_dir/3_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $layout_dir/3_place_timing.rpt

tee -quiet -variable area_line {report_design_area}
set summary [open $layout_dir/3_place.rpt w]
puts $summary "slow corner, func, [expr {100 * $ocv_derate}]% OCV, placement parasitics"
puts $summary [format "setup_wns_ns  %.3f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ns  %.3f" [sta::total_negative_slack -max]]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -to [get_clocks $name]]
  if {[llength $path] > 0} {
    puts $summary [format "setup_wns_%s_ns  %.3f" $name [get_property [lindex $path 0] slack]]
  }
}
puts $summary [string trim $area_line]
close $summary
puts [exec cat $layout_dir/3_place.rpt]

write_db $layout_dir/3_place.odb
write_def $layout_dir/3_place.def
write_verilog $layout_dir/3_place.v

if {[llength $faults] > 0} {
  error "placement fails:\n[join $faults \n]"
}
