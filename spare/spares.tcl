# SPARE ISLANDS
# After scan stitching and before detailed placement: islands of spare cells
# on a regular grid over the standard-cell area, fixed in place, so that the
# logic legalizes around them and the stitching never sees them. Every input
# is tied through the island's own tie cells, every output is left free, and
# the cells and tie nets are dont_touch. The list goes to spares.tsv.
source flow/settings.tcl
set_thread_count $threads

read_db $layout_dir/2_2_scan_stitch.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# ROWS
# Row segments by their foot: the band is where rows span the whole core;
# a channel is a run of rows with the same narrower extent beside it.
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set band_rows [lmap seg $segments {
  expr {[lindex $seg 0] == [$core xMin] && [lindex $seg 2] == [$core xMax] ? $seg : [continue]}
}]
if {[llength $band_rows] == 0} {
  error "no row spans the core"
}
set band_bottom [tcl::mathfunc::min {*}[lmap seg $band_rows {lindex $seg 1}]]
set band_top [tcl::mathfunc::max {*}[lmap seg $band_rows {lindex $seg 3}]]
puts "band [um $band_bottom] to [um $band_top] um"

# Channels: rows outside the band that are narrower than the core, grouped
# by extent and side.
set channels {}
foreach seg $segments {
  lassign $seg x0 y0 x1 y1
  if {$x0 == [$core xMin] && $x1 == [$core xMax]} {
    continue
  }
  set side [expr {$y0 >= $band_top ? "north" : "south"}]
  dict lappend channels [list $x0 $x1 $side] $seg
}
# Grid columns across the core, for the band's islands and any strip's.
set width [expr {[$core xMax] - [$core xMin]}]
set columns {}
for {set column 0} {$column < $spare_columns} {incr column} {
  lappend columns [expr {[$core xMin] + round(($column + 0.5) * $width / $spare_columns)}]
}

# Only the narrowest runs are channels; a wider run next to the band (the
# strip beside the middle SRAMs) holds narrower ones and lies within reach of
# the band's islands, unless the level asks for islands there too
# (spare_strip_islands).
set channel_sites {}
set strip_sites {}
dict for {key segs} $channels {
  lassign $key x0 x1 side
  set held {}
  foreach other [dict keys $channels] {
    lassign $other ox0 ox1 oside
    if {$other ne $key && $oside eq $side && $ox0 >= $x0 && $ox1 <= $x1} {
      lappend held [list $ox0 $ox1]
    }
  }
  set bottom [tcl::mathfunc::min {*}[lmap seg $segs {lindex $seg 1}]]
  set top [tcl::mathfunc::max {*}[lmap seg $segs {lindex $seg 3}]]
  if {[llength $held] > 0} {
    if {[info exists spare_strip_islands] && $spare_strip_islands} {
      # Mid-height of the strip, at each grid column that lies clear of the
      # narrower channels it holds.
      foreach x $columns {
        if {$x < $x0 || $x > $x1} {
          continue
        }
        set clear 1
        foreach run $held {
          if {$x >= [lindex $run 0] && $x <= [lindex $run 1]} {
            set clear 0
          }
        }
        if {$clear} {
          set y [expr {$bottom + (($top - $bottom) / 2 / $row_dbu) * $row_dbu}]
          lappend strip_sites [list $x $y]
          puts [format "strip %s %.1f to %.1f um, rows %.1f to %.1f um: island at %.1f, %.1f" \
            $side [um $x0] [um $x1] [um $bottom] [um $top] [um $x] [um $y]]
        }
      }
    }
    continue
  }
  set x [expr {($x0 + $x1) / 2}]
  set depth [expr {round($spare_channel_depth * $dbu)}]
  set y [expr {$side eq "north" ? $bottom + $depth : $top - $depth}]
  lappend channel_sites [list $x $y]
  puts [format "channel %s %.1f to %.1f um, rows %.1f to %.1f um: island at %.1f, %.1f" \
    $side [um $x0] [um $x1] [um $bottom] [um $top] [um $x] [um $y]]
}

# GRID
set sites {}
foreach x $columns {
  foreach share $spare_band_rows {
    lappend sites [list $x [expr {round($band_bottom + $share * ($band_top - $band_bottom))}]]
  }
}
set sites [concat [lsort -integer -index 1 [lsort -integer -index 0 $sites]] $channel_sites [lsort -integer -index 1 [lsort -integer -index 0 $strip_sites]]]

