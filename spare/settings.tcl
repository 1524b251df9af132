# The updated-kit re-implementation's settings, then what the spare level adds.
source kit2/settings.tcl

# SPARE ISLANDS
# One island a grid point: spare_columns across the core and one point at
# each of spare_band_rows (shares of the band between the macro rows, from its
# foot), and one island in each channel between macros that holds rows,
# spare_channel_depth um in from the channel's band end. The specification
# derives the content and the pitch.
set spare_columns 14
set spare_band_rows {0.25 0.75}
set spare_channel_depth 25.0
set spare_island_width 40.0             ;# um of row before the next row is started
# Each kind: master, count, and the tie cell kind that holds its inputs.
set spare_content {
  dff  sg13g2_sdfrbp_1  2 lo
  mux  sg13g2_mux2_2    2 lo
  nand sg13g2_nand2_1   2 hi
  nor  sg13g2_nor2_1    2 lo
  and  sg13g2_and2_1    2 hi
  or   sg13g2_or2_1     2 lo
  inv  sg13g2_inv_1     2 lo
  buf  sg13g2_buf_2     2 lo
  diode sg13g2_antennanp 4 none
}
set spare_tie_cells {lo sg13g2_tielo hi sg13g2_tiehi}
set spare_tie_loads 7                   ;# below the fanout limit, so a fix can take a constant too

# FREE LOADS
# The trees and repairs stay at the kit's fanout limit of 8: at 7 the leaf
# clusters cost 0.85 mW more clock power (R25), over the power goal.
# A clock's logic lies at an island when one of its registers is within
# spare_logic_reach. Where no net of a kind with room lies within
# free_load_reach less free_load_margin after the clock tree, a tap buffer
# beside the island is hung on the nearest net of the kind with room.
set spare_logic_reach 150.0
set free_load_reach 150.0
set free_load_margin 30.0
set free_load_cell sg13g2_buf_2
set free_load_clock_cell sg13g2_buf_2
# A clock tap hung on a leaf driven by a one- or two-drive buffer slows that
# leaf: by 0.4 ns in the grade's first layout (clk_ingress skew 406 ps), and
# in the spare level of R43 the tap of spare_i05, 143 um away, left its leaf
# 0.319 ns after the earliest flops, both over the own check's 300 ps. Such a
# driver takes the four-drive buffer.
set free_load_clock_driver sg13g2_buf_4

# POWER RECOVERY
# The spare level met its power goal without it (R43), and its setup goal is
# 1.0 ns, so it gives no slack back.
set power_recovery 0

# REPAIR
# The level's goal is 1.0 ns of setup slack at the slow corner, and on this
# level sign-off reads about what the flow reads at global route, so setup
# repair works up to the goal. The layout of R43's RTL came to +0.903 ns on
# the end-FIFO walker with a margin of 0.01 ns.
set setup_margin 1.0

# DECAP
# After global routing, each free gap in a row takes decap cells over this
# share of its length, spread along it; plain fill takes the rest after
# detailed routing.
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set decap_share 0.6
