# FLOORPLAN AND SCAN TARGETS
set target_utilization [expr {[info exists ::env(CHECK_UTILIZATION)] ? $::env(CHECK_UTILIZATION) : 53.0}]
# A level on an outline of its own gives its die-area goal (CHECK_DIE_AREA, min and max).
set die_area_goal {4104900.0 4105100.0}  ;# um2, the outline frozen at RTL freeze
if {[info exists ::env(CHECK_DIE_AREA)] && $::env(CHECK_DIE_AREA) ne ""} {
  set die_area_goal $::env(CHECK_DIE_AREA)
}
set utilization_tolerance 0.5           ;# points, for rounding to rows and sites
set target_aspect 4.0
set aspect_tolerance 0.005
set target_halo 40.0
set target_chains 8
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set pin_layers {Metal2 Metal3 Metal4 Metal5}
set supply_pin_layer TopMetal1
set chip_layer TopMetal2
set north_row {vc0.lo vc0.hi store0 vc2.lo vc2.hi}
set south_row {vc1.lo vc1.hi store1 vc3.lo vc3.hi}
set clock_ports {clk_core clk_ingress clk_reg}

set settings_file [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
set floorplan_def [expr {[info exists ::env(CHECK_FLOORPLAN_DEF)] ? $::env(CHECK_FLOORPLAN_DEF) : "$layout_dir/1_5_pdn.def"}]
set placed_def [expr {[info exists ::env(CHECK_PLACED_DEF)] ? $::env(CHECK_PLACED_DEF) : "$layout_dir/3_place.def"}]

set passed 0
set failed 0
proc judge {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# SETTINGS
namespace eval flow {
  source $::settings_file
}
judge settings/utilization [expr {abs($flow::utilization * 100.0 - $target_utilization) < 1e-6}] "$flow::utilization"
judge settings/aspect [expr {abs($flow::aspect_ratio - $target_aspect) < 1e-6}] "$flow::aspect_ratio"
judge settings/macro_halo [expr {$flow::macro_halo >= $target_halo}] "$flow::macro_halo um"
judge settings/orientation [expr {$flow::north_orient eq "R0" && $flow::south_orient eq "MX"}] \
  "north $flow::north_orient, south $flow::south_orient"
judge settings/scan_chains [expr {$flow::scan_chains == $target_chains}] "$flow::scan_chains"
judge settings/signal_layers [expr {$flow::min_signal_layer in $signal_layers && $flow::max_signal_layer in $signal_layers}] \
  "$flow::min_signal_layer to $flow::max_signal_layer"

# DESIGNS
proc load {def_file} {
  if {![file exists $def_file]} {
    error "no layout at $def_file"
  }
  set db [odb::dbDatabase_create]
  foreach lef $flow::lef_files {
    odb::read_lef $db $lef
  }
  set chip [odb::read_def [$db getTech] $def_file]
  if {$chip eq "NULL" || $chip eq ""} {
    error "could not read $def_file"
  }
  return [$chip getBlock]
}
set floorplan [load $floorplan_def]
set placed [load $placed_def]
set dbu [$placed getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# UTILIZATION AT THE FLOORPLAN
set area 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$floorplan getCoreArea]
set utilization [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
judge floorplan/utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.2f%% of the core" $utilization]

# OUTLINE
set die [$placed getDieArea]
set core [$placed getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
judge outline/aspect [expr {abs($aspect - $target_aspect) <= $aspect_tolerance * $target_aspect}] \
  [format "%.2f x %.2f um, %.4f:1" [um [$die dx]] [um [$die dy]] $aspect]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
judge outline/die_area [expr {$die_area >= [lindex $die_area_goal 0] && $die_area <= [lindex $die_area_goal 1]}] \
  [format "%.1f um2, goal %.0f to %.0f" $die_area {*}$die_area_goal]

# MACRO ROWS
set macros {}
foreach inst [$placed getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_vc([0-3])[./]u_ram_(lo|hi)[./]u_mem$} $name -> vc half]} {
    dict set macros vc$vc.$half $inst
  } elseif {[regexp {^u_rtx[./]u_store_ram([01])[./]u_mem$} $name -> index]} {
    dict set macros store$index $inst
  } else {
    dict set macros $name $inst
  }
}
judge macros/count [expr {[dict size $macros] == 10}] "[dict size $macros]: [lsort [dict keys $macros]]"
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach {side roles orient} [list north $north_row R0 south $south_row MX] {
  set row {}
  set loose {}
  dict for {role inst} $macros {
    set box [$inst getBBox]
    if {($side eq "north") == ([$box yMin] + [$box yMax] > 2 * $core_middle)} {
      lappend row [list [$box xMin] $role [$inst getOrient]]
      if {($side eq "north" && [$box yMax] != [$core yMax]) || ($side eq "south" && [$box yMin] != [$core yMin])} {
        lappend loose $role
      }
    }
  }
  set row [lsort -integer -index 0 $row]
  set order [lmap item $row {lindex $item 1}]
  judge macros/$side-row [expr {$order eq $roles && [llength $loose] == 0}] \
    "west to east: $order[expr {[llength $loose] ? ", not against the core edge: $loose" : ""}]"
  set wrong [lmap item $row {expr {[lindex $item 2] eq $orient ? [continue] : "[lindex $item 1] [lindex $item 2]"}}]
  judge macros/$side-orientation [expr {[llength $row] > 0 && [llength $wrong] == 0}] \
    [expr {[llength $wrong] ? "not $orient: [join $wrong {, }]" : "all $orient"}]
}

# KEEP-OUTS
set halo_dbu [expr {round($target_halo * $dbu)}]
set short_halos {}
dict for {role inst} $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) < $halo_dbu} {
    lappend short_halos $role
  }
}
judge keepout/halos [expr {[llength $short_halos] == 0}] \
  [expr {[llength $short_halos] ? "under $target_halo um: $short_halos" : "$target_halo um round every macro"}]
