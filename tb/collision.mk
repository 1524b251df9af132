# BUFFER PORT COLLISIONS
# The bench runs with mixed traffic and two directed runs, each with a checker bound into every
# buffer macro that fails on a read and a write of one word less than one ingress period apart.
COLLISION_DIR := build/directed/collision
COLLISION_MONITOR := tb/port_collision_monitor.sv
COLLISION_BENCH := tb/port_collision_tb.sv
COLLISION_THREADS := 4
COLLISION_MACROS := 8
COLLISION_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
COLLISION_MODELS := \
  $(COLLISION_SRAM_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(COLLISION_SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(COLLISION_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tb/models/sg13g2_slgcp_1.v

# CASES
# Bench runs by name, then the directed cases: the last read of a new frame from S = 0 against the
# write of word 126, and a fill frame read across the open packet.
COLLISION_BENCH_RUNS := $(BENCH_RUNS)
COLLISION_DIRECTED := new_frame_word_126 fill_open_packet
COLLISION_CASES := $(COLLISION_BENCH_RUNS) $(COLLISION_DIRECTED)

# VARIANTS
# Each variant gives its RTL file list, core period and the stamp that makes its RTL copy. This file must
# be read after tb/bench.mk, fast/fast.mk and 8k/8k.mk, which define the bench runs, periods and copies.
COLLISION_VARIANTS := block fast 8k
collision_rtl_block = $(RTL_FILES)
collision_period_block = $(BENCH_PERIOD)
collision_stamp_block =
collision_rtl_fast = $(FAST_RTL_FILES)
collision_period_fast = $(FAST_PERIOD)
collision_stamp_fast = $(FAST_RTL_DIR)/rtl.ok
collision_rtl_8k = $(K8_RTL_FILES)
collision_period_8k = $(K8_PERIOD)
collision_stamp_8k = $(K8_RTL_DIR)/rtl.ok

# BUILD
# $(1) build folder, $(2) top module, $(3) sources, $(5) files that they include. Builds again only when one
# of them is newer than the binary.
collision_build = bin=$(1)/V$(2); \
  if [ ! -x $$bin ] || [ -n "$$(find $(3) $(5) -newer $$bin 2>/dev/null | head -n 1)" ]; then \
    mkdir -p $(1) && verilator --binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
      -DFUNCTIONAL --top-module $(2) -j $(COLLISION_THREADS) --Mdir $(1) -o V$(2) $(3) > $(1)/build.log 2>&1 \
      || { echo "FAIL $(4): build of $(2) in $(1), see $(1)/build.log"; exit 1; }; \
  fi

# ONE CASE
# $(1) case, $(2) RTL file list, $(3) build folder, $(4) core period in ns, $(5) label of the variant.
# The two-port model is the one that the RTL's buffer wrapper instantiates. A bench build first checks
# the bench's copy of END_FIFO_DEPTH against the RTL's default. A run passes when it exits with 0,
# prints its bench's pass line and no fail line, and its log ends on the checker's pass line over
# every buffer macro.
collision_case = name="$(1)/$(5)"; \
  macro=$$(grep -o 'RM_IHPSG13_2P_[0-9x]*_c2_bm_bist' $(filter %/vcm_sram_2p.sv,$(2)) | head -n 1); \
  test -n "$$macro" || { echo "FAIL $$name: no two-port macro in the buffer wrapper"; exit 1; }; \
  models="$(COLLISION_SRAM_DIR)/$$macro.v $(COLLISION_MODELS)"; \
  if [ -n "$(filter $(1),$(COLLISION_DIRECTED))" ]; then \
    $(call collision_build,$(3)/directed,port_collision_tb,$$models $(2) $(COLLISION_MONITOR) $(COLLISION_BENCH),$$name,$(DIRECTED_HARNESS)); \
    run="$(3)/directed/Vport_collision_tb +case=$(1)"; pass="DIRECTED PASS"; fail="DIRECTED FAIL"; \
  else \
    $(DEPTH_TOOL) check $(filter %/dabke_vcm.sv,$(2)) $(DEPTH_BENCH) > /dev/null || { echo "FAIL $$name: end-FIFO depth"; exit 1; }; \
    $(call collision_build,$(3)/bench,tb_dabke_vcm,$$models $(2) $(BENCH_FILES) $(COLLISION_MONITOR),$$name); \
    run="$(3)/bench/Vtb_dabke_vcm +test=$(1) $(BENCH_ARGS_$(1))"; pass="BENCH PASS"; fail="BENCH FAIL"; \
  fi; \
  log=$(3)/$(1).log; status=0; \
  timeout 300 $$run +period_ns=$(4) < /dev/null > $$log 2>&1 || status=$$?; \
  last=$$(grep -v '^- ' $$log | tail -n 1); \
  if [ $$status -eq 0 ] && grep -q "^$$pass" $$log && ! grep -q -e "$$fail" -e '^PORT COLLISION FAIL' $$log \
    && [ "$${last%%,*}" = "PORT COLLISION PASS: $(COLLISION_MACROS) macros" ]; then \
    echo "pass $$name: $${last\#*: }"; \
  else \
    reason=$$(grep -m 1 -e '^PORT COLLISION FAIL' -e "$$fail" -e '%Error' $$log || true); \
    echo "FAIL $$name: $${reason:-exit status $$status, $$last}"; exit 1; \
  fi

# ALL CASES ON ALL VARIANTS
# $(1) variant. Every case runs, and the list fails when one of them does.
collision_variant = test -n "$(collision_period_$(1))" || { echo "FAIL $(1): no core period"; exit 1; }; \
  failed=0; $(foreach case,$(COLLISION_CASES),( $(call collision_case,$(case),$(collision_rtl_$(1)),$(COLLISION_DIR)/$(1),$(collision_period_$(1)),$(1)) ) || failed=1;) \
  exit $$failed

.PHONY: collision-sim $(COLLISION_VARIANTS:%=collision-sim-%)
collision-sim: $(foreach variant,$(COLLISION_VARIANTS),$(collision_stamp_$(variant)))
	@failed=0; $(foreach variant,$(COLLISION_VARIANTS),( $(call collision_variant,$(variant)) ) || failed=1;) exit $$failed

collision-sim-block:
	@$(call collision_variant,block)

collision-sim-fast: $(collision_stamp_fast)
	@$(call collision_variant,fast)

collision-sim-8k: $(collision_stamp_8k)
	@$(call collision_variant,8k)
