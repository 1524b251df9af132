# DIRECTED READINESS RUNS
READINESS_DIR := build/directed/readiness
READINESS_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
READINESS_MODELS := \
  $(READINESS_SRAM_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(READINESS_SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(READINESS_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tb/models/sg13g2_slgcp_1.v
READINESS_BENCHES := fill_timer far_end
READINESS_INCLUDES := $(DIRECTED_HARNESS) tb/vc_stream.svh

# VARIANTS
READINESS_VARIANTS := block fast 8k
readiness_rtl_block := $(RTL_FILES)
readiness_rtl_fast := $(FAST_RTL_FILES)
readiness_rtl_8k := $(K8_RTL_FILES)
readiness_made_block :=
readiness_made_fast := $(FAST_RTL_DIR)/rtl.ok
readiness_made_8k := $(K8_RTL_DIR)/rtl.ok
readiness_macro_block := $(READINESS_SRAM_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.v
readiness_macro_fast := $(readiness_macro_block)
readiness_macro_8k := $(READINESS_SRAM_DIR)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v
readiness_period_block := 8.421
readiness_period_fast := 6.956
readiness_period_8k := 8.421

# CASES
# FILL_TIMER1 is in units of 128 core cycles. The strobe case sweeps the strobe from 1 to 31 core
# cycles after the last packet end, twice, with a reset between tries.
READINESS_PHASES := +core_phase_ns=0.7 +ingress_phase_ns=2.3
READINESS_CASES := fill_timer_3 fill_timer_1 fill_strobe far_end_fill far_end_long
readiness_bench_fill_timer_3 := fill_timer
readiness_args_fill_timer_3 := +case=timer +fill_timer=3
readiness_bench_fill_timer_1 := fill_timer
readiness_args_fill_timer_1 := +case=timer +fill_timer=1
readiness_bench_fill_strobe := fill_timer
readiness_args_fill_strobe := +case=strobe +first_delay=1 +last_delay=31 +tries=2
readiness_bench_far_end_fill := far_end
readiness_args_far_end_fill := +case=fill
readiness_bench_far_end_long := far_end
readiness_args_far_end_long := +case=long

# BUILD AND RUN
# $(1) bench, $(2) variant, $(3) RTL files, $(4) folder: builds $(4)/$(1)/V$(1)_tb.
readiness_build = mkdir -p $(4)/$(1) && verilator --binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --top-module $(1)_tb -j 4 --Mdir $(4)/$(1) -o V$(1)_tb $(readiness_macro_$(2)) $(READINESS_MODELS) $(3) tb/$(1)_tb.sv \
  > $(4)/$(1)/build.log 2>&1 || { tail -n 30 $(4)/$(1)/build.log; exit 1; }

# $(1) case, $(2) variant, $(3) folder that readiness_build used. A case passes when its run ends on
# DIRECTED PASS with no DIRECTED FAIL; the log is $(3)/$(1).log.
readiness_run = log=$(3)/$(1).log; status=0; \
  timeout 300 $(3)/$(readiness_bench_$(1))/V$(readiness_bench_$(1))_tb +core_period_ns=$(readiness_period_$(2)) $(READINESS_PHASES) \
    $(readiness_args_$(1)) < /dev/null > $$log 2>&1 || status=$$?; \
  sed -n 's/^FIGURE /$(1)\/$(2): FIGURE /p' $$log; \
  if [ $$status -ne 0 ] || grep -q 'DIRECTED FAIL' $$log || [ "$$(grep -v '^- ' $$log | tail -n 1)" != "DIRECTED PASS" ]; then \
    reason=$$(grep -m 1 -E 'DIRECTED FAIL|%Error' $$log | sed 's/^DIRECTED FAIL: //'); \
    echo "FAIL $(1)/$(2): $${reason:-exit status $$status, last line: $$(grep -v '^- ' $$log | tail -n 1)}"; exit 1; \
  else echo "pass $(1)/$(2)"; fi

define readiness_binary
$(READINESS_DIR)/$(2)/$(1)/V$(1)_tb: tb/$(1)_tb.sv $(READINESS_INCLUDES) $(readiness_rtl_$(2)) $(readiness_made_$(2)) $(readiness_macro_$(2)) $(READINESS_MODELS)
	@$$(call readiness_build,$(1),$(2),$(readiness_rtl_$(2)),$(READINESS_DIR)/$(2))
endef
$(foreach variant,$(READINESS_VARIANTS),$(foreach bench,$(READINESS_BENCHES),$(eval $(call readiness_binary,$(bench),$(variant)))))

READINESS_BINARIES := $(foreach variant,$(READINESS_VARIANTS),$(foreach bench,$(READINESS_BENCHES),$(READINESS_DIR)/$(variant)/$(bench)/V$(bench)_tb))

.PHONY: readiness-sim
readiness-sim: $(READINESS_BINARIES)
	@failed=0; $(foreach variant,$(READINESS_VARIANTS),$(foreach case,$(READINESS_CASES),( $(call readiness_run,$(case),$(variant),$(READINESS_DIR)/$(variant)) ) || failed=1;)) exit $$failed
