source flow/settings.tcl
source flow/timing.tcl
source flow/route_check.tcl
set_thread_count $threads

read_db $trial_start_dir/6_final.odb
read_corners
set ::clock_tree_built 1
read_modes
source $rc_script
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$net getName] has no driving cell"
}
proc loads_of {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}
proc wire_of {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {0 {}}
  }
  set box [$wire getBBox]
  return [list [$wire getLength] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}
# The worst cumulative antenna ratio of a net's pins, as a share of the
# rule's, with the ratio and the rule.
proc antenna_ratio {net} {
  tee -quiet -variable text [list check_antennas -verbose -net [$net getName]]
  set worst {0.0 0.0 0.0}
  set ratio ""
  foreach line [split $text \n] {
    if {[regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> value]} {
      set ratio $value
    } elseif {$ratio ne "" && [regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> rule] && $rule > 0} {
      if {$ratio / $rule > [lindex $worst 0]} {
        set worst [list [expr {$ratio / $rule}] $ratio $rule]
      }
      set ratio ""
    }
  }
  return $worst
}
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}
# The port or cell that drives a net through buffers and inverters.
proc source_of {net} {
  while {[llength [$net getBTerms]] == 0} {
    set inst [[driver_of $net] getInst]
    if {![is_repeater $inst]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# START CELLS
# Master, place and orientation of every cell, fill and decap included, to
# show at the end that only metal changed.
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Each net's wire, to count the nets that the router moved besides those of
# the change.
set start_wires {}
foreach net [$block getNets] {
  dict set start_wires [$net getName] [wire_of $net]
}

# OLD BIT
set old_flop [$block findInst $trial_register]
if {$old_flop eq "NULL"} {
  error "no register $trial_register"
}
set data_net [[$old_flop findITerm D] getNet]
set scan_in_net [[$old_flop findITerm SCD] getNet]
set out_net [[$old_flop findITerm Q] getNet]

# Clock gate and clock port, back from the clock pin.
set clock_gate ""
set net [[$old_flop findITerm CLK] getNet]
while {[llength [$net getBTerms]] == 0} {
  set inst [[driver_of $net] getInst]
  if {[$inst findITerm GCLK] ne "NULL"} {
    set clock_gate $inst
    set net [[$inst findITerm CLK] getNet]
  } elseif {[is_repeater $inst]} {
    set net [[$inst findITerm A] getNet]
  } else {
    error "the clock of $trial_register meets [$inst getName]"
  }
}
set clock [[lindex [$net getBTerms] 0] getName]
if {$clock_gate eq ""} {
  error "$trial_register is on an ungated clock"
}

# WRITE DECODE
# The gate's enable is the write decode or the inverted reset, A1 & A2 | B1.
# The select takes A1 & A2 only: the new flop's clear holds the bit in reset.
set enable_cell [[driver_of [[$clock_gate findITerm GATE] getNet]] getInst]
if {![string match sg13g2_a21o_* [[$enable_cell getMaster] getName]]} {
  error "the enable of [$clock_gate getName] comes from [[$enable_cell getMaster] getName], not an AND-OR"
}
set write_net [[$enable_cell findITerm A1] getNet]
set address_net [[$enable_cell findITerm A2] getNet]

# FREE LOADS
# The island's nets with room, from the spare level's report; each must still
# have room on the routed database.
set free {}
set report [open $trial_start_dir/4_2_free_loads.rpt]
foreach line [lrange [split [read $report] \n] 1 end] {
  lassign $line island kind distance name
  if {$island eq $trial_island} {
    dict set free $kind [$block findNet $name]
  }
}
close $report
foreach kind [list clk:$clock rst:$clock scan_en] {
  if {![dict exists $free $kind] || [dict get $free $kind] eq "NULL"} {
    error "$trial_island has no free $kind net"
  }
  set net [dict get $free $kind]
  if {[llength [loads_of $net]] >= $trial_fanout_limit} {
    error "[$net getName] has [llength [loads_of $net]] loads, no room"
  }
}
set clock_net [dict get $free clk:$clock]
set reset_net [dict get $free rst:$clock]
set scan_enable_net [dict get $free scan_en]
set old_reset [source_of [[$old_flop findITerm RESET_B] getNet]]
if {[source_of $reset_net] ne $old_reset} {
  error "[$reset_net getName] comes from [source_of $reset_net], the old bit's reset from $old_reset"
}

# SPARE CELLS
set flop [$block findInst ${trial_island}_$trial_flop]
set mux [$block findInst ${trial_island}_$trial_mux]
set decode [$block findInst ${trial_island}_$trial_decode]
foreach inst [list $flop $mux $decode] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      error "[$inst getName] is in use"
    }
  }
  $inst setDoNotTouch 0
}

# NEW BIT
# Each pin leaves its tie or old net for the new one; every net that loses
# or gains a pin is routed again.
global_route -start_incremental
set touched {}
set start_loads {}
# The island's tie nets are dont_touch, and stay so.
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  foreach item [list $old $net] {
    if {$item ne "NULL" && ![dict exists $::start_loads [$item getName]]} {
      dict set ::start_loads [$item getName] [llength [loads_of $item]]
    }
  }
  if {$old ne "NULL"} {
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
    lappend ::touched $old
  }
  $iterm connect $net
  lappend ::touched $net
}
set select_net [odb::dbNet_create $block metal_trial_select]
set next_net [odb::dbNet_create $block metal_trial_next]

