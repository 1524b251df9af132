source flow/settings.tcl
set_thread_count $threads

read_db $layout_dir/1_5_pdn.odb
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $sdc_file
source $rc_script
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

# GLOBAL PLACEMENT
# Timing-driven, so that the capture flops of each SRAM are drawn to its read
# pins: after the 7 ns access only about 1.2 ns is left for wire and setup.
global_placement -density $place_density -routability_driven -timing_driven

write_db $layout_dir/2_1_place_global.odb
write_def $layout_dir/2_1_place_global.def
