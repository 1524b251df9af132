source flow/settings.tcl
source flow/timing.tcl
set_thread_count $threads

read_db $layout_dir/3_place.odb
read_corners
read_sdc $sdc_file
source $rc_script
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# BAND BETWEEN THE MACRO ROWS
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} {
      set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } else {
      set band_top [expr {min($band_top, [$box yMin])}]
    }
  }
}
set band_middle [expr {($band_bottom + $band_top) / 2}]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
puts "band [um $band_bottom] to [um $band_top] um, trunks meet at x [um $core_middle] um"

# Cells are put on the site and row grid, and the legalizer settles them later.
proc add_cell {name master x y} {
  global block core site_dbu row_dbu
  set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_dbu) * $site_dbu}]
  set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_dbu) * $row_dbu}]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc drive {inst net_name} {
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $net
}

# A run of trunk buffers from x_from to x_to on row y, each wire at most
# trunk_step long. Returns the net that the last buffer drives.
proc buffer_run {prefix net x_from x_to y} {
  global trunk_cell trunk_step dbu trunk_cells
  set steps [expr {max(1, int(ceil(abs($x_to - $x_from) / ($trunk_step * $dbu))))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$x_from + ($x_to - $x_from) * $step / $steps}]
    set buffer [add_cell ${prefix}_$step $trunk_cell $x $y]
    [$buffer findITerm A] connect $net
    set net [drive $buffer ${prefix}_${step}_net]
    lappend trunk_cells $buffer
  }
  return $net
}

# CLOCK SINKS
# Register and clock-gate pins move to the taps. The SRAM clock pins are
# taken off and hung on the trunk further down.
set sinks {}
set macro_pins {}
foreach clock $trunk_clocks {
  set net [[$block findBTerm $clock] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend macro_pins [list $clock $iterm]
    } else {
      dict lappend sinks $clock $iterm
    }
    $iterm disconnect
  }
}

# TRUNKS
# Each clock runs from its west pin along the middle of the band to the
# centre, then halves east and west trunk_levels times. Every tap sees the
# same buffers and the same wire length from the pin.
set trunk_cells {}
set taps {}
set index 0
foreach clock $trunk_clocks {
  set y [expr {$band_middle + ($index - 0.5) * $trunk_row_offset * $row_dbu}]
  set pin_net [[$block findBTerm $clock] getNet]
  set root [add_cell ${clock}_trunk_root $trunk_cell [$core xMin] $y]
  [$root findITerm A] connect $pin_net
  lappend trunk_cells $root
  set net [drive $root ${clock}_trunk_root_net]
  set nodes [list [list [buffer_run ${clock}_trunk $net [$core xMin] $core_middle $y] $core_middle c]]
  set half [expr {([$core xMax] - [$core xMin]) / 2.0}]
  for {set level 1} {$level <= $trunk_levels} {incr level} {
    set reach [expr {$half / (2 ** $level)}]
    set next {}
    foreach node $nodes {
      lassign $node parent x path
      foreach {side sign} {w -1 e 1} {
        set x_to [expr {round($x + $sign * $reach)}]
        lappend next [list [buffer_run ${clock}_trunk_$path$side $parent $x $x_to $y] $x_to $path$side]
      }
    }
    set nodes $next
  }
  foreach node $nodes {
    lassign $node net x path
    dict lappend taps $clock [list $net $x]
  }
  incr index
}

