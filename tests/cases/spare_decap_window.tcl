read_db $::env(CASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set size [expr {round(200.0 * $dbu)}]
lassign $::env(CASE_WINDOW) column row
set x0 [expr {[$core xMin] + $column * $size}]
set y0 [expr {[$core yMin] + $row * $size}]

set removed 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x >= $x0 && $x < $x0 + $size && $y >= $y0 && $y < $y0 + $size} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "window $column $row at [expr {$x0 / $dbu}], [expr {$y0 / $dbu}] um: $removed decap cells taken out"
write_db $::env(CASE_OUT_DB)
