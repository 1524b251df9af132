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

.PHONY: depth-check depth-sim clock-sim clock-skew depth-cases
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
# A level may list runs that fail for a reason that signoff/pending gives (DEPTH_MISSES, a file of
# lines "RUN DEPTH TEXT"): such a run must fail with exactly one mismatch, whose line holds TEXT,
# and it fails the target if it passes or fails otherwise.
DEPTH_MISSES ?=
depth_run = status=0; timeout 300 $(1)/Vtb_dabke_vcm +test=$(2) $(BENCH_ARGS_$(2)) +period_ns=$(BENCH_PERIOD) \
  > $(1)/$(2).log 2>&1 || status=$$?; \
  miss=$$(if [ -n "$(DEPTH_MISSES)" ]; then awk -v run=$(2) -v depth=$(3) '$$1 == run && $$2 == depth { $$1 = ""; $$2 = ""; sub(/^ +/, ""); print }' $(DEPTH_MISSES); fi); \
  if [ -n "$$miss" ]; then ( $(call depth_miss_verdict,$(1)/$(2).log,$(2) at depth $(3),$$miss) ) || failed=1; \
  else ( $(call bench_verdict,$(1)/$(2).log,$(2) at depth $(3)) ) || failed=1; fi;

# $(1) log, $(2) run name, $(3) the text of the listed mismatch.
depth_miss_verdict = first=$$(grep -m 1 'BENCH FAIL' $(1)); \
  if grep -q 'BENCH PASS' $(1) || ! grep -q '^BENCH FAIL: 1 mismatches$$' $(1) || [ $$(grep -c 'BENCH FAIL' $(1)) -ne 2 ] \
    || [ "$${first\#*"$(3)"}" = "$$first" ]; then \
    echo "FAIL $(2): listed as a miss on \"$(3)\", but $${first:-it passes}"; exit 1; \
  else echo "MISS $(2), listed in signoff/pending: $$first"; fi

line_rate_verdict = rate=$$(sed -n 's/^FIGURE line_rate_pct //p' $(1)); echo "END_FIFO_DEPTH $(2): line rate $${rate:-missing} %"; \
  awk -v rate="$$rate" 'BEGIN { exit !(rate ~ /^[0-9.]+$$/ && rate + 0 >= 100) }' || { echo "FAIL depth $(2): line rate short of 100 % or missing"; exit 1; }

depth-sim-%: $(DEPTH_DIR)/d%/Vtb_dabke_vcm
	@failed=0; $(foreach run,$(BENCH_RUNS),$(call depth_run,$(DEPTH_DIR)/d$*,$(run),$*)) \
	( $(call line_rate_verdict,$(DEPTH_DIR)/d$*/workload.log,$*) ) || failed=1; \
	exit $$failed

depth-sim: depth-check $(DEPTH_SIM_DEPTHS:%=depth-sim-%)

# CLOCK RELATION
# The bench with a checker bound into every end FIFO, which compares tail2 with the entry before
# the newest one and counts how far the visible write pointer moves per core cycle.
CLOCK_DIR := $(DEPTH_DIR)/clock
CLOCK_BIN := $(CLOCK_DIR)/Vtb_dabke_vcm
CLOCK_RUNS := fill packets
CLOCK_INGRESS_PERIODS := 10.0 9.05 8.5
CLOCK_FAST_CASES := tests/cases/depth_ingress_fast.txt

$(CLOCK_BIN): $(BENCH_SOURCES) tb/end_fifo_monitor.sv $(DEPTH_STAMP)
	mkdir -p $(@D)
	verilator --binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module tb_dabke_vcm -j $(BENCH_THREADS) --Mdir $(@D) -o Vtb_dabke_vcm $(BENCH_SOURCES) tb/end_fifo_monitor.sv \
	  > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

# Runs the bench at one ingress period and prints the checker's totals over the four FIFOs:
# instances, single steps, multiple steps, tail2 checks and mismatches.
clock_run = timeout 300 $(CLOCK_BIN) +test=$(1) +period_ns=$(BENCH_PERIOD) +ingress_period_ns=$(2) < /dev/null > $(3) 2>&1; \
  awk '/^END FIFO / { n++; single += $$4; multiple += $$7; checks += $$10; wrong += $$13 } \
    END { print n + 0, single + 0, multiple + 0, checks + 0, wrong + 0 }' $(3)

# A run passes when the bench passes, all four checkers report, and every check found the right tail2.
clock-sim: $(CLOCK_BIN)
	@failed=0; for period in $(CLOCK_INGRESS_PERIODS); do for run in $(CLOCK_RUNS); do \
	  log=$(CLOCK_DIR)/$$run-$$period.log; \
	  read -r instances single multiple checks wrong < <($(call clock_run,$$run,$$period,$$log) || echo 0 0 0 0 0); \
	  verdict=$$(grep -v -e '^- ' -e '^END FIFO ' $$log | tail -n 1); \
	  summary="clk_ingress $$period ns, $$run: $$checks tail2 checks, $$wrong wrong, $$single single and $$multiple multiple steps"; \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log && [ $$instances -eq 4 ] && [ $$checks -gt 0 ] \
	    && [ $$wrong -eq 0 ]; then echo "pass $$summary"; \
	  else echo "FAIL $$summary ($$verdict)"; failed=1; fi; \
	done; done; exit $$failed