set intruders {}
foreach inst [$placed getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict for {role macro} $macros {
    set mbox [$macro getBBox]
    set dx [expr {max([$mbox xMin] - [$box xMax], [$box xMin] - [$mbox xMax], 0)}]
    set dy [expr {max([$mbox yMin] - [$box yMax], [$box yMin] - [$mbox yMax], 0)}]
    if {max($dx, $dy) < $halo_dbu} {
      lappend intruders "[$inst getName] near $role"
    }
  }
}
judge keepout/cells [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells within $target_halo um, such as [lindex $intruders 0]" : "no cell within $target_halo um of a macro"}]

# PINS
proc row_gaps {side} {
  global macros core placed target_halo dbu
  set spans {}
  dict for {role inst} $macros {
    set box [$inst getBBox]
    if {($side eq "north") == ([$box yMin] + [$box yMax] > [$core yMin] + [$core yMax])} {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  set gaps {}
  set previous {}
  foreach span [lsort -integer -index 0 $spans] {
    if {$previous ne {} && [lindex $span 0] - [lindex $previous 1] > 2 * $target_halo * $dbu} {
      lappend gaps [list [lindex $previous 1] [lindex $span 0]]
    }
    set previous $span
  }
  return $gaps
}
set north_gaps [row_gaps north]
set south_gaps [row_gaps south]

set misplaced {}
set bad_layers {}
set supply_layers {}
foreach bterm [$placed getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers $layer
        continue
      }
      if {$layer ni $pin_layers} {
        lappend bad_layers "$name on $layer"
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set edge [expr {[$box yMax] >= [$die yMax] ? "top" : [$box yMin] <= [$die yMin] ? "bottom" :
                      [$box xMin] <= [$die xMin] ? "left" : [$box xMax] >= [$die xMax] ? "right" : "inside"}]
      set gaps {}
      if {[regexp {^src([0-3])_} $name -> source]} {
        set wanted top
        set gaps [list [lindex $north_gaps [expr {$source / 2}]]]
      } elseif {[regexp {^tx_} $name]} {
        set wanted bottom
        set gaps $south_gaps
      } elseif {[regexp {^clcw_} $name]} {
        set wanted right
      } else {
        set wanted left
      }
      set in_gap [expr {[llength $gaps] == 0}]
      foreach gap $gaps {
        if {[llength $gap] == 2 && $x > [lindex $gap 0] && $x < [lindex $gap 1]} {
          set in_gap 1
        }
      }
      if {$edge ne $wanted || !$in_gap} {
        lappend misplaced "$name on $edge[expr {$in_gap ? {} : { outside its row gap}}]"
      }
    }
  }
}
judge pins/sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] wrong: [join [lrange $misplaced 0 4] {, }]" : "ingress north, output south, CLCW east, the rest west"}]
judge pins/layers [expr {[llength $bad_layers] == 0}] \
  [expr {[llength $bad_layers] ? [join [lrange $bad_layers 0 4] {, }] : "signal pins on [join $pin_layers {, }]"}]