# SINKS TO TAPS
# Each sink goes to the tap nearest in x. A tap with fewer than
# tap_min_sinks hands its sinks to the nearest tap that has more.
proc nearest_tap {tap_list x} {
  set best ""
  foreach tap $tap_list {
    set distance [expr {abs([lindex $tap 1] - $x)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  return $best
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$net getName] has no driver"
}

proc centre_x {iterm} {
  set box [[$iterm getInst] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc centre_y {iterm} {
  set box [[$iterm getInst] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set tap_nets {}
dict for {clock tap_list} $taps {
  set members {}
  foreach iterm [dict get $sinks $clock] {
    dict lappend members [nearest_tap $tap_list [centre_x $iterm]] $iterm
  }
  set kept [lmap tap $tap_list {
    expr {[dict exists $members $tap] && [llength [dict get $members $tap]] >= $tap_min_sinks ? $tap : [continue]}
  }]
  foreach tap $tap_list {
    if {![dict exists $members $tap]} {
      continue
    }
    set owner [expr {$tap in $kept ? $tap : [nearest_tap $kept [lindex $tap 1]]}]
    foreach iterm [dict get $members $tap] {
      $iterm connect [lindex $owner 0]
    }
  }
  dict set taps $clock $kept
  foreach tap $kept {
    lappend tap_nets [lindex $tap 0]
    puts [format "%-12s tap at x %7.1f um: %4d sinks" $clock [um [lindex $tap 1]] [llength [[lindex $tap 0] getITerms]]]
  }
}

# Branches left without a load are taken out from the taps upward.
set removed 1
while {$removed} {
  set removed 0
  foreach buffer $trunk_cells {
    set out [[$buffer findITerm X] getNet]
    if {[llength [$out getITerms]] == 1} {
      odb::dbNet_destroy $out
      odb::dbInst_destroy $buffer
      set trunk_cells [lsearch -all -inline -not -exact $trunk_cells $buffer]
      set removed 1
    }
  }
}

# FANOUT LIMIT
proc loads_of {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# hang connects free input pins to a clock net without passing the fanout
# limit. Where they don't fit beside the loads already there, they are split
# by x into even groups, each under a new buffer, and so on up until the
# buffers fit. Every pin passed in gets the same number of new buffers.
set branches 0
proc hang {net inputs} {
  global leaf_fanout trunk_cell trunk_cells branches
  set room [expr {$leaf_fanout - [llength [loads_of $net]]}]
  if {$room < 1} {
    error "[$net getName] has no room left under the fanout limit"
  }
  while {[llength $inputs] > $room} {
    set inputs [lsort -command {apply {{a b} {expr {[centre_x $a] - [centre_x $b]}}}} $inputs]
    set count [expr {int(ceil([llength $inputs] / double($leaf_fanout)))}]
    set total [llength $inputs]
    set next {}
    for {set group 0} {$group < $count} {incr group} {
      set members [lrange $inputs [expr {$group * $total / $count}] [expr {($group + 1) * $total / $count - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap pin $members {centre_x $pin}]] / [llength $members]}]
      set y [expr {[tcl::mathop::+ {*}[lmap pin $members {centre_y $pin}]] / [llength $members]}]
      incr branches
      set buffer [add_cell "[$net getName]_branch_$branches" $trunk_cell $x $y]
      set branch_net [drive $buffer "[$buffer getName]_net"]
      foreach pin $members {
        $pin connect $branch_net
      }
      lappend trunk_cells $buffer
      lappend next [$buffer findITerm A]
    }
    set inputs $next
  }
  foreach pin $inputs {
    $pin connect $net
  }
}

proc passes_clock {master} {
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if {$cell eq ""} {
    return 0
  }
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]}]
}

# Every net of the clock network below the given nets that drives more than
# the fanout limit gets its loads moved one level down.
proc hang_overfull {nets} {
  global leaf_fanout
  set pending $nets
  set split 0
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads [loads_of $net]
    if {[llength $loads] > $leaf_fanout} {
      foreach pin $loads {
        $pin disconnect
      }
      hang $net $loads
      incr split
    }
    foreach pin [loads_of $net] {
      set inst [$pin getInst]
      if {![passes_clock [$inst getMaster]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  return $split
}

# SRAM CLOCKS
# Each SRAM clock pin gets its own buffer below the pin, fed from the trunk
# where the nearest tap branches off, so the SRAMs are clocked ahead of the
# registers by the deepest leaf tree (about 1 ns at the slow corner). The
# read path (6.9 ns of the 8.4 ns period) gains that time, and the SRAMs'
# hold time of up to 1 ns on address and data is met without hold buffers.
# Where a trunk net has no room for its SRAM buffers, they share a branch
# buffer of their own on it.
set halo_dbu [expr {round($macro_halo * $dbu)}]
set sram_feeds {}
foreach item $macro_pins {
  lassign $item clock iterm
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[[$inst getBBox] yMin] == [$core yMin]} {
    set y [expr {[[$inst getBBox] yMax] + $halo_dbu}]
  } else {
    set y [expr {[[$inst getBBox] yMin] - $halo_dbu - $row_dbu}]
  }
  set name "[string map {. _} [$inst getName]]_[[$iterm getMTerm] getName]_buffer"
  set buffer [add_cell $name $macro_clock_cell $x $y]
  set tap_net [lindex [nearest_tap [dict get $taps $clock] $x] 0]
  dict lappend sram_feeds [[[[driver_of $tap_net] getInst] findITerm A] getNet] [$buffer findITerm A]
  $iterm connect [drive $buffer ${name}_net]
  lappend trunk_cells $buffer
}
dict for {net inputs} $sram_feeds {
  hang $net $inputs
}

foreach inst $trunk_cells {
  $inst setPlacementStatus PLACED
}
detailed_placement

# GATED BRANCHES
# A clock gate's output gets a tree only when its net is listed.
set gated_nets {}
set pending $tap_nets
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set gclk [[$iterm getInst] findITerm GCLK]
    if {[[$iterm getMTerm] getName] eq "CLK" && $gclk ne "NULL" && [$gclk getNet] ne "NULL"} {
      lappend gated_nets [$gclk getNet]
      lappend pending [$gclk getNet]
    }
  }
}
set register_clock_net [[$block findBTerm clk_reg] getNet]
puts "[llength $tap_nets] taps, [llength $gated_nets] gated nets"

# LEAF TREES
# The gated branches are built first, so that the trees under the taps
# balance their registers against the registers behind each gate.
# -sink_clustering_size bounds only the lowest level of a tree, and the
# tree builder can hang more leaf buffers than the limit straight on a tap
# buffer (16 on one tap). The design-wide fanout limit bounds every level,
# and any net still over it gets one more level of buffers before the trees
# above it are built.
set_max_fanout $leaf_fanout [current_design]
if {[llength $clock_tree_dont_use] > 0} {
  set_dont_use $clock_tree_dont_use
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [lmap net $gated_nets {$net getName}] -sink_clustering_size $leaf_fanout
set split [hang_overfull $gated_nets]
set leaf_nets [concat $tap_nets [list $register_clock_net]]
clock_tree_synthesis -clk_nets [lmap net $leaf_nets {$net getName}] -sink_clustering_size $leaf_fanout
incr split [hang_overfull $leaf_nets]
if {[llength $clock_tree_dont_use] > 0} {
  unset_dont_use $clock_tree_dont_use
}
puts "$split clock nets over the fanout limit split, $branches branch buffers"
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TAP BALANCE
# The leaf trees differ in depth with their sink count and gating, so each
# early tap is delayed by buffers at its input until its registers arrive
# with those of the latest tap.
proc registers_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[$inst findITerm SCD] ne "NULL"} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  return $found
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set tap_registers {}
set tap_clock {}
dict for {clock tap_list} $taps {
  foreach tap $tap_list {
    set net [lindex $tap 0]
    dict set tap_registers $net [registers_below $net]
    dict set tap_clock $net $clock
  }
}
set pads 0
set pad_count {}
set step_delay $pad_delay
for {set round 0} {$round < $balance_rounds} {incr round} {
  set arrivals {}
  dict for {net pins} $tap_registers {
    dict set arrivals $net [mean_arrival $pins]
  }

  # Each round learns the delay of a pad from the last, and fills only half
  # the gap in the first, so that no tap overshoots the latest.
  if {$round > 0} {
    set gained 0.0
    set counted 0
    dict for {net count} $pad_count {
      set gained [expr {$gained + [dict get $arrivals $net] - [dict get $previous $net]}]
      incr counted $count
    }
    if {$counted > 0} {
      set step_delay [expr {$gained / $counted}]
    }
  }
  set share [expr {$round == 0 ? 0.5 : 1.0}]
  set latest {}
  dict for {net arrival} $arrivals {
    set clock [dict get $tap_clock $net]
    if {![dict exists $latest $clock] || $arrival > [dict get $latest $clock]} {
      dict set latest $clock $arrival
    }
  }
  set spread 0.0
  dict for {net arrival} $arrivals {
    set spread [expr {max($spread, [dict get $latest [dict get $tap_clock $net]] - $arrival)}]
  }
  if {$spread <= $balance_tolerance} {
    puts [format "balance round %d: taps within %.3f ns of the latest of their clock" $round $spread]
    break
  }
  set pad_count {}
  dict for {net arrival} $arrivals {
    set gap [expr {[dict get $latest [dict get $tap_clock $net]] - $arrival}]
    set count [expr {int($share * $gap / $step_delay + 0.3)}]
    set tap_buffer [[driver_of $net] getInst]
    set input [$tap_buffer findITerm A]
    lassign [$tap_buffer getLocation] x y
    for {set k 0} {$k < $count} {incr k} {
      incr pads
      set pad [add_cell "[$tap_buffer getName]_pad_$pads" $pad_cell [expr {$x - ($k + 1) * 4 * $site_dbu}] $y]
      [$pad findITerm A] connect [$input getNet]
      $input disconnect
      $input connect [drive $pad "[$pad getName]_net"]
      set input [$pad findITerm A]
      lappend trunk_cells $pad
    }
    if {$count > 0} {
      dict set pad_count $net $count
    }
  }
  puts [format "balance round %d: taps within %.3f ns of the latest of their clock, %.3f ns a pad, %d pads added" \
    $round $spread $step_delay [tcl::mathop::+ 0 {*}[dict values $pad_count]]]
  set previous $arrivals
  detailed_placement
  estimate_parasitics -placement
}

# The trunk, its pads and the SRAM clock buffers stay as built.
foreach inst $trunk_cells {
  set_dont_touch [$inst getName]
  set out [[$inst findITerm X] getNet]
  if {$out ni $tap_nets} {
    set_dont_touch [$out getName]
  }
}

# PROPAGATED CLOCKS
# Reading the constraints again with the tree in place gives each port
# budget its reference register at the mean clock arrival.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# REPAIR
proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  return [expr {$area / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
}

free_test_controls
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
hold_test_controls
repair_timing -setup -setup_margin $setup_margin
# A level may give the setup slack left over back for power and area
# (power_recovery: the percent of paths with slack that may give it).
if {[info exists power_recovery] && $power_recovery > 0} {
  repair_timing -recover_power $power_recovery
  repair_timing -setup -setup_margin $setup_margin
}
set area_before_hold [cell_area]
repair_timing -hold -hold_margin $hold_margin
set hold_area [expr {[cell_area] - $area_before_hold}]
detailed_placement
check_placement
estimate_parasitics -placement

# REPORT
# Insertion delay and skew are taken over the registers alone: the SRAMs are
# ahead on purpose, and the clock gates are no endpoints.
proc arrival_range {pins property} {
  set values [lmap pin $pins {get_property [get_pins $pin] $property}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

set report [open $layout_dir/4_1_cts_clocks.rpt w]
puts $report "registers of each clock, latest (slow) and earliest (fast) arrival, ns"
puts $report [format "%-12s %9s  %7s %7s %7s %6s  %7s %7s %7s %6s" clock registers \
  late_min mean max skew early_min mean max skew]
foreach clock [concat $trunk_clocks clk_reg] {
  set pins [registers_below [[$block findBTerm $clock] getNet]]
  lassign [arrival_range $pins arrival_max_rise] late_min late_mean late_max
  lassign [arrival_range $pins arrival_min_rise] early_min early_mean early_max
  puts $report [format "%-12s %9d  %7.3f %7.3f %7.3f %6.3f  %7.3f %7.3f %7.3f %6.3f" $clock [llength $pins] \
    $late_min $late_mean $late_max [expr {$late_max - $late_min}] \
    $early_min $early_mean $early_max [expr {$early_max - $early_min}]]
}
puts $report "\nmean arrival of the registers under each tap, slow corner"
dict for {net pins} $tap_registers {
  puts $report [format "%-12s %-36s %5d registers  %.3f ns" [dict get $tap_clock $net] [$net getName] [llength $pins] [mean_arrival $pins]]
}
puts $report "\nSRAM clock pins, slow corner"
foreach item $macro_pins {
  lassign $item clock iterm
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  puts $report [format "%-12s %-36s %.3f ns" $clock $pin [get_property [get_pins $pin] arrival_max_rise]]
}
puts $report ""
close $report
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 3 >> $layout_dir/4_1_cts_clocks.rpt
  report_clock_skew -scenes $corner -digits 3 >> $layout_dir/4_1_cts_clocks.rpt
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $layout_dir/4_1_cts_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $layout_dir/4_1_cts_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $layout_dir/4_1_cts_timing.rpt

tee -quiet -variable area_line {report_design_area}
set summary [open $layout_dir/4_1_cts.rpt w]
puts $summary "[expr {100 * $ocv_derate}]% OCV, placement parasitics, propagated clocks"
puts $summary [timing_summary]
puts $summary [format "trunk_cells   %d" [llength $trunk_cells]]
puts $summary [format "hold_buffer_area_um2  %.1f (%.2f%% of standard cells)" $hold_area [expr {100.0 * $hold_area / [cell_area]}]]
puts $summary [string trim $area_line]
close $summary
puts [exec cat $layout_dir/4_1_cts.rpt]

write_db $layout_dir/4_1_cts.odb
write_def $layout_dir/4_1_cts.def

set faults [limit_faults]
if {[llength $faults] > 0} {
  error "clock tree stage fails:\n[join $faults \n]"
}
