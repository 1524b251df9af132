# The spare level's settings, then what the 143.75 MHz grade changes.
source spare/settings.tcl

# REPAIR
# The level's setup goal is 0, so setup repair keeps 0.01 ns in hand rather
# than the spare level's 1.0 ns.
set setup_margin 0.01
