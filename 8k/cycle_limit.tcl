# The block's core period and setup uncertainty, which the derivative keeps.
set core_period_ns 8.421
set core_setup_uncertainty_ns 0.253
