# CORE CLOCK
# Synthesis of the 143.75 MHz grade aims below the period by the offset that
# layout lost against sign-off in the re-implementation, on top of the grade's
# uncertainty.
source [file join [file dirname [info script]] fast_grade.sdc]
set_clock_uncertainty -setup [expr {$core_setup_uncertainty_ns + 0.35}] [get_clocks clk_core]
