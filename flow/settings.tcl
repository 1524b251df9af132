# COMMON
set design dabke_vcm
set threads 8
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
set netlist [expr {[info exists ::env(LAYOUT_NETLIST)] ? $::env(LAYOUT_NETLIST) : "build/synth/dabke_vcm.v"}]
set sdc_file [expr {[info exists ::env(LAYOUT_SDC)] ? $::env(LAYOUT_SDC) : "constraints/func.sdc"}]

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_2p RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_1p RM_IHPSG13_1P_512x64_c2_bm_bist
set lef_files [list \
  $platform_dir/lef/sg13g2_tech.lef \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $sram_dir/lef/$sram_2p.lef \
  $sram_dir/lef/$sram_1p.lef]
set slow_libs [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_dir/lib/${sram_2p}_slow_1p08V_125C.lib \
  $sram_dir/lib/${sram_1p}_slow_1p08V_125C.lib]
set rc_script $platform_dir/setRC.tcl
set site CoreSite
set row_height 3.78
set site_width 0.48

# FLOORPLAN
set utilization 0.53
set aspect_ratio 4.0                    ;# die width over die height
# Room for the pins and their first turn into the core, rounded to whole sites
# and rows so that sites, rows and tracks start in step from the die corner.
set core_margin_x 10.08                 ;# 21 sites
set core_margin_y 11.34                 ;# 3 rows
set frozen_die {}                       ;# {width height} once the outline is frozen
set track_pitch_x 0.48
set track_pitch_y 0.42
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# SCAN
set scan_chains 8
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en
set test_controls {scan_en test_mode}
set test_values {func 0 shift 1}        ;# case analysis of the test controls by mode
set scan_in_port scan_in
set scan_out_port scan_out
set scan_out_buffer sg13g2_buf_2
set clock_ports {clk_core clk_ingress clk_reg}

# MACROS
set macro_halo 40.0
set north_orient R0
set south_orient MX
set macro_pair_gap 4.8                  ;# between the low and high halves of a VC buffer

# PINS
set pin_layers_vertical {Metal2 Metal4}
set pin_layers_horizontal {Metal3}
set pin_pitch_vertical 0.96             ;# alternate layers, so each layer gets four tracks a pin
set pin_pitch_horizontal 0.84
set pin_group_space 10.0

# POWER GRID
# At this pitch the placed design drops about 0.3% on each rail at 70 mW, and
# twice the pitch gave 0.9%, so most of the 3% is left to the chip's grid above.
set rail_width 0.44
set strap_tm1_width 2.2
set strap_tm1_pitch 100.8
set macro_strap_m5_width 1.6
set macro_strap_m5_pitch 25.2

# PLACEMENT
set min_signal_layer Metal2
set max_signal_layer Metal5
set place_density 0.60
set port_buffer_cell sg13g2_buf_2
set ocv_derate 0.05
