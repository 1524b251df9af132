# SIMULATOR RUNS OF THE TESTBENCH
BENCH_SIM := poppy sim --threads 4 --build-threads 4 -DFUNCTIONAL --top tb_dabke_vcm --seed 1

# Two-state random start of the design only, the simulator's own option.
BENCH_SIM_RANDOM := $(BENCH_SIM) --two-state=random:5 --two-state-module dabke_vcm
