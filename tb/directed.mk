# DIRECTED RUNS
# Fill readiness and the end walker, register access and the write port over resets, and buffer
# port collisions, each on the block, the grade and the derivative. Read after tb/bench.mk,
# fast/fast.mk and 8k/8k.mk.
DIRECTED_HARNESS := tb/directed_harness.svh
include tb/readiness.mk
include tb/reset_cases.mk
include tb/collision.mk

# The replay bench includes the harness too.
$(REPLAY_DIR)/released/Vreplay_tb $(REPLAY_DIR)/8k/Vreplay_tb: $(DIRECTED_HARNESS)

.PHONY: directed-sim directed-faults
directed-sim: $(READINESS_BINARIES) $(FAST_RTL_DIR)/rtl.ok $(K8_RTL_DIR)/rtl.ok
	@failed=0; \
	$(foreach variant,$(READINESS_VARIANTS),$(foreach case,$(READINESS_CASES),( $(call readiness_run,$(case),$(variant),$(READINESS_DIR)/$(variant)) ) || failed=1;)) \
	$(foreach variant,$(RESET_VARIANTS),$(foreach case,$(RESET_CASES),( $(call reset_case,$(case),$(variant),$(reset_rtl_$(variant)),$(RESET_CASES_DIR)/$(variant)) ) || failed=1;)) \
	$(foreach variant,$(COLLISION_VARIANTS),( $(call collision_variant,$(variant)) ) || failed=1;) \
	exit $$failed

# BAD INPUTS
# Each patch takes one mend back out of a copy of rtl/, and the case beside it must then fail
# with the message given. The last is a mutant that the locked bench leaves alive: the second
# tail's completeness stuck at 0.
DIRECTED_FAULTS_DIR := build/directed/faults
DIRECTED_FAULTS := fill_ready walker read_data_reset done_flag read_limit write_port tail2_complete
directed_fault_case_fill_ready := readiness fill_timer_3
directed_fault_text_fill_ready := first frame of VC 1 1407 core cycles
directed_fault_case_walker := readiness far_end_fill
directed_fault_text_walker := FHP 0x010e, expected 0x0046
directed_fault_case_read_data_reset := reset core_reset_read_id
directed_fault_text_read_data_reset := with 00000000, expected 44564d01
directed_fault_case_done_flag := reset core_reset_write_ocf
directed_fault_text_done_flag := expected 00000000 or c3e10078 throughout
directed_fault_case_read_limit := collision new_frame_word_126
directed_fault_text_read_limit := PORT COLLISION FAIL
directed_fault_case_write_port := reset ingress_reset_write_port
directed_fault_patch_tail2_complete := mutant
directed_fault_case_tail2_complete := readiness fill_timer_3
directed_fault_text_tail2_complete := while complete packets wait
directed_fault_text_write_port := times away from a clk_ingress edge

# $(1) family, $(2) case, $(3) RTL files, $(4) folder.
directed_fault_run_readiness = $(call readiness_build,$(readiness_bench_$(2)),block,$(3),$(4)) && \
  $(call readiness_run,$(2),block,$(4))
directed_fault_run_reset = $(call reset_case,$(2),block,$(3),$(4))
directed_fault_run_collision = $(call collision_case,$(2),$(3),$(4),$(BENCH_PERIOD),block)

# $(1) fault. The case's own verdict line must be a FAIL that carries the expected message.
directed_fault = dir=$(DIRECTED_FAULTS_DIR)/$(1); rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
  patch -s -p1 -d $$dir < tests/cases/$(or $(directed_fault_patch_$(1)),unmend)_$(1).patch || { echo "MISSED $(1): patch does not apply"; exit 1; }; \
  verdict=$$( ( $(call directed_fault_run_$(word 1,$(directed_fault_case_$(1))),$(word 1,$(directed_fault_case_$(1))),$(word 2,$(directed_fault_case_$(1))),$(patsubst rtl/%,$$dir/rtl/%,$(RTL_FILES)),$$dir) ) 2>&1 | grep -E '^(pass|FAIL) ' | tail -n 1 ); \
  case "$$verdict" in \
    "FAIL "*"$(directed_fault_text_$(1))"*) echo "$(1): caught, $$verdict";; \
    *) echo "MISSED $(1): $${verdict:-no verdict}"; exit 1;; \
  esac

directed-faults:
	@failed=0; $(foreach fault,$(DIRECTED_FAULTS),( $(call directed_fault,$(fault)) ) || failed=1;) exit $$failed
