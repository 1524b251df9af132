# END-FIFO DEPTH COPY
# Sign-off also runs the bench on netlists, where it can neither read nor override END_FIFO_DEPTH,
# so the bench keeps a copy of the design's default and every bench build compares the two first.
DEPTH_TOOL := python3 tb/end_fifo_depth.py
DEPTH_DESIGN := rtl/dabke_vcm.sv
DEPTH_BENCH := tb/tb_dabke_vcm.sv
DEPTH_DIR := build/depthsim
DEPTH_STAMP := $(DEPTH_DIR)/depth.ok

$(DEPTH_STAMP): $(DEPTH_DESIGN) $(DEPTH_BENCH) tb/end_fifo_depth.py
	@mkdir -p $(@D)
	$(DEPTH_TOOL) check $(DEPTH_DESIGN) $(DEPTH_BENCH)
	@touch $@

.PHONY: depth-check depth-sim depth-cases
depth-check: $(DEPTH_STAMP)

# OTHER DEPTHS
# Verilator takes -G for the top alone and defparam only one level down, so each depth is built
# from copies of the top RTL file and the bench with the default replaced.
DEPTH_SIM_DEPTHS := 16 32

.PRECIOUS: $(DEPTH_DIR)/d%/Vtb_dabke_vcm

$(DEPTH_DIR)/d%/Vtb_dabke_vcm: $(BENCH_SOURCES) $(DEPTH_STAMP)
	mkdir -p $(@D)
	$(DEPTH_TOOL) set $* $(DEPTH_DESIGN) $(DEPTH_BENCH) $(@D)
	verilator --binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module tb_dabke_vcm -j $(BENCH_THREADS) --Mdir $(@D) -o Vtb_dabke_vcm \
	  $(patsubst $(DEPTH_DESIGN),$(@D)/dabke_vcm.sv,$(patsubst $(DEPTH_BENCH),$(@D)/tb_dabke_vcm.sv,$(BENCH_SOURCES))) \
	  > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

# Every bench run at each depth, judged as in the bench, and the workload's line rate on top.
depth_run = status=0; timeout 300 $(1)/Vtb_dabke_vcm +test=$(2) $(BENCH_ARGS_$(2)) +period_ns=$(BENCH_PERIOD) \
  > $(1)/$(2).log 2>&1 || status=$$?; ( $(call bench_verdict,$(1)/$(2).log,$(2) at depth $(3)) ) || failed=1;

line_rate_verdict = rate=$$(sed -n 's/^FIGURE line_rate_pct //p' $(1)); echo "END_FIFO_DEPTH $(2): line rate $${rate:-missing} %"; \
  awk -v rate="$$rate" 'BEGIN { exit !(rate ~ /^[0-9.]+$$/ && rate + 0 >= 100) }' || { echo "FAIL depth $(2): line rate short of 100 % or missing"; exit 1; }

depth-sim-%: $(DEPTH_DIR)/d%/Vtb_dabke_vcm
	@failed=0; $(foreach run,$(BENCH_RUNS),$(call depth_run,$(DEPTH_DIR)/d$*,$(run),$*)) \
	( $(call line_rate_verdict,$(DEPTH_DIR)/d$*/workload.log,$*) ) || failed=1; \
	exit $$failed

depth-sim: depth-check $(DEPTH_SIM_DEPTHS:%=depth-sim-%)

# BAD INPUTS
# A wrong bench copy, a default that is not a plain literal and a workload short of line rate must each
# fail their check.
depth_case = if ! ( $(1) ) > build/cases/$(2).log 2>&1 && grep -q "$(3)" build/cases/$(2).log; then echo "$(2): caught"; \
  else echo "MISSED $(2)"; exit 1; fi

depth-cases:
	@mkdir -p build/cases
	@sed -f tests/cases/depth_bench_copy.sed $(DEPTH_BENCH) > build/cases/depth_bench_copy.sv
	@$(call depth_case,$(DEPTH_TOOL) check $(DEPTH_DESIGN) build/cases/depth_bench_copy.sv,depth_bench_copy,FAIL end-FIFO depth: the bench copy)
	@sed -f tests/cases/depth_design_expression.sed $(DEPTH_DESIGN) > build/cases/depth_design_expression.sv
	@$(call depth_case,$(DEPTH_TOOL) check build/cases/depth_design_expression.sv $(DEPTH_BENCH),depth_design_expression,FAIL end-FIFO depth: cannot read)
	@$(call depth_case,$(call line_rate_verdict,tests/cases/depth_line_rate_short.log,16),depth_line_rate_short,FAIL depth 16: line rate short of 100)
