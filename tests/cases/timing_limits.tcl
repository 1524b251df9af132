source flow/settings.tcl
source flow/timing.tcl

read_db $layout_dir/4_1_cts.odb
read_corners
set ::clock_tree_built 1
read_modes

# A fanout limit that the clock and data nets cannot keep.
set_max_fanout 2 [current_design]
set faults [limit_faults]
if {[llength $faults] > 0} {
  error "limit check: [join $faults {, }]"
}
