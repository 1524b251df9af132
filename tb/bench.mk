# TESTBENCH
-include tools/bench-sim.mk

BENCH_DIR := build/bench
BENCH_FILES := tb/ref_model.sv tb/tb_dabke_vcm.sv
BENCH_RUNS := workload registers strobes packets fill clcw replay frame_mix reset_core reset_ingress reset_reg reset_min
BENCH_PERIOD := 8.421
BENCH_THREADS := 4

# A level with other buffer macros passes its own list.
SRAM_MODELS ?= \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The clock gate model stands in for the kit cell in our own runs only, since sign-off brings its own cell models.
BENCH_MODELS := $(SRAM_MODELS) tb/models/sg13g2_slgcp_1.v
BENCH_SOURCES := $(BENCH_MODELS) $(RTL_FILES) $(BENCH_FILES)

# Plus-arguments of each run beyond +test=NAME. The random start state is Verilator's own option.
BENCH_ARGS_reset_min := +verilator+rand+reset+2 +verilator+seed+7 +seed=7

# A run passes when the simulator exits with 0 and its log ends on BENCH PASS with no BENCH FAIL before it.
# Verilator's closing notes start with a dash.
bench_verdict = if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $(1) || [ "$$(grep -v '^- ' $(1) | tail -n 1)" != "BENCH PASS" ]; then \
  echo "FAIL $(2): $$(grep -m 1 -E 'BENCH FAIL|%Error|^ERROR' $(1) || tail -n 1 $(1))"; exit 1; else echo "pass $(2)"; fi

include tb/depth.mk

# VERILATOR
BENCH_BIN := $(BENCH_DIR)/verilator/Vtb_dabke_vcm

$(BENCH_BIN): $(BENCH_SOURCES) $(DEPTH_STAMP)
	mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module tb_dabke_vcm \
	  -j $(BENCH_THREADS) --Mdir $(BENCH_DIR)/verilator -o Vtb_dabke_vcm $(BENCH_SOURCES) > $(BENCH_DIR)/verilator/build.log 2>&1 \
	  || { tail -n 30 $(BENCH_DIR)/verilator/build.log; exit 1; }

.PHONY: bench bench-sim bench-random bench-faults
bench: $(BENCH_RUNS:%=$(BENCH_DIR)/verilator/%.pass)

$(BENCH_DIR)/verilator/%.pass: $(BENCH_BIN) FORCE
	@rm -f $@
	@start=$$(date +%s.%N); status=0; \
	timeout 300 $(BENCH_BIN) +test=$* $(BENCH_ARGS_$*) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/verilator/$*.log 2>&1 || status=$$?; \
	echo "$* $$(echo "$$(date +%s.%N) - $$start" | bc) s" > $(BENCH_DIR)/verilator/$*.time; \
	$(call bench_verdict,$(BENCH_DIR)/verilator/$*.log,$* ($$(cut -d' ' -f2- $(BENCH_DIR)/verilator/$*.time)))
	@touch $@

# THE SIMULATOR
# BENCH_SIM comes from tools/bench-sim.mk; without it these targets fail.
$(BENCH_DIR)/sim/%.pass: $(BENCH_SOURCES) $(DEPTH_STAMP) FORCE
	@mkdir -p $(BENCH_DIR)/sim
	@rm -f $@
	@test -n "$(BENCH_SIM)" || { echo "FAIL $*: no simulator command"; exit 1; }
	@status=0; timeout 1800 $(BENCH_SIM) $(BENCH_SOURCES) +test=$* +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/sim/$*.log 2>&1 || status=$$?; \
	$(call bench_verdict,$(BENCH_DIR)/sim/$*.log,$* in the simulator)
	@touch $@

bench-sim: $(BENCH_RUNS:%=$(BENCH_DIR)/sim/%.pass)

$(BENCH_DIR)/random/%.pass: $(BENCH_SOURCES) $(DEPTH_STAMP) FORCE
	@mkdir -p $(BENCH_DIR)/random
	@rm -f $@
	@test -n "$(BENCH_SIM_RANDOM)" || { echo "FAIL $*: no simulator command"; exit 1; }
	@status=0; timeout 1800 $(BENCH_SIM_RANDOM) $(BENCH_SOURCES) +test=$* +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/random/$*.log 2>&1 || status=$$?; \
	$(call bench_verdict,$(BENCH_DIR)/random/$*.log,$* from a random start state)
	@touch $@

bench-random: $(BENCH_RUNS:%=$(BENCH_DIR)/random/%.pass)

# BAD INPUTS
# Each line of the case file names a run and a fault that the bench plants in its own view of the outputs;
# every such run must fail.
BENCH_FAULTS := tests/cases/bench_faults.txt

bench-faults: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/faults
	@status=0; while read -r name run args; do \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  timeout 300 $(BENCH_BIN) +test=$$run $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/faults/$$name.log 2>&1 || true; \
	  if grep -q 'BENCH FAIL' $(BENCH_DIR)/faults/$$name.log; then \
	    echo "caught $$name: $$(grep -m 1 'BENCH FAIL' $(BENCH_DIR)/faults/$$name.log)"; \
	  else echo "MISSED $$name"; status=1; fi; \
	done < $(BENCH_FAULTS); exit $$status
include tb/bounds.mk
