source flow/settings.tcl
source eco/settings.tcl
source eco/replace.tcl

# The frozen synthesized netlist with the ECO's replacements, so that sign-off
# has a synthesized netlist in the updated kit to compare the layout with.
foreach lef $lef_files {
  read_lef $lef
}
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

lassign [banned_masters $block $kit_update_dir/banned_cells.txt] banned used
lassign [replace_banned $block $banned] changed removed added resized

set left 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned} {
    incr left
  }
}
puts "synthesized netlist: [tcl::mathop::+ 0 {*}[dict values $used]] banned instances, removed $removed, added $added, resized $resized, left $left"
if {$left > 0} {
  error "$left banned instances are left"
}
write_verilog $eco_dir/synth.v
