source flow/settings.tcl
source flow/route_check.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(FINAL_DEF)
set block [ord::get_db_block]

# AN ANTENNA DIODE TAKEN OFF ITS NET
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $antenna_cell} {
    [$inst findITerm A] disconnect
    break
  }
}

# A ROUTED CELL MOVED ONTO ITS NEIGHBOUR
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_nand2_1"} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 2 * round($site_width * [$block getDbUnitsPerMicron])}] $y
    break
  }
}

lassign [route_violations $::env(REPORT_PREFIX)] markers antennas
if {$markers > 0 || $antennas > 0} {
  error "route check: $markers router violations, $antennas antenna violations"
}
