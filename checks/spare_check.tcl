# LIMITS
set spare_share_goal 1.0               ;# percent of the placed standard cells
set island_reach 300.0                 ;# um, Manhattan, cell centre to island centre
set logic_reach 150.0                  ;# um, a clock's register this near makes the clock's nets a need
set free_load_reach 150.0              ;# um, Manhattan, island centre to the nearest pin of the net
set fanout_limit 8
set decap_goal 50.0                    ;# percent of the free row area, whole block
set decap_window_goal 25.0             ;# percent, in every window that has free area
set window_size 200.0                  ;# um
# um2; a level with another area goal gives it in LOGIC_AREA_GOAL
set logic_area_goal [expr {[info exists ::env(LOGIC_AREA_GOAL)] && $::env(LOGIC_AREA_GOAL) ne "" ? $::env(LOGIC_AREA_GOAL) : 768780.0}]
set island_content {sdfrbp 2 mux2 2 nand2 2 nor2 2 and2 2 or2 2 inv 2 buf 2 antennanp 4}
set logic_kinds {sdfrbp mux2 nand2 nor2 and2 or2 inv buf}
set tie_kinds {tielo tiehi}
set decap_pattern sg13g2_decap_*
set fill_pattern sg13g2_fill_*
set clock_ports {clk_core clk_ingress clk_reg}
set scan_enable_port scan_en

# INPUTS
set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
set list_file [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : ""}]
set parts [expr {[info exists ::env(CHECK_PART)] ? $::env(CHECK_PART) : "spares free_loads decap logic_area"}]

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
proc stop {text} {
  puts "FAIL spare_check: $text"
  exit 1
}
proc some {items} {
  return "[llength $items], such as [join [lrange $items 0 2] {; }]"
}

if {$db_file eq "" || ![file exists $db_file]} {
  stop "no database at '$db_file'"
}
if {$list_file eq "" || ![file exists $list_file]} {
  stop "no spare list at '$list_file'"
}
read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  stop "no block in $db_file"
}
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# SPARE LIST
# Columns: instance, cell, island, x and y of the lower left in um, tied pins.
set listed {}
set handle [open $list_file]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  if {[string trim $line] eq "" || [string match "#*" $line] || [string match "instance\t*" $line]} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    stop "$list_file line $number has [llength $fields] columns, not 6: $line"
  }
  lassign $fields name cell island
  dict set listed $name [list $cell $island]
}
close $handle
if {[dict size $listed] == 0} {
  stop "$list_file lists no spare cell"
}

# CELLS
proc kind_of {master_name} {
  regsub {^sg13g2_} $master_name {} kind
  regsub {_[0-9]+$} $kind {} kind
  return $kind
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

set macros {}
set decaps {}
set logic {}
set spare_insts {}
set placed_cells 0
set area_of {logic 0.0 spare 0.0 decap 0.0 fill 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[string match $decap_pattern $master_name]} {
    lappend decaps $inst
    dict set area_of decap [expr {[dict get $area_of decap] + [area $inst]}]
  } elseif {[string match $fill_pattern $master_name]} {
    dict set area_of fill [expr {[dict get $area_of fill] + [area $inst]}]
  } elseif {[dict exists $listed [$inst getName]]} {
    incr placed_cells
    dict set spare_insts [$inst getName] $inst
    dict set area_of spare [expr {[dict get $area_of spare] + [area $inst]}]
  } else {
    incr placed_cells
    lappend logic $inst
    dict set area_of logic [expr {[dict get $area_of logic] + [area $inst]}]
  }
}

# ISLANDS
# An island is the bounding box of its listed cells in the layout.
set island_boxes {}
dict for {name inst} $spare_insts {
  set island [lindex [dict get $listed $name] 1]
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $island_boxes $island]} {
    lassign [dict get $island_boxes $island] x0 y0 x1 y1
    set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  dict set island_boxes $island $corners
}
set island_centres {}
dict for {island box} $island_boxes {
  lassign $box x0 y0 x1 y1
  dict set island_centres $island [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
if {[dict size $island_centres] == 0} {
  stop "no listed spare cell is in $db_file"
}

# NETS
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}
proc is_flop {master} {
  return [expr {[$master findMTerm D] ne "NULL" && [$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"}]
}
proc outputs_of {inst} {
  return [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
}
proc drivers_of {net} {
  set found [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? "pin $iterm" : [continue]}}]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      lappend found "port $bterm"
    }
  }
  return $found
}
proc load_count {net} {
  set count [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

# Loads of a net seen through buffers and inverters: pins of other cells and output ports.
proc loads_through {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_repeater [$iterm getInst]]} {
        lappend pending {*}[outputs_of [$iterm getInst]]
      } else {
        lappend found [list pin $iterm]
      }
    }
  }
  return $found
}

