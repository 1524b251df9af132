# The spare level's settings, then what the derivative changes.
source spare/settings.tcl

# KIT
# Each half of a VC buffer is the 1024x32 macro, at the same place in every list.
set sram_2p RM_IHPSG13_2P_1024x32_c2_bm_bist
set lef_files [lreplace $lef_files 2 2 $sram_dir/lef/$sram_2p.lef]
set slow_libs [lreplace $slow_libs 1 1 $sram_dir/lib/${sram_2p}_slow_1p08V_125C.lib]
set fast_libs [lreplace $fast_libs 1 1 $sram_dir/lib/${sram_2p}_fast_1p32V_m55C.lib]
set typ_libs [lreplace $typ_libs 1 1 $sram_dir/lib/${sram_2p}_typ_1p20V_25C.lib]

# FLOORPLAN
# Frozen at the derivative's RTL freeze from 577,612 um2 of cells, 104,393 um2
# of scan increase and 2,413,543 um2 of macros at 53%: the computation of the
# floorplan stage, rounded to whole rows and sites, gives this die exactly.
set utilization 0.53
set frozen_die {4884.00 1220.94}        ;# die width and height in um

# SPARE ISLANDS
# The block's island pitch of about 288 um across the wider core. The strips
# between the store macros and the band are 194 um tall here, and the store's
# ties and data buffers there lay up to 422 um from the band's islands, so
# those strips get islands too.
set spare_columns 17
set spare_strip_islands 1
# The channels over the row gaps are 234 um deep, so their islands stand at
# mid-depth, nearer the port buffers at the die edge.
set spare_channel_depth 113.4

# REPAIR
# The level's setup goal is 0, so setup repair keeps 0.01 ns in hand rather
# than the spare level's 1.0 ns.
set setup_margin 0.01

# FREE LOADS
# Taps hang on clk_core leaves up to 484 um from their island (spare_i00),
# and with a four-drive leaf driver those flops came 0.32 ns after the
# earliest at the slow corner (R43), over the own check's 300 ps. A tapped
# leaf's driver takes the eight-drive buffer here.
set free_load_clock_driver sg13g2_buf_8

# CLOCK GATES
# The read capture's gate is enabled from the VC's read logic in the band,
# while its 64 registers stand beside the read-data pins along the macro row;
# global placement left it over a millimetre from them. Every gate goes to
# the median of its registers before the repair.
set clock_gates_to_sinks 1

# SCAN CHAIN ENDS
# A chain's last flop drives the wire to its scan_out pin at the west edge. On
# a flop that launches a crossing code that wire slows one bit alone: VC 1's
# end-FIFO write code ended a chain and its bit 5 came 0.45 ns after the
# others, which left S + w at the 0.6 ns of the clock relation.
set scan_ends_off_crossings 1

# POWER RECOVERY
# Setup repair sizes cells up on paths that the extracted wires later leave
# with slack to spare; after the clock tree, that slack is given back.
set power_recovery 100

# CLOCK TREE
# The tree builder put one- and two-drive cells into the clk_ingress tree
# ahead of the end-FIFO clock gates (0.34 ns of slew at one inv_1), and the
# gated entries came 0.55 ns after the earliest flops, over the own check's
# 300 ps. The leaf trees are built without them.
lappend clock_tree_dont_use sg13g2_inv_1 sg13g2_buf_1 sg13g2_inv_2
