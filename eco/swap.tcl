source flow/settings.tcl
source flow/timing.tcl
source eco/settings.tcl
source eco/nets.tcl
source eco/replace.tcl
set_thread_count $threads

read_db $frozen_db
set db [ord::get_db]
set block [ord::get_db_block]
write_signatures $block $eco_dir/frozen_nets.txt
write_instances $block $eco_dir/frozen_instances.txt

# BANNED MASTERS
lassign [banned_masters $block $kit_update_dir/banned_cells.txt] banned used
puts "banned instances in the frozen design: $used"

# The fill goes back once the new cells are placed.
remove_fillers

# SWAPS
lassign [replace_banned $block $banned] changed removed added resized
global_connect
puts "removed $removed, added $added, resized $resized"

# LEGALIZATION
# Every cell that was there before stays put, the clock tree and registers
# too. Only the new and resized cells move, to the nearest free sites.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# REPORT
set left 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned} {
    incr left
  }
}
set report [open $eco_dir/1_swap.rpt w]
puts $report "banned_instances_frozen  [tcl::mathop::+ 0 {*}[dict values $used]]"
foreach master [lsort [dict keys $used]] {
  puts $report [format "banned_%-20s %d" $master [dict get $used $master]]
}
puts $report "cells_removed  $removed"
puts $report "cells_added    $added"
puts $report "cells_resized  $resized"
puts $report "banned_instances_left  $left"
close $report
puts [exec cat $eco_dir/1_swap.rpt]
if {$left > 0} {
  error "$left banned instances are left"
}
write_db $eco_dir/1_swap.odb