judge pins/supply [expr {[llength $supply_layers] > 0 && [lsort -unique $supply_layers] eq $supply_pin_layer}] \
  "supply pins on [lsort -unique $supply_layers]"

# ROUTING LAYERS
set high_wires {}
foreach net [$placed getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq $chip_layer} {
        lappend high_wires "[$net getName] supply on $chip_layer"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    foreach layer_name [lsort -unique [lmap shape [$wire getShapes] {[[$shape getTechLayer] getName]}]] {
      if {$layer_name ni $signal_layers && $layer_name ne ""} {
        lappend high_wires "[$net getName] on $layer_name"
      }
    }
  }
}
judge layers/wiring [expr {[llength $high_wires] == 0}] \
  [expr {[llength $high_wires] ? "[llength $high_wires]: [join [lrange $high_wires 0 4] {, }]" : "signals within [lindex $signal_layers 0] to [lindex $signal_layers end], nothing on $chip_layer"}]

# SCAN CHAINS
proc is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {[llength [$master getMTerms]] == 4 && [$master findMTerm A] ne "NULL" && [$master findMTerm X] ne "NULL"}]
}

# Loads of a net, seen through buffers.
proc loads_of {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      } else {
        lappend found [list pin $iterm]
      }
    }
  }
  return $found
}

# Driver of a net, seen back through buffers, inverters and clock gates.
proc source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list port [[lindex $bterms 0] getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength [$master getMTerms]] == 4 && [$master findMTerm A] ne "NULL"} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list pin $driver]
    }
    if {$net eq "NULL"} {
      return none
    }
  }
  return none
}

proc sync_instance {name} {
  if {[regexp {^(.*_sync)[./]} $name -> prefix]} {
    return $prefix
  }
  return ""
}

# A first stage lies in a vcm_sync instance and is not fed from that instance,
# or takes its D from a port, a constant or a flop of another clock domain.
proc first_stage {inst} {
  global domain_of
  set name [$inst getName]
  lassign [source_of [[$inst findITerm D] getNet]] kind feed
  if {$kind ne "pin"} {
    return 1
  }
  set feeder [$feed getInst]
  set group [sync_instance $name]
  if {$group ne ""} {
    return [expr {[sync_instance [$feeder getName]] ne $group}]
  }
  if {[dict exists $domain_of [$feeder getName]]} {
    return [expr {[dict get $domain_of [$feeder getName]] ne [dict get $domain_of $name]}]
  }
  set inputs [lsearch -all [lmap mterm [[$feeder getMaster] getMTerms] {$mterm getIoType}] INPUT]
  return [expr {[llength $inputs] == 0}]
}

# Spare flops of a level that has them are on no chain and out of the coverage.
set spares {}
set spare_list [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : ""}]
if {$spare_list ne ""} {
  set handle [open $spare_list]
  foreach line [split [read $handle] "\n"] {
    if {$line ne "" && ![string match "#*" $line] && ![string match "instance\t*" $line]} {
      dict set spares [lindex [split $line \t] 0] 1
    }
  }
  close $handle
}

set domain_of {}
set plain_flops {}
set spare_flops {}
foreach inst [$placed getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm D] eq "NULL" || [$master findMTerm CLK] eq "NULL" || [$master isBlock]} {
    continue
  }
  if {[dict exists $spares [$inst getName]]} {
    lappend spare_flops [$inst getName]
    continue
  }
  if {[$master findMTerm SCD] eq "NULL"} {
    lappend plain_flops [$inst getName]
    continue
  }
  lassign [source_of [[$inst findITerm CLK] getNet]] kind clock
  dict set domain_of [$inst getName] [expr {$kind eq "port" ? $clock : "none"}]
}
judge scan/all-flops [expr {[llength $plain_flops] == 0}] \
  [expr {[llength $plain_flops] ? "[llength $plain_flops] flops without scan, such as [lindex $plain_flops 0]" : "[dict size $domain_of] scan flops"}]

