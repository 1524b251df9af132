source flow/settings.tcl
source flow/timing.tcl
source flow/route_check.tcl
set_thread_count $threads

read_db $layout_dir/$route_from.odb
read_corners
set ::clock_tree_built 1
read_modes
source $rc_script
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

# DETAILED ROUTE
detailed_route -output_drc $layout_dir/5_2_route_drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer

# FILL
# Plain fill only. Decap cells placed here, after detailed routing, broke the
# kit's Metal1 spacing rule (M1.b) against the routed wires; a level that
# carries decap places it in a stage before this one, and the fill takes the
# rest.
filler_placement $fill_cells
global_connect
check_placement

# FINAL VIEWS
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $layout_dir/5_2_droute.odb
write_def $layout_dir/5_2_droute.def
write_db $layout_dir/6_final.odb
write_def $layout_dir/6_final.def
write_verilog -remove_cells $fill_cells $layout_dir/6_final.v
write_sdc $layout_dir/6_final.sdc

# EXTRACTED TIMING
extract_parasitics -ext_model_file $rcx_rules
write_spef $layout_dir/6_final.spef
read_spef $layout_dir/6_final.spef
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $layout_dir/5_2_droute_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $layout_dir/5_2_droute_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $layout_dir/5_2_droute_timing.rpt

# REPORT
lassign [route_violations $layout_dir/5_2_check] markers antennas
set faults [limit_faults]
if {$markers > 0} {
  lappend faults "$markers router violations"
}
if {$antennas > 0} {
  lappend faults "$antennas antenna violations"
}
tee -quiet -variable area_line {report_design_area}
set report [open $layout_dir/5_2_droute.rpt w]
puts $report "extracted parasitics, propagated clocks"
puts $report [timing_summary]
puts $report "router_violations   $markers"
puts $report "antenna_violations  $antennas"
puts $report [string trim $area_line]
close $report
puts [exec cat $layout_dir/5_2_droute.rpt]

if {[llength $faults] > 0} {
  error "detailed route stage fails:\n[join $faults \n]"
}
