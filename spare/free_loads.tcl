# FREE LOADS
# After the clock tree: for each spare island, each clock whose registers lie
# within spare_logic_reach of it needs an ungated leaf net with fewer than
# leaf_fanout_limit loads within free_load_reach, and so do that clock's
# synchronized reset and scan_en. The level's leaf and repair fanout of 7
# leaves most nets with room. Where the nearest such net is further than
# free_load_reach less free_load_margin, a tap buffer beside the island is
# hung on the nearest net of that kind that has room, and its output is left
# free: a leaf of that kind at the island. The figures go to
# 4_2_free_loads.rpt; the spare check judges them on the final layout.
source flow/settings.tcl
set_thread_count $threads

read_db $layout_dir/4_1_cts.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}
proc loads_of {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc outputs_of {inst} {
  return [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}
proc is_spare {name} {
  return [string match spare_* $name]
}

# ISLANDS
# Each island's centre, from the spare list.
set islands {}
set list_file [open $layout_dir/spares.tsv]
while {[gets $list_file line] >= 0} {
  if {[string match "#*" $line] || [string match "instance*" $line]} {
    continue
  }
  lassign [split $line \t] instance cell island
  set box [[$block findInst $instance] getBBox]
  dict lappend islands $island [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close $list_file
set island_boxes {}
dict for {island boxes} $islands {
  dict set island_boxes $island [list \
    [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 0}]] [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 1}]] \
    [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 2}]] [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 3}]]]
}

