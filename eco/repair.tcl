source flow/settings.tcl
source flow/timing.tcl
source eco/settings.tcl
source eco/nets.tcl
set_thread_count $threads

read_db $eco_dir/1_swap.odb
read_corners
set ::clock_tree_built 1
read_modes
source $rc_script
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]

# GLOBAL ROUTE
# The frozen wires stay in the database. The global routes serve the
# estimates here and guide the detailed router on the nets that changed.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $eco_dir/2_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "after the swaps\n[timing_summary]"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $eco_dir/2_swap_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $eco_dir/2_swap_timing.rpt

# REPAIR
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
free_test_controls
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
hold_test_controls
# The ECO removes only the banned cells it replaces, so setup repair keeps
# every buffer of the frozen design.
repair_timing -setup -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin

# LEGALIZATION
# Cells that the repair left alone stay where they are.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
check_placement

# REPORT
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $eco_dir/2_repair_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $eco_dir/2_repair_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $eco_dir/2_repair_timing.rpt
tee -quiet -variable area_line {report_design_area}
set report [open $eco_dir/2_repair.rpt w]
puts $report "global-route parasitics, updated kit, propagated clocks"
puts $report [timing_summary]
puts $report [string trim $area_line]
close $report
puts [exec cat $eco_dir/2_repair.rpt]

write_db $eco_dir/2_repair.odb

set faults [limit_faults]
if {[llength $faults] > 0} {
  error "repair stage fails:\n[join $faults \n]"
}
