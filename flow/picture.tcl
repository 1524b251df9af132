source flow/settings.tcl

set def_file [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$layout_dir/3_place.def"}]
set image [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$layout_dir/3_place.png"}]
set picture_width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2400}]

foreach lef $lef_files {
  read_lef $lef
}
read_def $def_file

# HIGHLIGHT
if {[info exists ::env(PICTURE_HIGHLIGHT)] && $::env(PICTURE_HIGHLIGHT) ne ""} {
  select -type Inst -name $::env(PICTURE_HIGHLIGHT) -highlight 0
}

# VIEW
# Supply wires are hidden so that cells, macros and pins show.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set border 40.0                         ;# pin markers are drawn outside the die
set area [list [expr {[$die xMin] / double($dbu) - $border}] [expr {[$die yMin] / double($dbu) - $border}] \
  [expr {[$die xMax] / double($dbu) + $border}] [expr {[$die yMax] / double($dbu) + $border}]]
save_image -area $area -width $picture_width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  [file normalize $image]