# NETS BY KIND
# Clock nets from each clock port through buffers, inverters and clock gates;
# a net is gated once a clock gate lies on its way. Registers are the flops
# reached. A reset net leads back through repeaters to the flop that drives
# the clears of one clock's registers; a net that leads back to a reset pin
# clears only the synchronizer of that pin, and is no synchronized reset.
# scan_en nets lead back to the port.
set nets_of {}               ;# kind -> its nets
set registers {}             ;# clock -> register centres
set clock_of_register {}
foreach clock $clock_ports {
  set pending [list [list [[$block findBTerm $clock] getNet] 0]]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net gated
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set loads [loads_of $net]
    if {!$gated} {
      dict lappend nets_of clk:$clock $net
    }
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {[$inst findITerm GCLK] ne "NULL"} {
        foreach out [outputs_of $inst] {
          lappend pending [list $out 1]
        }
      } elseif {[is_repeater $inst]} {
        foreach out [outputs_of $inst] {
          lappend pending [list $out $gated]
        }
      } elseif {[$inst findITerm RESET_B] ne "NULL" && ![is_spare [$inst getName]]} {
        dict lappend registers $clock [centre $inst]
        dict set clock_of_register [$inst getName] $clock
      }
    }
  }
}
proc reset_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    # Registers without a reset hold RESET_B on a tie cell's tree, which is
    # no reset net.
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      return ""
    }
    if {![is_repeater $inst]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set clock_of_root {}
foreach net [$block getNets] {
  if {[is_spare [$net getName]] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set clears [lmap iterm [loads_of $net] {expr {[[$iterm getMTerm] getName] eq "RESET_B" ? $iterm : [continue]}}]
  if {[llength $clears] > 0} {
    set root [reset_root $net]
    if {$root eq ""} {
      continue
    }
    if {![dict exists $clock_of_root $root]} {
      foreach iterm $clears {
        set name [[$iterm getInst] getName]
        if {[dict exists $clock_of_register $name]} {
          dict set clock_of_root $root [dict get $clock_of_register $name]
          break
        }
      }
    }
    if {[dict exists $clock_of_root $root] && [$block findBTerm $root] eq "NULL"} {
      dict lappend nets_of rst:[dict get $clock_of_root $root] $net
    }
  }
}
set pending [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  dict lappend nets_of scan_en $net
  foreach iterm [loads_of $net] {
    if {[is_repeater [$iterm getInst]]} {
      lappend pending {*}[outputs_of [$iterm getInst]]
    }
  }
}

# Nearest pin of a net of the kind to a point, and the net: with room (fewer
# than the fanout limit) or with room for one more (below it by two). A tap's
# parent is no clock leaf that already carries a tap, since each tap's wire
# slows its leaf.
set fanout_limit 8
set tapped {}
proc nearest {kind x y spare_loads} {
  global nets_of fanout_limit tapped
  set best ""
  set best_distance 0
  if {![dict exists $nets_of $kind]} {
    return ""
  }
  foreach net [dict get $nets_of $kind] {
    # The clock trunks are kept as built, and a leaf of them is no trunk; nor
    # is a clock port's own net, which only feeds its trunk's root.
    if {[$net isDoNotTouch] || [llength [loads_of $net]] > $fanout_limit - 1 - $spare_loads} {
      continue
    }
    if {[string match clk:* $kind] && [llength [$net getBTerms]] > 0} {
      continue
    }
    if {$spare_loads > 0 && [string match clk:* $kind] && [dict exists $tapped [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [centre [$iterm getInst]] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return [list $best $best_distance]
}

# TAPS
set reach [expr {round($free_load_reach * $dbu)}]
set limit [expr {round(($free_load_reach - $free_load_margin) * $dbu)}]
set logic_reach [expr {round($spare_logic_reach * $dbu)}]
set report [open $layout_dir/4_2_free_loads.rpt w]
puts $report "island     kind              nearest_um  net"
set taps {}
dict for {island box} $island_boxes {
  lassign $box x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set kinds {scan_en}
  foreach clock $clock_ports {
    if {![dict exists $registers $clock]} {
      continue
    }
    set closest [tcl::mathfunc::min {*}[lmap p [dict get $registers $clock] {expr {abs([lindex $p 0] - $x) + abs([lindex $p 1] - $y)}}]]
    if {$closest <= $logic_reach} {
      lappend kinds clk:$clock rst:$clock
    }
  }
  foreach kind $kinds {
    lassign [nearest $kind $x $y 0] net distance
    if {$net eq "" || $distance > $limit} {
      lassign [nearest $kind $x $y 1] parent -
      if {$parent eq ""} {
        error "$island: no $kind net has room for a tap"
      }
      set name "free_${island}_[string map {: _} $kind]"
      set master [$db findMaster [expr {[string match clk:* $kind] ? $free_load_clock_cell : $free_load_cell}]]
      set inst [odb::dbInst_create $block $master $name]
      # Beside the island, east of it, at its foot; the legalizer settles it.
      $inst setLocation $x1 $y0
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $parent
      dict set tapped [$parent getName] 1
      # A clock leaf driven by a smaller buffer than free_load_clock_driver
      # takes that buffer, so that the tap's wire does not slow the leaf.
      if {[string match clk:* $kind] && [info exists free_load_clock_driver] && $free_load_clock_driver ne ""} {
        set driver [[driver_of $parent] getInst]
        set drive [regexp -inline {_(\d+)$} [[$driver getMaster] getName]]
        set wanted [regexp -inline {_(\d+)$} $free_load_clock_driver]
        if {[regexp {^sg13g2_buf_} [[$driver getMaster] getName]] && [lindex $drive 1] < [lindex $wanted 1]} {
          $driver swapMaster [$db findMaster $free_load_clock_driver]
          puts "$island $kind: [$driver getName] resized to $free_load_clock_driver"
        }
      }
      set out [odb::dbNet_create $block ${name}_net]
      if {[string match clk:* $kind]} {
        $out setSigType CLOCK
      }
      [$inst findITerm X] connect $out
      $inst setDoNotTouch 1
      lappend taps $inst
      puts $report [format "%-10s %-17s %10.1f  %s (tap on %s, %.1f um away)" $island $kind 0.0 [$out getName] [$parent getName] [um $distance]]
    } else {
      puts $report [format "%-10s %-17s %10.1f  %s" $island $kind [um $distance] [$net getName]]
    }
  }
}
close $report
puts "[llength $taps] tap buffers"
detailed_placement
check_placement
global_connect
puts [exec cat $layout_dir/4_2_free_loads.rpt]

write_db $layout_dir/4_2_free_loads.odb
write_def $layout_dir/4_2_free_loads.def
