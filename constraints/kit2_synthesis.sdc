# CORE CLOCK
# Synthesis of the re-implementation aims below the period by the offset that
# layout loses against sign-off, on top of the specification's uncertainty.
set_clock_uncertainty -setup 0.603 [get_clocks clk_core]