# SCAN CHAINS
# From each scan_in port, SCD to Q, through buffers, to its scan_out port.
set on_chain {}
set spares_on_chain {}
set chain_faults {}
set chain_count 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  incr chain_count
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set members 0
  while {$net ne "NULL"} {
    set next {}
    set ended 0
    foreach load [loads_through $net] {
      lassign $load kind object
      if {$kind eq "port" && [string match {scan_out\[*} $object]} {
        set ended 1
      } elseif {$kind eq "pin" && [[$object getMTerm] getName] eq "SCD"} {
        set flop [$object getInst]
        if {[dict exists $listed [$flop getName]]} {
          lappend spares_on_chain "[$flop getName] on chain $index after $members flops"
        } else {
          lappend next $flop
        }
      }
    }
    if {$ended} {
      break
    }
    if {[llength $next] != 1} {
      lappend chain_faults "chain $index splits or stops after $members flops"
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $on_chain [$flop getName]]} {
      lappend chain_faults "chain $index meets [$flop getName] twice"
      break
    }
    dict set on_chain [$flop getName] $index
    incr members
    set net [[$flop findITerm Q] getNet]
  }
}

# TIE NETS
# A spare input is held when its net has exactly one driver, a listed tie cell of its island.
set tie_nets {}
dict for {name inst} $spare_insts {
  if {[kind_of [[$inst getMaster] getName]] in $tie_kinds} {
    foreach net [outputs_of $inst] {
      dict set tie_nets [$net getName] [lindex [dict get $listed $name] 1]
    }
  }
}