rewire $decode A $write_net
rewire $decode B $address_net
rewire $decode X $select_net

rewire $mux S $select_net
rewire $mux A1 $data_net
rewire $mux A0 $out_net
rewire $mux X $next_net

# The old flop keeps every input on its net, so that no gate of it floats in
# silicon and its clock branch keeps its load; only its output is freed.
[$old_flop findITerm Q] disconnect
rewire $flop Q $out_net
rewire $flop D $next_net
rewire $flop CLK $clock_net
rewire $flop RESET_B $reset_net
rewire $flop SCE $scan_enable_net
rewire $flop SCD $scan_in_net

foreach inst [list $flop $mux $decode] {
  $inst setDoNotTouch 1
}
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# DETAILED ROUTE
# The router's own antenna cure may add cells, so it is left out; a new net
# over the ratio takes one of the island's free diodes below.
detailed_route -output_drc $layout_dir/6_final_drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -skip_antennas

# ANTENNA DIODES
set diodes $trial_diodes
set diode_nets {}
foreach net $touched {
  if {[check_antennas -net [$net getName]] == 0} {
    continue
  }
  if {[llength $diodes] == 0} {
    error "no free diode left for [$net getName]"
  }
  set diodes [lassign $diodes diode]
  lappend diode_nets [$net getName] ${trial_island}_$diode
}
if {[llength $diode_nets] > 0} {
  global_route -start_incremental
  foreach {name diode} $diode_nets {
    set net [$block findNet $name]
    [$block findInst $diode] setDoNotTouch 0
    [[$block findInst $diode] findITerm A] connect $net
    [$block findInst $diode] setDoNotTouch 1
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $layout_dir/6_final_drc.rpt -droute_end_iter $route_iterations \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -skip_antennas
}

# BASE LAYERS
set cell_faults {}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  lappend cell_faults "[llength [$block getInsts]] cells, [dict size $start_cells] at the start"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne $now} {
    lappend cell_faults "$name is new or changed"
  }
}
set faults $cell_faults

# OTHER WIRES
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {$net ni $touched && [dict exists $start_wires $name] && [dict get $start_wires $name] ne [wire_of $net]} {
    lappend rerouted $name
  }
}

# FINAL VIEWS
write_db $layout_dir/6_final.odb
write_def $layout_dir/6_final.def
write_verilog -remove_cells $fill_cells $layout_dir/6_final.v
write_sdc $layout_dir/6_final.sdc

# EXTRACTED TIMING
extract_parasitics -ext_model_file $rcx_rules
write_spef $layout_dir/6_final.spef
read_spef $layout_dir/6_final.spef
set flop_name [$flop getName]
set timing_report $layout_dir/metal_fix_timing.rpt
file delete $timing_report
foreach scene {slow fast shift_slow shift_fast} {
  foreach delay {max min} {
    report_checks -path_delay $delay -scene $scene -through [get_pins $flop_name/*] -group_path_count 3 \
      -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 >> $timing_report
  }
}

# REPORT
lassign [route_violations $layout_dir/6_final_check] markers antennas
lappend faults {*}[limit_faults]
if {$markers > 0} {
  lappend faults "$markers router violations"
}
if {$antennas > 0} {
  lappend faults "$antennas antenna violations"
}
set report [open $layout_dir/metal_fix.rpt w]
puts $report "old bit        [$old_flop getName] ([[$old_flop getMaster] getName]), left with its output free"
puts $report "clock gate     [$clock_gate getName], enable from [$enable_cell getName] ([[$enable_cell getMaster] getName])"
puts $report "island         $trial_island"
puts $report ""
puts $report [format "%-24s %-17s %-4s %s" cell master pin net]
foreach inst [list $decode $mux $flop] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
      puts $report [format "%-24s %-17s %-4s %s" [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    }
  }
}
foreach {name diode} $diode_nets {
  puts $report [format "%-24s %-17s %-4s %s" $diode sg13g2_antennanp A $name]
}
puts $report ""
puts $report [format "%-40s %-7s %-13s %-15s %s" net loads wire_um antenna_ratio share]
foreach net $touched {
  set name [$net getName]
  set start_length [expr {[dict exists $start_wires $name] ? [lindex [dict get $start_wires $name] 0] : 0}]
  set length [lindex [wire_of $net] 0]
  lassign [antenna_ratio $net] share ratio rule
  puts $report [format "%-40s %-7s %-13s %-15s %.2f" $name "[dict get $start_loads $name] > [llength [loads_of $net]]" \
    [format "%.1f > %.1f" [expr {$start_length / double($dbu)}] [expr {$length / double($dbu)}]] "$ratio / $rule" $share]
}
puts $report ""
puts $report "cells_changed       [llength $cell_faults]"
puts $report "nets_touched        [llength $touched]"
puts $report "nets_rerouted       [llength $rerouted] besides those"
puts $report ""
puts $report "extracted parasitics, propagated clocks"
puts $report [timing_summary]
puts $report "router_violations   $markers"
puts $report "antenna_violations  $antennas"
close $report
puts [exec cat $layout_dir/metal_fix.rpt]

if {[llength $faults] > 0} {
  error "metal fix fails:\n[join [lrange $faults 0 19] \n]"
}
