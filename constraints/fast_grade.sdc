# SPEED GRADE 143.75 MHZ
# The grade's core period and its setup uncertainty (3% of the period), and
# the bound on crossings, 5% under the core period so that the bits of a Gray
# pointer land within one core cycle. The grade's functional and shift
# constraints set these and then read the block's own.
set core_period_ns 6.956
set core_setup_uncertainty_ns 0.209
set crossing_bound_ns 6.6
