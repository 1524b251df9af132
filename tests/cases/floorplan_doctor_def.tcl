source flow/settings.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

# NORTH MACRO FLIPPED
set macro [$block findInst u_vc0.u_ram_lo.u_mem]
if {$macro eq "NULL"} {
  set macro [$block findInst u_vc0/u_ram_lo/u_mem]
}
$macro setPlacementStatus PLACED
$macro setOrient MX
$macro setPlacementStatus FIRM

# INGRESS PIN ON THE SOUTH EDGE
set pin [lindex [[$block findBTerm src0_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm src0_valid]]
odb::dbBox_create $pin $layer [expr {$x - 100}] 0 [expr {$x + 100}] 720
$pin setPlacementStatus FIRM

# CHAIN 0 ENDS ON A SYNCHRONIZER FIRST STAGE
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || ![regexp {^(.*_sync)[./]} [$inst getName] -> group]} {
    continue
  }
  set feeder [[[[$inst findITerm D] getNet] getFirstOutput] getInst]
  if {![string match "$group*" [$feeder getName]]} {
    set out [[$block findBTerm {scan_out[0]}] getNet]
    foreach iterm [$out getITerms] {
      if {[$iterm isOutputSignal]} {
        [[$iterm getInst] findITerm A] connect [[$inst findITerm Q] getNet]
      }
    }
    break
  }
}

write_def $::env(DOCTORED_DEF)