if {"spares" in $parts} {
  # SPARES: LIST AGAINST LAYOUT
  set missing {}
  dict for {name item} $listed {
    lassign $item cell island
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend missing "$name is not in the layout"
    } elseif {[[$inst getMaster] getName] ne $cell} {
      lappend missing "$name is [[$inst getMaster] getName], listed as $cell"
    }
  }
  judge spares/list [expr {[llength $missing] == 0}] \
    [expr {[llength $missing] ? [some $missing] : "[dict size $listed] listed cells in the layout with their listed masters"}]

  set unlisted {}
  foreach inst $logic {
    if {[is_flop [$inst getMaster]] && ![dict exists $on_chain [$inst getName]]} {
      lappend unlisted [$inst getName]
    }
  }
  judge spares/unlisted [expr {[llength $unlisted] == 0 && [llength $chain_faults] == 0}] \
    [expr {[llength $unlisted] || [llength $chain_faults] ? "flops on no chain and not in the list: [some [concat $chain_faults $unlisted]]" \
      : "every flop off the $chain_count chains is listed"}]

  # SPARES: COUNT BY KIND
  set totals {}
  set contents {}
  dict for {name inst} $spare_insts {
    set kind [kind_of [[$inst getMaster] getName]]
    dict incr totals $kind
    dict incr contents "[lindex [dict get $listed $name] 1] $kind"
  }
  set short {}
  dict for {island box} $island_boxes {
    foreach {kind count} $island_content {
      set held [expr {[dict exists $contents "$island $kind"] ? [dict get $contents "$island $kind"] : 0}]
      if {$held < $count} {
        lappend short "$island has $held $kind of $count"
      }
    }
    set ties 0
    foreach kind $tie_kinds {
      incr ties [expr {[dict exists $contents "$island $kind"] ? [dict get $contents "$island $kind"] : 0}]
    }
    if {$ties == 0} {
      lappend short "$island has no tie cell"
    }
  }
  judge spares/count [expr {[llength $short] == 0}] \
    "[dict size $spare_insts] cells in [dict size $island_boxes] islands: [join [lmap {kind count} [lsort -stride 2 $totals] {string cat $kind " " $count}] {, }][expr {[llength $short] ? "; short: [some $short]" : ""}]"

  # SPARES: SHARE
  set logic_spares 0
  dict for {kind count} $totals {
    if {$kind in $logic_kinds} {
      incr logic_spares $count
    }
  }
  set share [expr {100.0 * $logic_spares / max($placed_cells, 1)}]
  judge spares/share [expr {$share >= $spare_share_goal}] \
    [format "%d logic spares (flops, gates, muxes, inverters, buffers) are %.2f%% of %d placed standard cells, spares included and decap and fill not, goal %.1f%%" \
      $logic_spares $share $placed_cells $spare_share_goal]

  # SPARES: REACH
  # Every standard cell but spares, decap and fill, tap buffers included.
  set farthest 0
  set farthest_cell ""
  foreach inst $logic {
    lassign [centre $inst] x y
    set nearest ""
    dict for {island point} $island_centres {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set nearest_island $island
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_cell "[$inst getName] ($nearest_island)"
    }
  }
  judge spares/reach [expr {[um $farthest] <= $island_reach}] \
    [format "farthest of %d logic cells %.1f um from its nearest island, %s, Manhattan from cell centre to island centre, goal %.0f um" \
      [llength $logic] [um $farthest] $farthest_cell $island_reach]

  # SPARES: INPUTS TIED
  set loose {}
  set inputs 0
  dict for {name inst} $spare_insts {
    set kind [kind_of [[$inst getMaster] getName]]
    if {$kind eq "antennanp" || $kind in $tie_kinds} {
      continue
    }
    set island [lindex [dict get $listed $name] 1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr inputs
      set pin "$name/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend loose "$pin on no net"
        continue
      }
      set drivers [drivers_of $net]
      if {[llength $drivers] != 1 || ![dict exists $tie_nets [$net getName]] || [dict get $tie_nets [$net getName]] ne $island} {
        lappend loose "$pin on [$net getName], not a tie net of $island alone"
      }
    }
  }
  judge spares/tied [expr {[llength $loose] == 0 && $inputs > 0}] \
    [expr {[llength $loose] ? [some $loose] : "$inputs inputs each on a net driven by a tie cell of its own island alone"}]

  # SPARES: OUTPUTS FREE
  set busy {}
  set outputs 0
  dict for {name inst} $spare_insts {
    set kind [kind_of [[$inst getMaster] getName]]
    if {$kind in $tie_kinds} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND}} {
        continue
      }
      set pin "$name/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {$kind eq "antennanp"} {
        if {$net ne "NULL"} {
          lappend busy "diode $pin on [$net getName]"
        }
      } elseif {[$iterm isOutputSignal]} {
        incr outputs
        if {$net ne "NULL" && [load_count $net] > 0} {
          lappend busy "$pin drives [$net getName] with [load_count $net] loads"
        }
      }
    }
  }
  judge spares/outputs [expr {[llength $busy] == 0}] \
    [expr {[llength $busy] ? [some $busy] : "$outputs spare outputs drive no load and every diode pin is free"}]

  # SPARES: OFF THE CHAINS AND TREES
  set chained $spares_on_chain
  set clocked {}
  set flops 0
  dict for {name inst} $spare_insts {
    if {![is_flop [$inst getMaster]]} {
      continue
    }
    incr flops
    foreach pin {SCD D SCE} {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" || ![dict exists $tie_nets [$net getName]]} {
        lappend chained "$name/$pin is not tied"
      }
    }
    foreach pin {Q Q_N} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
        lappend chained "$name/$pin drives [[$iterm getNet] getName]"
      }
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || ![dict exists $tie_nets [$net getName]]} {
      lappend clocked "$name/CLK is not tied"
    }
  }
  judge spares/scan [expr {[llength $chained] == 0 && $flops > 0}] \
    [expr {[llength $chained] ? [some $chained] : "$flops spare flops with SCD, D and SCE tied and Q free, none met on the $chain_count chains"}]
  judge spares/clock [expr {[llength $clocked] == 0 && $flops > 0}] \
    [expr {[llength $clocked] ? [some $clocked] : "$flops spare flops with CLK tied"}]

  # SPARES: KEPT FROM REPAIR
  set touchable {}
  dict for {name inst} $spare_insts {
    if {![$inst isDoNotTouch]} {
      lappend touchable $name
    }
  }
  dict for {net_name island} $tie_nets {
    if {![[$block findNet $net_name] isDoNotTouch]} {
      lappend touchable $net_name
    }
  }
  judge spares/dont_touch [expr {[llength $touchable] == 0}] \
    [expr {[llength $touchable] ? "not dont_touch: [some $touchable]" : "[dict size $spare_insts] cells and [dict size $tie_nets] tie nets"}]

  judge spares [expr {$failed == 0}] [expr {$failed ? "$failed of [expr {$passed + $failed}] spare checks failed" : \
    [format "%d spares in %d islands, logic spares %.2f%% of placed cells, farthest logic cell %.1f um from an island, none on a chain or a clock" \
      [dict size $spare_insts] [dict size $island_boxes] $share [um $farthest]]}]
}

