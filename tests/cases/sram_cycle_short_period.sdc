# BAD INPUT OF THE SRAM CYCLE CHECK
# A grade at 6.5 ns with 3% setup uncertainty leaves 6.305 ns, below the
# access of every macro at any clock slew and load (6.42 ns at the least).
set core_period_ns 6.5
set core_setup_uncertainty_ns 0.195
set crossing_bound_ns 6.2
