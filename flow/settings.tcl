# COMMON
set design dabke_vcm
set threads 8
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
set netlist [expr {[info exists ::env(LAYOUT_NETLIST)] ? $::env(LAYOUT_NETLIST) : "build/synth/dabke_vcm.v"}]
set sdc_file [expr {[info exists ::env(LAYOUT_SDC)] ? $::env(LAYOUT_SDC) : "constraints/func.sdc"}]
set shift_sdc_file [expr {[info exists ::env(LAYOUT_SHIFT_SDC)] ? $::env(LAYOUT_SHIFT_SDC) : "constraints/shift.sdc"}]
# A level with stages of its own between the frozen ones names the databases
# that detailed placement, global routing and detailed routing start from.
set place_from [expr {[info exists ::env(PLACE_FROM)] && $::env(PLACE_FROM) ne "" ? $::env(PLACE_FROM) : "2_2_scan_stitch"}]
set groute_from [expr {[info exists ::env(GROUTE_FROM)] && $::env(GROUTE_FROM) ne "" ? $::env(GROUTE_FROM) : "4_1_cts"}]
set route_from [expr {[info exists ::env(ROUTE_FROM)] && $::env(ROUTE_FROM) ne "" ? $::env(ROUTE_FROM) : "5_1_groute"}]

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
# The kit has no SRAM view at -40 C, so the fast corner takes the -55 C one.
set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_dir/lib/${sram_2p}_fast_1p32V_m55C.lib \
  $sram_dir/lib/${sram_1p}_fast_1p32V_m55C.lib]
set typ_libs [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_dir/lib/${sram_2p}_typ_1p20V_25C.lib \
  $sram_dir/lib/${sram_1p}_typ_1p20V_25C.lib]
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
# Frozen at RTL freeze from 510,309 um2 of cells, 100,242 um2 of scan increase and
# 1,505,406 um2 of macros at 53%: the computation above gives this die exactly.
set frozen_die {4052.16 1013.04}        ;# die width and height in um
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

# CLOCK TREE
set trunk_clocks {clk_core clk_ingress}
set trunk_cell sg13g2_buf_8
set trunk_step 600.0                    ;# longest wire between two trunk buffers, um
set trunk_levels 3                      ;# halvings east and west of the centre, 2^3 taps
set trunk_row_offset 3                  ;# rows between the trunks of the two clocks
set tap_min_sinks 24
set macro_clock_cell sg13g2_buf_4
set leaf_fanout 8                       ;# the kit's fanout limit
set clock_tree_dont_use {}              ;# cells kept out of the leaf trees
set hold_margin 0.1                     ;# ns kept for the step from estimated to extracted wires
set setup_margin 0.0                    ;# ns kept above zero by setup repair
# Long wires came out heavier once extracted than their estimates before
# detailed routing, so repairs keep a fifth of each slew and load limit in hand.
set limit_margin 20
set pad_cell sg13g2_buf_2
set pad_delay 0.07                      ;# ns a pad adds at the slow corner, first guess
set balance_rounds 6
set balance_tolerance 0.1               ;# ns between the earliest and latest tap of a clock

# ROUTING
# Less capacity on the low layers keeps the pin-access layers open for the
# detailed router, which spends most of its time on Metal2.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set rcx_rules $platform_dir/rcx_patterns.rules
set antenna_cell sg13g2_antennanp
set antenna_margin 30                   ;# percent below the LEF's ratios
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_iterations 64

# LEVEL
# Another level laid out by these stages brings its own settings on top.
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
  source $::env(LEVEL_SETTINGS)
}