if {"free_loads" in $parts} {
  # FREE LOADS: CLOCK NETS AND REGISTERS
  # Ungated clock nets run from the port through buffers and inverters only;
  # the registers of a clock include those behind its clock gates.
  set nets_of {}
  set registers {}
  set clock_of {}
  foreach clock $clock_ports {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      stop "no clock port $clock"
    }
    set pending [list [list [$port getNet] 0]]
    set seen {}
    while {[llength $pending] > 0} {
      set pending [lassign $pending item]
      lassign $item net gated
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      if {!$gated} {
        dict lappend nets_of clk:$clock $net
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[dict exists $listed [$inst getName]]} {
          continue
        }
        if {[$master findMTerm GCLK] ne "NULL"} {
          foreach out [outputs_of $inst] {
            lappend pending [list $out 1]
          }
        } elseif {[is_repeater $inst]} {
          foreach out [outputs_of $inst] {
            lappend pending [list $out $gated]
          }
        } elseif {[is_flop $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          dict lappend registers $clock $inst
          dict set clock_of [$inst getName] $clock
        }
      }
    }
    if {![dict exists $registers $clock]} {
      stop "no register on $clock"
    }
  }

  # FREE LOADS: SYNCHRONIZED RESETS
  # Back from each register's RESET_B through buffers and inverters to the
  # cell that drives the reset, then forward from it through buffers and
  # inverters: every net reached is that clock's reset. A reset that leads
  # back to a port is the synchronizer's own input and does not count.
  set roots {}
  set root_of {}
  dict for {clock insts} $registers {
    foreach inst $insts {
      set iterm [$inst findITerm RESET_B]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set path {}
      set root ""
      for {set depth 0} {$depth < 64} {incr depth} {
        if {[dict exists $root_of $net]} {
          set root [dict get $root_of $net]
          break
        }
        lappend path $net
        set drivers [drivers_of $net]
        if {[llength $drivers] != 1 || [lindex $drivers 0 0] eq "port"} {
          set root none
          break
        }
        set driver [[lindex $drivers 0 1] getInst]
        if {![is_repeater $driver]} {
          set root $driver
          break
        }
        set net [[lindex [lmap i [$driver getITerms] {expr {[$i isInputSignal] ? $i : [continue]}}] 0] getNet]
      }
      foreach step $path {
        dict set root_of $step $root
      }
      # A tie cell on RESET_B is a register without reset, not a reset.
      if {$root ne "none" && $root ne "" && [kind_of [[$root getMaster] getName]] ni $tie_kinds} {
        dict set roots $clock [$root getName] $root
      }
    }
  }
  dict for {clock named} $roots {
    set pending {}
    dict for {name root} $named {
      lappend pending {*}[outputs_of $root]
    }
    set seen {}
    while {[llength $pending] > 0} {
      set pending [lassign $pending net]
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      dict lappend nets_of rst:$clock $net
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]] && ![dict exists $listed [[$iterm getInst] getName]]} {
          lappend pending {*}[outputs_of [$iterm getInst]]
        }
      }
    }
    puts "rst:$clock from [join [dict keys $named] {, }]: [llength [dict get $nets_of rst:$clock]] nets"
  }

  # FREE LOADS: SCAN ENABLE
  set port [$block findBTerm $scan_enable_port]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    stop "no port $scan_enable_port"
  }
  set pending [list [$port getNet]]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    dict lappend nets_of $scan_enable_port $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]] && ![dict exists $listed [[$iterm getInst] getName]]} {
        lappend pending {*}[outputs_of [$iterm getInst]]
      }
    }
  }

  # FREE LOADS: NETS WITH ROOM
  # Fewer loads than the fanout limit, not dont_touch (the fixed clock trunk)
  # and no spare tie net. Each keeps the centres of the cells on its pins.
  set room {}
  dict for {kind nets} $nets_of {
    set kept 0
    foreach net $nets {
      if {[$net isDoNotTouch] || [dict exists $tie_nets [$net getName]]} {
        continue
      }
      set loads [load_count $net]
      if {$loads >= $fanout_limit} {
        continue
      }
      set points [lmap iterm [$net getITerms] {centre [$iterm getInst]}]
      dict lappend room $kind [list [$net getName] $loads $points]
      incr kept
    }
    puts "$kind: [llength $nets] nets, $kept with fewer than $fanout_limit loads"
  }

  # FREE LOADS: EACH ISLAND
  set worst 0
  set worst_item ""
  set needs 0
  set misses 0
  set reach_dbu [expr {$free_load_reach * $dbu}]
  dict for {island point} $island_centres {
    lassign $point x y
    set kinds [list $scan_enable_port]
    foreach clock $clock_ports {
      set closest ""
      foreach inst [dict get $registers $clock] {
        lassign [centre $inst] rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$closest eq "" || $distance < $closest} {
          set closest $distance
        }
      }
      if {[um $closest] <= $logic_reach} {
        lappend kinds clk:$clock rst:$clock
      }
    }
    foreach kind $kinds {
      incr needs
      set best ""
      if {[dict exists $room $kind]} {
        foreach item [dict get $room $kind] {
          lassign $item net_name loads points
          foreach p $points {
            set distance [expr {abs([lindex $p 0] - $x) + abs([lindex $p 1] - $y)}]
            if {$best eq "" || $distance < $best} {
              set best $distance
              set best_net "$net_name, $loads loads"
            }
          }
        }
      }
      if {$best eq ""} {
        incr misses
        judge free_loads/$island/$kind 0 "no net of the kind has fewer than $fanout_limit loads"
        continue
      }
      judge free_loads/$island/$kind [expr {$best <= $reach_dbu}] [format "%.1f um to %s" [um $best] $best_net]
      if {$best > $reach_dbu} {
        incr misses
      }
      if {$best >= $worst} {
        set worst $best
        set worst_item "$island $kind"
      }
    }
  }
  judge free_loads [expr {$misses == 0 && $needs > 0}] \
    [format "%d of %d island and net kinds have a net with fewer than %d loads within %.0f um, farthest %.1f um (%s), Manhattan from island centre to the centre of a cell on the net" \
      [expr {$needs - $misses}] $needs $fanout_limit $free_load_reach [um $worst] $worst_item]
}