# The row segment that holds a box, or an error.
proc row_at {x0 y0 x1} {
  foreach seg $::segments {
    lassign $seg sx0 sy0 sx1 sy1 orient
    if {$sy0 == $y0 && $sx0 <= $x0 && $x1 <= $sx1} {
      return $seg
    }
  }
  error "no row holds [um $x0] to [um $x1] um at [um $y0] um"
}

# CONTENT
set cells {}
foreach {kind master count tie} $spare_content {
  for {set k 0} {$k < $count} {incr k} {
    lappend cells [list $kind$k $master $tie]
  }
}
# Tie cells: enough of each kind for its inputs at spare_tie_loads each.
set tie_inputs {}
foreach item $cells {
  lassign $item name master tie
  if {$tie eq "none"} {
    continue
  }
  set inputs 0
  foreach mterm [[$db findMaster $master] getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  dict incr tie_inputs $tie $inputs
}
dict for {tie inputs} $tie_inputs {
  set count [expr {int(ceil($inputs / double($spare_tie_loads)))}]
  for {set k 0} {$k < $count} {incr k} {
    lappend cells [list tie$tie$k [dict get $spare_tie_cells $tie] tie]
  }
}

# PLACEMENT
# Cells go in rows of spare_island_width from the island's foot, the block
# centred on its grid point and snapped to sites and rows.
set island_width [expr {round($spare_island_width * $dbu / $site_dbu) * $site_dbu}]
set total 0
foreach item $cells {
  incr total [[$db findMaster [lindex $item 1]] getWidth]
}
set rows_needed [expr {int(ceil(double($total) / $island_width)) + 1}]
set list_file [open $layout_dir/spares.tsv w]
puts $list_file "# Spare cells, written by spare/spares.tcl: instance, cell, island, x and y of the lower left in um, tied pins"
puts $list_file "instance\tcell\tisland\tx_um\ty_um\ttied"
set index 0
set placed 0
foreach site $sites {
  lassign $site cx cy
  set island [format "spare_i%02d" $index]
  set x0 [expr {[$core xMin] + round(double($cx - $island_width / 2 - [$core xMin]) / $site_dbu) * $site_dbu}]
  set y0 [expr {[$core yMin] + round(double($cy - $rows_needed * $row_dbu / 2 - [$core yMin]) / $row_dbu) * $row_dbu}]
  set x $x0
  set y $y0
  set insts {}
  foreach item $cells {
    lassign $item name master_name tie
    set master [$db findMaster $master_name]
    if {$x + [$master getWidth] > $x0 + $island_width} {
      set x $x0
      incr y $row_dbu
    }
    set seg [row_at $x $y [expr {$x + [$master getWidth]}]]
    set inst [odb::dbInst_create $block $master ${island}_$name]
    $inst setOrient [lindex $seg 4]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict set insts $name $inst
    incr x [$master getWidth]
    incr placed
  }

  # Ties: each kind's inputs in turn, spare_tie_loads to a tie cell.
  set tied {}
  set loads {}
  foreach item $cells {
    lassign $item name master_name tie
    if {$tie in {none tie}} {
      continue
    }
    set inst [dict get $insts $name]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set slot [expr {[dict exists $loads $tie] ? [dict get $loads $tie] : 0}]
      set tie_inst [dict get $insts tie$tie[expr {$slot / $spare_tie_loads}]]
      set tie_out [lindex [lmap t [$tie_inst getITerms] {expr {[$t isOutputSignal] ? $t : [continue]}}] 0]
      set net [$tie_out getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$tie_inst getName]_net"]
        $tie_out connect $net
      }
      $iterm connect $net
      dict incr loads $tie
      dict lappend tied $name "[$mterm getName]=[$net getName]"
    }
  }
  # Connected, the cells and their tie nets are kept from every repair.
  dict for {name inst} $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    $inst setDoNotTouch 1
  }
  foreach item $cells {
    lassign $item name master_name tie
    set inst [dict get $insts $name]
    lassign [$inst getLocation] lx ly
    set pins [expr {[dict exists $tied $name] ? [join [dict get $tied $name] ,] : "-"}]
    puts $list_file [format "%s\t%s\t%s\t%.2f\t%.2f\t%s" [$inst getName] $master_name $island [um $lx] [um $ly] $pins]
  }
  puts [format "%s at %.1f, %.1f um: %d cells" $island [um $cx] [um $cy] [dict size $insts]]
  incr index
}
close $list_file
puts "$index islands, $placed spare cells"

global_connect
write_db $layout_dir/2_3_spares.odb
write_def $layout_dir/2_3_spares.def
