source flow/settings.tcl
set_thread_count $threads

read_db $layout_dir/2_1_place_global.odb

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follows a net back through buffers, inverters and clock gates, and gives
# {port NAME}, {pin ITERM} for any other driver, or {none}.
proc source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list port [[lindex $bterms 0] getName]]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      set through [$inst findITerm CLK]
    } elseif {[llength [$master getMTerms]] == 4 && [$master findMTerm A] ne "NULL"} {
      set through [$inst findITerm A]
    } else {
      return [list pin $driver]
    }
    set net [$through getNet]
    if {$net eq "NULL"} {
      return none
    }
  }
  error "no source found within $depth stages"
}

# FLOPS BY DOMAIN
set flops {}
set domain_of {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm D] eq "NULL"} {
    continue
  }
  lassign [source_of [[$inst findITerm CLK] getNet]] kind clock
  if {$kind ne "port" || $clock ni $clock_ports} {
    error "[$inst getName] is not clocked from a clock port"
  }
  dict lappend flops $clock $inst
  dict set domain_of [$inst getName] $clock
}

# FIRST STAGES
# A flop is taken as the first stage of a synchronizer when it lies in a
# vcm_sync instance and is not fed by another flop of that instance, or when
# its D comes from a port, a constant or a flop of another clock domain. The
# second rule also catches the reset synchronizers.
proc sync_instance {name} {
  if {[regexp {^(.*_sync)[./]} $name -> prefix]} {
    return $prefix
  }
  return ""
}

set first_stage {}
set crossing_source {}
dict for {name clock} $domain_of {
  set inst [$block findInst $name]
  lassign [source_of [[$inst findITerm D] getNet]] kind feed
  set feeder [expr {$kind eq "pin" ? [$feed getInst] : ""}]
  set group [sync_instance $name]
  if {$feeder eq ""} {
    set first 1
  } elseif {$group ne ""} {
    set first [expr {[sync_instance [$feeder getName]] ne $group}]
  } elseif {[dict exists $domain_of [$feeder getName]]} {
    set first [expr {[dict get $domain_of [$feeder getName]] ne $clock}]
  } else {
    set inputs [lsearch -all [lmap mterm [[$feeder getMaster] getMTerms] {$mterm getIoType}] INPUT]
    set first [expr {[llength $inputs] == 0}]
  }
  if {$first} {
    dict set first_stage $name 1
    if {$feeder ne "" && [dict exists $domain_of [$feeder getName]] && [dict get $domain_of [$feeder getName]] ne $clock} {
      dict set crossing_source [$feeder getName] 1
    }
  }
}
# A level may also keep the flops that launch a crossing off the chain ends
# (scan_ends_off_crossings): the wire from a chain's last flop to its scan_out
# pin loads that bit alone and widens the spread of its crossing code.
set ends_off_crossings [expr {[info exists scan_ends_off_crossings] && $scan_ends_off_crossings}]

# CHAINS PER DOMAIN
# Each chain in turn goes to the domain whose chains are longest now.
set chains_of {}
dict for {clock members} $flops {
  dict set chains_of $clock 1
}
for {set chain [dict size $chains_of]} {$chain < $scan_chains} {incr chain} {
  set longest ""
  dict for {clock count} $chains_of {
    set length [expr {double([llength [dict get $flops $clock]]) / $count}]
    if {$longest eq "" || $length > $best} {
      set longest $clock
      set best $length
    }
  }
  dict incr chains_of $longest
}

# ORDER BY LOCATION
# A domain is cut into horizontal bands of equal count, one for each chain. Each
# chain runs east along the upper half of its band and back west along the
# lower half, so that both ends lie near the scan pins on the west edge.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chains {}
dict for {clock members} $flops {
  set placed [lmap inst $members {list $inst {*}[centre $inst]}]
  set placed [lsort -integer -index 2 $placed]
  set count [dict get $chains_of $clock]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * [llength $placed] / $count}]
    set last [expr {($band + 1) * [llength $placed] / $count - 1}]
    set members [lrange $placed $first $last]
    set half [expr {[llength $members] / 2}]
    set lower [lsort -integer -decreasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set upper [lsort -integer -increasing -index 1 [lrange $members $half end]]
    set order [lmap item [concat $upper $lower] {lindex $item 0}]
    set mean_y [expr {([lindex $members 0 2] + [lindex $members end 2]) / 2}]
    lappend chains [list $mean_y $clock $order]
  }
}
set chains [lsort -integer -index 0 $chains]

# STITCH
proc q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

proc drop_if_unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getBTerms]] == 0} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}

set report [open $layout_dir/scan_chains.rpt w]
set index 0
foreach chain $chains {
  lassign $chain mean_y clock order

  # A chain must not end on a synchronizer stage, since every stage but the last
  # may feed only the next one: move the last other flop to the end.
  for {set end [expr {[llength $order] - 1}]} {$end >= 0} {incr end -1} {
    set name [[lindex $order $end] getName]
    if {![dict exists $first_stage $name] && [sync_instance $name] eq ""
        && !($ends_off_crossings && [dict exists $crossing_source $name])} {
      break
    }
  }
  if {$end < 0} {
    error "chain $index holds only synchronizer stages"
  }
  set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

  set scan_in [$block findBTerm "$scan_in_port\[$index\]"]
  set scan_out [$block findBTerm "$scan_out_port\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no port $scan_in_port\[$index\] or $scan_out_port\[$index\]"
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "$scan_in_port\[$index\]"]
    $scan_in connect $previous
  }
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [q_net $inst]
  }

  # The output was tied low: feed its buffer from the chain instead.
  set out_net [$scan_out getNet]
  set driver [driver_of $out_net]
  set tie ""
  if {$driver ne "" && [[$driver getInst] findITerm A] ne "NULL" && [llength [[[$driver getInst] getMaster] getMTerms]] == 4} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input connect $previous
    if {$tie_net ne "NULL" && [driver_of $tie_net] ne ""} {
      set tie [[driver_of $tie_net] getInst]
    }
  } else {
    if {$driver ne ""} {
      set tie [$driver getInst]
      if {[llength [$out_net getITerms]] > 1} {
        $scan_out disconnect
        set out_net [odb::dbNet_create $block "$scan_out_port\[$index\]_chain"]
        $scan_out connect $out_net
      } else {
        $driver disconnect
      }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    lassign [centre [lindex $order end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  if {$tie ne ""} {
    drop_if_unused $tie
  }

  puts $report [format "chain %d  %-12s %5d flops  first %s  last %s" $index $clock [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr index
}
puts $report "[dict size $first_stage] first stages kept off the chain ends"
if {$ends_off_crossings} {
  puts $report "[dict size $crossing_source] crossing sources kept off the chain ends"
}
close $report
puts [exec cat $layout_dir/scan_chains.rpt]

# SUPPLIES OF NEW CELLS
global_connect

write_db $layout_dir/2_2_scan_stitch.odb
write_def $layout_dir/2_2_scan_stitch.def