# Spread of the write-pointer bits at the first synchronizer stage from a sign-off timing report, plus the
# first stage's capture window from the slow Liberty, against the clock relation. Run it on every new layout,
# because no constraint bounds the spread.
CLOCK_STA ?= build/signoff-full/timing/func/slow_1p08V_125C/sta.tsv
CLOCK_LIB ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CLOCK_RELATION_NS ?= 0.6
CLOCK_SKEW := python3 tb/end_fifo_skew.py --limit $(CLOCK_RELATION_NS)

clock-skew:
	$(CLOCK_SKEW) $(CLOCK_STA) $(CLOCK_LIB)

# A listed miss that fails on another mismatch, on a second one too, or passes must fail its verdict.
.PHONY: depth-miss-cases
DEPTH_MISS_TEXT := FILL_COUNT after traffic
depth-miss-cases:
	@mkdir -p build/cases
	@for name in depth_miss_other depth_miss_two depth_miss_pass; do \
	  if ! ( $(call depth_miss_verdict,tests/cases/$$name.log,registers at depth 32,$(DEPTH_MISS_TEXT)) ) > build/cases/$$name.log 2>&1 \
	    && grep -q '^FAIL registers at depth 32: listed as a miss' build/cases/$$name.log; then echo "$$name: caught"; \
	  else echo "MISSED $$name"; exit 1; fi; done

# BAD INPUTS
# A wrong bench copy, a default that is not a plain literal, a workload short of line rate, a timing report
# without every buffer's paths, one whose pointer bits spread too far, a Liberty without the first-stage cell
# and an ingress clock beyond the clock relation must each fail their check.
depth_case = if ! ( $(1) ) > build/cases/$(2).log 2>&1 && grep -q "$(3)" build/cases/$(2).log; then echo "$(2): caught"; \
  else echo "MISSED $(2)"; exit 1; fi

depth-cases: $(CLOCK_BIN)
	@mkdir -p build/cases
	@sed -f tests/cases/depth_bench_copy.sed $(DEPTH_BENCH) > build/cases/depth_bench_copy.sv
	@$(call depth_case,$(DEPTH_TOOL) check $(DEPTH_DESIGN) build/cases/depth_bench_copy.sv,depth_bench_copy,FAIL end-FIFO depth: the bench copy)
	@sed -f tests/cases/depth_design_expression.sed $(DEPTH_DESIGN) > build/cases/depth_design_expression.sv
	@$(call depth_case,$(DEPTH_TOOL) check build/cases/depth_design_expression.sv $(DEPTH_BENCH),depth_design_expression,FAIL end-FIFO depth: cannot read)
	@$(call depth_case,$(call line_rate_verdict,tests/cases/depth_line_rate_short.log,16),depth_line_rate_short,FAIL depth 16: line rate short of 100)
	@$(call depth_case,$(CLOCK_SKEW) tests/cases/depth_skew_one_buffer.tsv $(CLOCK_LIB),depth_skew_one_buffer,FAIL clock_relation: write-pointer paths found for)
	@$(CLOCK_SKEW) tests/cases/clock_relation_good.tsv $(CLOCK_LIB) > build/cases/clock_relation_good.log 2>&1 \
	  && grep -q '^PASS clock_relation' build/cases/clock_relation_good.log \
	  || { echo "MISSED clock_relation_wide_spread: its undoctored table fails, log build/cases/clock_relation_good.log"; exit 1; }
	@$(call depth_case,$(CLOCK_SKEW) tests/cases/clock_relation_wide_spread.tsv $(CLOCK_LIB),clock_relation_wide_spread,FAIL clock_relation: S + w .* is over)
	@sed 's/cell (sg13g2_sdfrbpq_1)/cell (sg13g2_sdfrbpq_renamed)/' $(CLOCK_LIB) > build/cases/clock_relation_no_cell.lib
	@$(call depth_case,$(CLOCK_SKEW) tests/cases/clock_relation_good.tsv build/cases/clock_relation_no_cell.lib,clock_relation_no_cell,FAIL clock_relation: no cell sg13g2_sdfrbpq_1)
	@status=0; while read -r name run period; do \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  read -r instances single multiple checks wrong < <($(call clock_run,$$run,$$period,build/cases/$$name.log) || echo 0 0 0 0 0); \
	  if [ $$wrong -gt 0 ] && grep -q 'BENCH FAIL: .*u_monitor' build/cases/$$name.log; then \
	    echo "$$name: caught, $$wrong wrong tail2 of $$checks, $$multiple multiple steps"; \
	  else echo "MISSED $$name"; status=1; fi; \
	done < $(CLOCK_FAST_CASES); exit $$status
