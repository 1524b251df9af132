read_db $::env(CASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set island $::env(CASE_ISLAND)
set reach [expr {$::env(CASE_REACH) * $dbu}]
set fanout_limit 8

# ISLAND CENTRE
set boxes {}
foreach inst [$block getInsts] {
  if {[string match ${island}_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $boxes] == 0} {
  error "no cell of $island"
}
set x [expr {([tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 0}]] + [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 2}]]) / 2}]
set y [expr {([tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 1}]] + [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 3}]]) / 2}]

# SCAN ENABLE NETS
set nets {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {$net in $nets} {
    continue
  }
  lappend nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
}

# LOADS ON THE NEAR NETS
set master [[ord::get_db] findMaster sg13g2_nand2_1]
set added 0
set filled 0
foreach net $nets {
  set loads [llength [lmap i [$net getITerms] {expr {[$i isInputSignal] ? $i : [continue]}}]]
  if {$loads >= $fanout_limit} {
    continue
  }
  set near 0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance <= $reach} {
      set near 1
    }
  }
  if {!$near} {
    continue
  }
  incr filled
  for {} {$loads < $fanout_limit} {incr loads} {
    set load [odb::dbInst_create $block $master full_leaf_load_$added]
    $load setLocation $x $y
    $load setPlacementStatus PLACED
    [$load findITerm A] connect $net
    incr added
  }
}
puts "$island: $filled scan_en nets within reach filled with $added loads"
write_db $::env(CASE_OUT_DB)
