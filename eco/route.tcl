source flow/settings.tcl
source flow/timing.tcl
source flow/route_check.tcl
source eco/settings.tcl
source eco/nets.tcl
set_thread_count $threads

read_db $eco_dir/2_repair.odb
read_corners
set ::clock_tree_built 1
read_modes
source $rc_script
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]

# CHANGED NETS
# A net keeps its frozen wires only where every pin is the same cell, in the
# same place, as in the frozen design.
set frozen [read_signatures $eco_dir/frozen_nets.txt]
set rerouted 0
dict for {name pins} [net_signatures $block] {
  if {[dict exists $frozen $name] && [dict get $frozen $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "nets to route: $rerouted"

# DETAILED ROUTE
detailed_route -output_drc $eco_dir/3_route_drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer

# ANTENNAS
# Long new nets can break the ratios again. Diodes go in by the wires, and
# the router mends their nets.
for {set round 1} {$round <= 3} {incr round} {
  set antenna_count [check_antennas]
  if {$antenna_count == 0} {
    break
  }
  puts "antenna round $round: $antenna_count violations"
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_route -output_drc $eco_dir/3_route_drc.rpt -droute_end_iter $route_iterations \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer
}

# FILL
filler_placement $fill_cells
global_connect
check_placement

# FINAL VIEWS
write_db $eco_dir/3_route.odb
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog -remove_cells $fill_cells $eco_dir/6_final.v
write_sdc $eco_dir/6_final.sdc

# EXTRACTED TIMING
extract_parasitics -ext_model_file $rcx_rules
write_spef $eco_dir/6_final.spef
read_spef $eco_dir/6_final.spef
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $eco_dir/3_route_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $eco_dir/3_route_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $eco_dir/3_route_timing.rpt

# REPORT
lassign [route_violations $eco_dir/3_check] markers antennas
set faults [limit_faults]
if {$markers > 0} {
  lappend faults "$markers router violations"
}
if {$antennas > 0} {
  lappend faults "$antennas antenna violations"
}
tee -quiet -variable area_line {report_design_area}
set report [open $eco_dir/3_route.rpt w]
puts $report "extracted parasitics, updated kit, propagated clocks"
puts $report [timing_summary]
puts $report "nets_rerouted       $rerouted"
puts $report "router_violations   $markers"
puts $report "antenna_violations  $antennas"
puts $report [string trim $area_line]
close $report
puts [exec cat $eco_dir/3_route.rpt]

if {[llength $faults] > 0} {
  error "ECO route stage fails:\n[join $faults \n]"
}
