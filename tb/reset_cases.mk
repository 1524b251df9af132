# DIRECTED RESET CASES
RESET_CASES_DIR := build/directed/reset
RESET_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RESET_MODELS := \
  $(RESET_SRAM_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(RESET_SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(RESET_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tb/models/sg13g2_slgcp_1.v

RESET_CASES := core_reset_read_id core_reset_read_weight core_reset_read_ocf core_reset_write_ocf \
  ingress_reset_write_port
RESET_VARIANTS := block fast 8k

reset_bench_core_reset_read_id := reg_reset_tb
reset_args_core_reset_read_id := +case=read_id
reset_bench_core_reset_read_weight := reg_reset_tb
reset_args_core_reset_read_weight := +case=read_weight
reset_bench_core_reset_read_ocf := reg_reset_tb
reset_args_core_reset_read_ocf := +case=read_ocf
reset_bench_core_reset_write_ocf := reg_reset_tb
reset_args_core_reset_write_ocf := +case=write_ocf
reset_bench_ingress_reset_write_port := write_port_tb
reset_args_ingress_reset_write_port :=

# VARIANTS
reset_rtl_block := $(RTL_FILES)
reset_buffer_block := $(RESET_SRAM_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.v
reset_period_block := 8.421
reset_rtl_fast := $(FAST_RTL_FILES)
reset_buffer_fast := $(RESET_SRAM_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.v
reset_period_fast := 6.956
reset_rtl_8k := $(K8_RTL_FILES)
reset_buffer_8k := $(RESET_SRAM_DIR)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v
reset_period_8k := 8.421

# $(1) case, $(2) variant, $(3) RTL files, $(4) build folder.
# The case's bench is built in the folder when it is missing, its source list has changed or a
# source or the harness is newer, and the run's log is $(4)/$(1).log. A case passes when the run
# ends on DIRECTED PASS with no DIRECTED FAIL line; a crash or a time-out fails.
reset_case = bench=$(reset_bench_$(1)); binary=$(4)/$$bench/V$$bench; \
  sources="$(strip $(reset_buffer_$(2)) $(RESET_MODELS) $(3)) tb/$$bench.sv"; \
  if [ ! -x $$binary ] || [ "$$(cat $(4)/$$bench/sources 2>/dev/null)" != "$$sources" ] \
    || [ -n "$$(find $$sources $(DIRECTED_HARNESS) -newer $$binary 2>/dev/null)" ]; then \
    mkdir -p $(4)/$$bench; rm -f $$binary; \
    verilator --binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
      --top-module $$bench -j 4 --Mdir $(4)/$$bench -o V$$bench $$sources > $(4)/$$bench/build.log 2>&1 \
      || { echo "FAIL $(1)/$(2): bench build, $$(grep -m 1 '%Error' $(4)/$$bench/build.log)"; exit 1; }; \
    echo "$$sources" > $(4)/$$bench/sources; \
  fi; \
  log=$(4)/$(1).log; status=0; \
  timeout 300 $$binary $(reset_args_$(1)) +core_period_ns=$(reset_period_$(2)) < /dev/null > $$log 2>&1 || status=$$?; \
  if [ $$status -ne 0 ] || grep -q 'DIRECTED FAIL' $$log || [ "$$(grep -v '^- ' $$log | tail -n 1)" != "DIRECTED PASS" ]; then \
    first=$$(sed -n '/^DIRECTED FAIL: /{s///p;q}' $$log); \
    last=$$(grep -v '^- ' $$log | tail -n 1 | sed 's/^DIRECTED FAIL: //'); \
    if [ $$status -eq 124 ]; then reason="time-out after 300 s"; \
    elif [ -z "$$first" ]; then reason="exit status $$status, $$(grep -m 1 '%Error' $$log || echo "$$last")"; \
    elif [ "$$first" = "$$last" ]; then reason="$$first"; \
    else reason="$$last; first: $$first"; fi; \
    echo "FAIL $(1)/$(2): $$reason"; exit 1; \
  else echo "pass $(1)/$(2)"; fi

.PHONY: reset-cases-sim
reset-cases-sim: $(FAST_RTL_DIR)/rtl.ok $(K8_RTL_DIR)/rtl.ok
	@failed=0; $(foreach variant,$(RESET_VARIANTS),$(foreach case,$(RESET_CASES),\
	  ( $(call reset_case,$(case),$(variant),$(reset_rtl_$(variant)),$(RESET_CASES_DIR)/$(variant)) ) || failed=1;)) \
	exit $$failed