set chains {}
set on_chain {}
set chain_faults {}
set spares_on_chain {}
for {set index 0} {[$placed findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$placed findBTerm "scan_in\[$index\]"] getNet]
  set members {}
  set ended 0
  while {$net ne "NULL" && !$ended} {
    set next {}
    foreach load [loads_of $net] {
      lassign $load kind object
      if {$kind eq "port" && [string match {scan_out\[*} $object]} {
        set ended 1
        if {$object ne "scan_out\[$index\]"} {
          lappend chain_faults "chain $index leaves at $object"
        }
      } elseif {$kind eq "pin" && [[$object getMTerm] getName] eq "SCD"} {
        if {[dict exists $spares [[$object getInst] getName]]} {
          lappend spares_on_chain "[[$object getInst] getName] on chain $index"
          continue
        }
        lappend next [$object getInst]
      }
    }
    if {$ended} {
      break
    }
    if {[llength $next] != 1} {
      lappend chain_faults "chain $index splits or stops after [llength $members] flops"
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $on_chain [$flop getName]]} {
      lappend chain_faults "chain $index meets [$flop getName] twice"
      break
    }
    dict set on_chain [$flop getName] $index
    lappend members $flop
    set net [[$flop findITerm Q] getNet]
  }
  if {$ended} {
    dict set chains $index $members
  }
}
judge scan/chains [expr {[dict size $chains] == $target_chains && [llength $chain_faults] == 0}] \
  [expr {[llength $chain_faults] ? [join $chain_faults {; }] : "[dict size $chains] chains from scan_in to scan_out"}]
judge scan/coverage [expr {[dict size $on_chain] == [dict size $domain_of]}] \
  "[dict size $on_chain] of [dict size $domain_of] scan flops on a chain[expr {$spare_list ne "" ? ", [llength $spare_flops] listed spare flops left out" : ""}]"
if {$spare_list ne ""} {
  judge scan/spares [expr {[llength $spare_flops] > 0 && [llength $spares_on_chain] == 0}] \
    [expr {[llength $spares_on_chain] ? [join $spares_on_chain {; }] : "[llength $spare_flops] spare flops of $spare_list, none on a chain"}]
}

# Lengths: within a domain the chains differ by one at most, and none is longer
# than the best split of the chains between the domains allows.
set domain_sizes {}
dict for {flop clock} $domain_of {
  dict incr domain_sizes $clock
}
set counts {}
dict for {clock size} $domain_sizes {
  dict set counts $clock 1
}
for {set chain [dict size $counts]} {$chain < $target_chains} {incr chain} {
  set longest ""
  dict for {clock count} $counts {
    set length [expr {double([dict get $domain_sizes $clock]) / $count}]
    if {$longest eq "" || $length > $best} {
      set longest $clock
      set best $length
    }
  }
  dict incr counts $longest
}
set best_longest 0
dict for {clock count} $counts {
  set best_longest [expr {max($best_longest, int(ceil(double([dict get $domain_sizes $clock]) / $count)))}]
}
set lengths_by_domain {}
set mixed {}
set endings {}
set longest 0
dict for {index members} $chains {
  set clocks [lsort -unique [lmap flop $members {dict get $domain_of [$flop getName]}]]
  if {[llength $clocks] != 1} {
    lappend mixed "chain $index crosses $clocks"
  }
  dict lappend lengths_by_domain [lindex $clocks 0] [llength $members]
  set longest [expr {max($longest, [llength $members])}]

  set last [lindex $members end]
  if {[first_stage $last]} {
    lappend endings "chain $index ends on [$last getName]"
  }
}
judge scan/domains [expr {[llength $mixed] == 0}] \
  [expr {[llength $mixed] ? [join $mixed {; }] : "each chain within one clock domain"}]
set uneven {}
dict for {clock lengths} $lengths_by_domain {
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend uneven "$clock $lengths"
  }
}
judge scan/lengths [expr {[llength $uneven] == 0 && $longest <= $best_longest}] \
  "longest $longest (best split $best_longest); [join [lmap {clock lengths} $lengths_by_domain {string cat $clock " " $lengths}] {; }]"
judge scan/endings [expr {[llength $endings] == 0}] \
  [expr {[llength $endings] ? [join $endings {; }] : "no chain ends on a synchronizer's first stage"}]

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
