source flow/settings.tcl
source flow/timing.tcl
source eco/settings.tcl
source eco/nets.tcl
set_thread_count $threads

read_db $frozen_db
set db [ord::get_db]
set block [ord::get_db_block]
write_signatures $block $eco_dir/frozen_nets.txt
write_instances $block $eco_dir/frozen_instances.txt

# BANNED MASTERS
# The list is the kit-update generator's, so every banned master that the
# design holds must have a rule above.
set banned {}
set listing [open $kit_update_dir/banned_cells.txt]
foreach line [split [read $listing] \n] {
  if {[llength $line] > 0} {
    lappend banned [lindex $line 0]
  }
}
close $listing
if {[llength $banned] == 0} {
  error "no banned cell listed in $kit_update_dir/banned_cells.txt"
}

set used [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $banned} {
    dict incr used $master
  }
}
foreach master [dict keys $used] {
  if {![dict exists $replacements $master] && ![dict exists $resizes $master]} {
    error "no replacement for the banned master $master"
  }
}
puts "banned instances in the frozen design: $used"

# The fill goes back once the new cells are placed.
remove_fillers

proc signal_pins {master direction} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
      lappend names [$mterm getName]
    }
  }
  return [lsort $names]
}

# SWAPS
set changed {}
set added 0
set removed 0
set resized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $banned} {
    continue
  }
  if {[dict exists $resizes $master]} {
    $inst swapMaster [$db findMaster [dict get $resizes $master]]
    lappend changed $inst
    incr resized
    continue
  }

  set name [$inst getName]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set pins [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  lassign [dict get $replacements $master] output recipe
  if {![dict exists $pins $output]} {
    error "$name ($master) drives no net"
  }
  odb::dbInst_destroy $inst
  incr removed

  set nets [dict create out [dict get $pins $output]]
  set index 0
  foreach step $recipe {
    set new_master [$db findMaster [lindex $step 0]]
    set new [odb::dbInst_create $block $new_master ${name}_eco$index]
    $new setOrient $orient
    $new setLocation $x $y
    $new setPlacementStatus PLACED
    lappend changed $new
    incr added
    incr index

    set net_names [lrange $step 1 end]
    set pin_names [concat [signal_pins $new_master OUTPUT] [signal_pins $new_master INPUT]]
    foreach pin $pin_names net_name $net_names {
      if {[string match in:* $net_name]} {
        set source [string range $net_name 3 end]
        if {![dict exists $pins $source]} {
          error "$name ($master) has no net on $source"
        }
        set net [dict get $pins $source]
      } elseif {[dict exists $nets $net_name]} {
        set net [dict get $nets $net_name]
      } else {
        set net [odb::dbNet_create $block ${name}_eco_$net_name]
        dict set nets $net_name $net
      }
      [$new findITerm $pin] connect $net
    }
  }
}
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
