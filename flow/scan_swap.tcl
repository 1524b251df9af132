source flow/settings.tcl
set_thread_count $threads

read_db $layout_dir/1_1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# SWAP FLOPS
# Each flop is rebuilt under its own name on the scan twin, so that register
# names still match the netlist. SCD stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $master_name]]
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $pins {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  incr swapped
}

# ANY FLOP LEFT
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set flop [expr {[$master findMTerm D] ne "NULL" && [$master findMTerm CLK] ne "NULL"}]
  if {[$master isSequential] && $flop && [$master findMTerm SCE] eq "NULL"} {
    error "[$inst getName] ([$master getName]) has no scan twin"
  }
}
puts "swapped $swapped flops for their scan twins"

write_db $layout_dir/1_2_scan_swap.odb
write_def $layout_dir/1_2_scan_swap.def
