source flow/settings.tcl
source flow/timing.tcl
set_thread_count $threads

read_db $layout_dir/$groute_from.odb
read_corners
set ::clock_tree_built 1
read_modes
source $rc_script
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $layout_dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "before repair\n[timing_summary]"

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
free_test_controls
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
hold_test_controls
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
set antenna_count [check_antennas -report_file $layout_dir/5_1_antenna.rpt]
global_connect

# REPORT
check_placement
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $layout_dir/5_1_groute_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $layout_dir/5_1_groute_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $layout_dir/5_1_groute_timing.rpt
tee -quiet -variable area_line {report_design_area}
set report [open $layout_dir/5_1_groute.rpt w]
puts $report "global-route parasitics, propagated clocks"
puts $report [timing_summary]
puts $report "antenna_violations  $antenna_count"
puts $report [string trim $area_line]
close $report
puts [exec cat $layout_dir/5_1_groute.rpt]

write_db $layout_dir/5_1_groute.odb
write_def $layout_dir/5_1_groute.def

set faults [limit_faults]
if {$antenna_count > 0} {
  lappend faults "$antenna_count antenna violations"
}
if {[llength $faults] > 0} {
  error "global route stage fails:\n[join $faults \n]"
}
