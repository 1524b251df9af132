# The spare level's settings, then what the 143.75 MHz grade changes.
source spare/settings.tcl
