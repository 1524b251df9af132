source flow/settings.tcl
set_thread_count $threads

read_db $layout_dir/1_4_pins.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal5 is used only over the SRAMs. Over the rows its straps would block the
# via stacks from the Metal1 rails to TopMetal1, and the rails need nothing
# more, because the TopMetal1 straps are fed along their whole length.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch -offset [expr {$strap_tm1_pitch / 4.0}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAM supplies are upright Metal4 pins over the whole macro, so Metal5
# straps across each macro pick them up and hand them to TopMetal1.
define_pdn_grid -name sram -macro -cells [list $sram_2p $sram_1p]
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_m5_width -pitch $macro_strap_m5_pitch -offset [expr {$macro_strap_m5_pitch / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $layout_dir/1_5_pdn.odb
write_def $layout_dir/1_5_pdn.def