if {"decap" in $parts} {
  # DECAP: FREE ROW AREA
  # Free is row area under no cell but decap and fill, no macro and no hard
  # blockage, so the decap cells stand on free area. Edge windows are cut at
  # the core.
  set core [$block getCoreArea]
  set window [expr {round($window_size * $dbu)}]
  set columns [expr {int(ceil(double([$core dx]) / $window))}]
  set window_rows [expr {int(ceil(double([$core dy]) / $window))}]
  set occupied {}
  set decap_spans {}
  foreach inst [concat $logic [dict values $spare_insts]] {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
  foreach inst $decaps {
    set box [$inst getBBox]
    dict lappend decap_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set hard {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Adds the area of a span of a row to the windows it crosses.
  proc add_span {table_name x0 x1 y0 y1} {
    upvar $table_name table
    global core window
    if {$x1 <= $x0} {
      return
    }
    for {set column [expr {($x0 - [$core xMin]) / $window}]} {[$core xMin] + $column * $window < $x1} {incr column} {
      set wx0 [expr {[$core xMin] + $column * $window}]
      set dx [expr {min($x1, $wx0 + $window) - max($x0, $wx0)}]
      for {set row [expr {($y0 - [$core yMin]) / $window}]} {[$core yMin] + $row * $window < $y1} {incr row} {
        set wy0 [expr {[$core yMin] + $row * $window}]
        set dy [expr {min($y1, $wy0 + $window) - max($y0, $wy0)}]
        if {$dx > 0 && $dy > 0} {
          set before [expr {[dict exists $table "$column $row"] ? [dict get $table "$column $row"] : 0.0}]
          dict set table "$column $row" [expr {$before + double($dx) * $dy}]
        }
      }
    }
  }

  set free_table {}
  set decap_table {}
  set free_area 0.0
  set decap_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set spans [expr {[dict exists $occupied $y0] ? [dict get $occupied $y0] : {}}]
    foreach item $hard {
      lassign $item hx0 hy0 hx1 hy1
      if {$hy0 < $y1 && $y0 < $hy1} {
        lappend spans [list $hx0 $hx1]
      }
    }
    lappend spans [list [$box xMax] [$box xMax]]
    set x [$box xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span sx0 sx1
      set sx0 [expr {min(max($sx0, [$box xMin]), [$box xMax])}]
      set sx1 [expr {min(max($sx1, [$box xMin]), [$box xMax])}]
      if {$sx0 > $x} {
        add_span free_table $x $sx0 $y0 $y1
        set free_area [expr {$free_area + double($sx0 - $x) * ($y1 - $y0)}]
      }
      set x [expr {max($x, $sx1)}]
    }
    if {[dict exists $decap_spans $y0]} {
      foreach span [dict get $decap_spans $y0] {
        lassign $span sx0 sx1
        set sx0 [expr {max($sx0, [$box xMin])}]
        set sx1 [expr {min($sx1, [$box xMax])}]
        if {$sx1 > $sx0} {
          add_span decap_table $sx0 $sx1 $y0 $y1
          set decap_area [expr {$decap_area + double($sx1 - $sx0) * ($y1 - $y0)}]
        }
      }
    }
  }
  set share [expr {$free_area > 0 ? 100.0 * $decap_area / $free_area : 0.0}]
  judge decap/overall [expr {$free_area > 0 && $share >= $decap_goal}] \
    [format "%.0f um2 of decap on %.0f um2 of free row area, %.1f%%, goal %.0f%%" \
      [expr {$decap_area / $dbu / $dbu}] [expr {$free_area / $dbu / $dbu}] $share $decap_goal]

  # DECAP: WINDOWS
  set worst ""
  set skipped {}
  set under {}
  set judged 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $window_rows} {incr row} {
      set key "$column $row"
      set free [expr {[dict exists $free_table $key] ? [dict get $free_table $key] : 0.0}]
      set taken [expr {[dict exists $decap_table $key] ? [dict get $decap_table $key] : 0.0}]
      set origin [format "(%.0f, %.0f)" [um [expr {[$core xMin] + $column * $window}]] [um [expr {[$core yMin] + $row * $window}]]]
      if {$free <= 0} {
        lappend skipped $origin
        continue
      }
      incr judged
      set window_share [expr {100.0 * $taken / $free}]
      if {$window_share < $decap_window_goal} {
        lappend under [format "%s %.1f%% of %.0f um2" $origin $window_share [expr {$free / $dbu / $dbu}]]
      }
      if {$worst eq "" || $window_share < $worst} {
        set worst $window_share
        set worst_detail [format "%s: %.0f of %.0f um2" $origin [expr {$taken / $dbu / $dbu}] [expr {$free / $dbu / $dbu}]]
      }
    }
  }
  puts "decap windows: [expr {$columns * $window_rows}] of $window_size um from the core corner, $judged with free area, [llength $skipped] without free area skipped: [join $skipped {, }]"
  judge decap/window [expr {$judged > 0 && $worst >= $decap_window_goal}] \
    [format "worst of %d windows %.1f%% at %s, goal %.0f%%%s" $judged $worst $worst_detail $decap_window_goal \
      [expr {[llength $under] ? "; [llength $under] under the goal: [join $under {, }]" : ""}]]
  judge decap [expr {$free_area > 0 && $share >= $decap_goal && $judged > 0 && $worst >= $decap_window_goal}] \
    [format "%.1f%% of the free row area overall, %.1f%% in the worst %.0f um window, %d decap cells" $share $worst $window_size [llength $decaps]]
}

if {"logic_area" in $parts} {
  # LOGIC AREA
  set logic_area [dict get $area_of logic]
  judge logic_area [expr {$logic_area > 0 && $logic_area <= $logic_area_goal}] \
    [format "%.0f um2 of standard cells without spares (%.0f um2), decap (%.0f um2) and fill (%.0f um2), goal %.0f um2" \
      $logic_area [dict get $area_of spare] [dict get $area_of decap] [dict get $area_of fill] $logic_area_goal]
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
