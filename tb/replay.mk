# DIRECTED REPLAY RUN
# A full-rate source on VC 1 against an eight-frame replay of VC 0, and how long its ready stays low.
REPLAY_DIR := build/replay
REPLAY_BENCH := tb/replay_tb.sv
REPLAY_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
REPLAY_MODELS := \
  $(REPLAY_SRAM_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(REPLAY_SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(REPLAY_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tb/models/sg13g2_slgcp_1.v
REPLAY_SOURCES_released := $(REPLAY_SRAM_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(REPLAY_MODELS) $(RTL_FILES) $(REPLAY_BENCH)
REPLAY_SOURCES_8k := $(REPLAY_SRAM_DIR)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $(REPLAY_MODELS) $(K8_RTL_FILES) $(REPLAY_BENCH)

replay_build = mkdir -p $(@D) && verilator --binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --top-module replay_tb -j 4 --Mdir $(@D) -o Vreplay_tb $(1) > $(@D)/build.log 2>&1 \
  || { tail -n 30 $(@D)/build.log; exit 1; }

$(REPLAY_DIR)/released/Vreplay_tb: $(REPLAY_SOURCES_released)
	$(call replay_build,$(REPLAY_SOURCES_released))

# The derivative's RTL is the patched copy that 8k/8k.mk makes.
$(REPLAY_DIR)/8k/Vreplay_tb: $(REPLAY_SOURCES_8k) $(K8_RTL_DIR)/rtl.ok
	$(call replay_build,$(REPLAY_SOURCES_8k))

# CASES
# The clock phases are fixed, so every run meets the same edges. FILL_TIMER1 is in units of 128 core cycles.
REPLAY_PHASES := +core_phase_ns=0.7 +ingress_phase_ns=2.3
REPLAY_CASES := empty_256 empty_165 empty_170 empty_160 resting_1006 released stale_repeat

replay_build_empty_256 := 8k
replay_args_empty_256 := +packet_bytes=256 +fill_timer=4 +control +bound=no_holdoff
replay_build_empty_165 := 8k
replay_args_empty_165 := +packet_bytes=165 +fill_timer=4 +control +bound=no_holdoff
# With 4 end-FIFO entries always kept free, 45 packet ends could wait, about 170 bytes a packet; the
# derivative keeps only those of the ends in flight, and both lengths stay as cases.
replay_build_empty_170 := 8k
replay_args_empty_170 := +packet_bytes=170 +fill_timer=4 +control +bound=no_holdoff
# Below the condition: the hold-off is a figure, with no bound.
replay_build_empty_160 := 8k
replay_args_empty_160 := +packet_bytes=160 +fill_timer=4 +control
replay_build_resting_1006 := 8k
replay_args_resting_1006 := +packet_bytes=256 +fill_timer=0 +resting_bytes=1006
replay_build_released := released
replay_args_released := +packet_bytes=256 +fill_timer=4 +control
# The ground keeps the retransmit flag set for 2,048 core cycles after its first request.
replay_build_stale_repeat := 8k
replay_args_stale_repeat := +packet_bytes=256 +fill_timer=4 +control +burst_bytes=26000 +stale_round_trip=2048

REPLAY_FIGURES := holdoff_total_ns holdoff_total_cycles holdoff_longest_ns holdoff_longest_cycles holdoff_before_frame_ns \
  wait_cycles replay_frames
REPLAY_CONTROL_FIGURES := control_holdoff_total_ns control_holdoff_longest_ns control_wait_cycles
replay_figures_empty_256 := $(REPLAY_FIGURES) $(REPLAY_CONTROL_FIGURES)
replay_figures_empty_165 := $(REPLAY_FIGURES) $(REPLAY_CONTROL_FIGURES)
replay_figures_empty_170 := $(REPLAY_FIGURES) $(REPLAY_CONTROL_FIGURES)
replay_figures_empty_160 := $(REPLAY_FIGURES) $(REPLAY_CONTROL_FIGURES)
replay_figures_resting_1006 := $(REPLAY_FIGURES)
replay_figures_released := $(REPLAY_FIGURES) $(REPLAY_CONTROL_FIGURES)
replay_figures_stale_repeat := $(REPLAY_FIGURES) $(REPLAY_CONTROL_FIGURES) second_replay_cycles

# A case passes when the run ends on REPLAY PASS with no REPLAY FAIL and prints each of its figures
# as a number.
replay_case = log=$(REPLAY_DIR)/$(1).log; status=0; \
  timeout 300 $(REPLAY_DIR)/$(replay_build_$(1))/Vreplay_tb $(REPLAY_PHASES) $(replay_args_$(1)) < /dev/null > $$log 2>&1 || status=$$?; \
  sed -n 's/^FIGURE /$(1): FIGURE /p' $$log; \
  missing=; for figure in $(replay_figures_$(1)); do grep -Eq "^FIGURE $$figure [0-9]+(\.[0-9]+)?$$" $$log || missing="$$missing $$figure"; done; \
  if [ $$status -ne 0 ] || grep -q 'REPLAY FAIL' $$log || [ "$$(grep -v '^- ' $$log | tail -n 1)" != "REPLAY PASS" ] || [ -n "$$missing" ]; then \
    reason=$$(grep -m 1 -E 'REPLAY FAIL|%Error' $$log || echo "$${missing:+missing figures:$$missing}"); \
    echo "FAIL replay $(1): $${reason:-exit status $$status, $$(grep -v '^- ' $$log | tail -n 1)}"; exit 1; \
  else echo "pass replay $(1)"; fi

.PHONY: replay-sim replay-faults
replay-sim: $(REPLAY_DIR)/released/Vreplay_tb $(REPLAY_DIR)/8k/Vreplay_tb
	@failed=0; $(foreach case,$(REPLAY_CASES),( $(call replay_case,$(case)) ) || failed=1;) exit $$failed

# BAD INPUT
# The no-hold-off bound of the derivative, applied to the released 4 KB block, must fail on the hold-off alone.
replay-faults: $(REPLAY_DIR)/released/Vreplay_tb
	@mkdir -p $(REPLAY_DIR)/faults
	@log=$(REPLAY_DIR)/faults/no_holdoff_released.log; \
	timeout 300 $(REPLAY_DIR)/released/Vreplay_tb $(REPLAY_PHASES) $(replay_args_empty_256) < /dev/null > $$log 2>&1 || true; \
	if grep -q '^REPLAY FAIL: hold-off' $$log && [ $$(grep -c 'REPLAY FAIL' $$log) -eq 1 ] && ! grep -q '^REPLAY PASS' $$log; then \
	  echo "no_holdoff_released: caught, $$(grep -m 1 'REPLAY FAIL' $$log)"; \
	else echo "MISSED no_holdoff_released: $$(grep -m 1 -E 'REPLAY FAIL|REPLAY PASS|%Error' $$log || tail -n 1 $$log)"; exit 1; fi
