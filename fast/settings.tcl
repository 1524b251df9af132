# The spare level's settings, then what the 143.75 MHz grade changes.
source spare/settings.tcl

# REPAIR
# The level's setup goal is 0, so setup repair keeps 0.01 ns in hand rather
# than the spare level's 1.0 ns.
set setup_margin 0.01

# FREE LOADS
# A clock tap hung on a leaf driven by a one- or two-drive buffer slowed that
# leaf by 0.4 ns and its clock-pin slew to 0.39 ns at the slow corner (the
# grade's first layout with its RTL change, clk_ingress skew 406 ps against
# the own check's 300 ps). Such a driver takes the four-drive buffer.
set free_load_clock_driver sg13g2_buf_4
