-include tools/checks-sim.mk

CHECKS_DIR := build/checks
CHECKS_FAULT_DIR := $(CHECKS_DIR)/faults

# INPUTS
# The placed design stands in until the routed flow writes 6_final.v, and then
# CHECKS_NETLIST moves to it.
CHECKS_LAYOUT_DIR ?= $(or $(LAYOUT_DIR),build/layout)
CHECKS_NETLIST ?= $(CHECKS_LAYOUT_DIR)/3_place.v
CHECKS_SCAN_REPORT ?= $(CHECKS_LAYOUT_DIR)/scan_chains.rpt
CHECKS_RTL ?= $(RTL_FILES)

KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_MODELS := \
  $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# VERDICTS
# A check passes only when it exits 0, prints no FAIL line and prints its own
# pass line, so a crash, a time-out or a missing input is a failure.
# $(1) name, $(2) log, $(3) pass line (extended regex, no commas), $(4) command
checks_judge = mkdir -p $(dir $(2)); status=0; $(4) > $(2) 2>&1 || status=$$?; \
  grep -E '^(PASS|FAIL|pass) ' $(2) || true; \
  if [ $$status -ne 0 ] || grep -qE '^FAIL ' $(2) || ! grep -qE '$(3)' $(2); then \
    echo "FAIL $(1): exit $$status, log $(2)"; exit 1; \
  fi; \
  echo "PASS $(1): $$(grep -m 1 -E '$(3)' $(2))"

# A bad input must make its check fail, and for the expected reason.
# $(1) case, $(2) log, $(3) expected failure line (extended regex, no commas), $(4) command
checks_expect_fail = mkdir -p $(dir $(2)); status=0; $(4) > $(2) 2>&1 || status=$$?; \
  if [ $$status -eq 0 ]; then echo "MISSED $(1): the check passed, log $(2)"; exit 1; fi; \
  if ! grep -qE '$(3)' $(2); then echo "MISSED $(1): it failed for another reason, log $(2)"; exit 1; fi; \
  echo "caught $(1): $$(grep -m 1 -E '$(3)' $(2))"

# Runs each step in turn, goes on past a failure, and fails at the end. A step
# that passes shows its verdict line; one that fails also shows what failed.
define checks_run_all
@mkdir -p $(CHECKS_DIR)
@passed=0; failed=0; \
for step in $(1); do \
  log=$(CHECKS_DIR)/$$step.log; \
  if $(MAKE) --no-print-directory $$step > $$log 2>&1; then \
    passed=$$((passed + 1)); \
    tail -n 1 $$log; \
  else \
    failed=$$((failed + 1)); \
    grep -E '^(FAIL|MISSED) ' $$log | tail -n 12 || tail -n 5 $$log; \
    echo "FAIL $$step (log $$log)"; \
  fi; \
done; \
echo "$$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

# SCAN SHIFT
# $(1) netlist
checks_scan_run = ( test -f $(1) || { echo "FAIL scan: not built yet, no netlist at $(1)"; exit 1; }; \
  test -n "$(CHECKS_SIM)" || { echo "FAIL scan: no simulator command"; exit 1; }; \
  timeout 1800 $(call checks_sim,scan_shift_tb) $(CHECKS_MODELS) $(1) checks/scan_shift_tb.sv +report=$(CHECKS_SCAN_REPORT) )

# RESET OUTPUTS
# $(1) RTL files
checks_reset_run = ( test -n "$(CHECKS_SIM)" || { echo "FAIL reset: no simulator command"; exit 1; }; \
  timeout 900 $(call checks_sim,reset_outputs_tb) $(CHECKS_MODELS) $(1) checks/reset_outputs_tb.sv )

SIGNOFF_OWN_STEPS := signoff-own-scan signoff-own-reset

.PHONY: signoff-own signoff-own-faults $(SIGNOFF_OWN_STEPS)

signoff-own:
	$(call checks_run_all,$(SIGNOFF_OWN_STEPS))

signoff-own-scan:
	@$(call checks_judge,scan,$(CHECKS_DIR)/scan/shift.log,^SCAN SHIFT PASS,$(call checks_scan_run,$(CHECKS_NETLIST)))

signoff-own-reset:
	@$(call checks_judge,reset,$(CHECKS_DIR)/reset/outputs.log,^RESET OUTPUTS PASS,$(call checks_reset_run,$(CHECKS_RTL)))

# BAD INPUTS
SIGNOFF_OWN_SCAN_FAULTS := signoff-own-fault-scan-cut signoff-own-fault-scan-skip signoff-own-fault-scan-invert
SIGNOFF_OWN_FAULTS := $(SIGNOFF_OWN_SCAN_FAULTS) signoff-own-fault-reset

.PHONY: $(SIGNOFF_OWN_FAULTS)

signoff-own-faults:
	$(call checks_run_all,$(SIGNOFF_OWN_FAULTS))

# One chain of the netlist broken, one flop short, and inverted at its output.
CHECKS_SCAN_CASE_CHAIN := 3
checks_scan_expect = chain $(CHECKS_SCAN_CASE_CHAIN): .*
signoff-own-fault-scan-cut: checks_scan_expect += never emerges
signoff-own-fault-scan-skip: checks_scan_expect += emerges after
signoff-own-fault-scan-invert: checks_scan_expect += emerges inverted
$(SIGNOFF_OWN_SCAN_FAULTS): signoff-own-fault-scan-%:
	@mkdir -p $(CHECKS_FAULT_DIR)
	@python3 tests/cases/scan_doctor_netlist.py $* $(CHECKS_SCAN_CASE_CHAIN) $(CHECKS_SCAN_REPORT) $(CHECKS_NETLIST) \
	  $(CHECKS_FAULT_DIR)/scan_$*.v
	@$(call checks_expect_fail,scan-$*,$(CHECKS_FAULT_DIR)/scan_$*.log,^FAIL $(checks_scan_expect),$(call checks_scan_run,$(CHECKS_FAULT_DIR)/scan_$*.v))

# The acknowledge register loses its reset in a patched copy of the RTL.
CHECKS_RESET_CASE_DIR := $(CHECKS_FAULT_DIR)/no_ack_reset
signoff-own-fault-reset:
	@rm -rf $(CHECKS_RESET_CASE_DIR)
	@mkdir -p $(CHECKS_RESET_CASE_DIR)
	@cp --parents $(CHECKS_RTL) $(CHECKS_RESET_CASE_DIR)
	@patch -s -d $(CHECKS_RESET_CASE_DIR) -p1 < tests/cases/reset_outputs_no_ack_reset.patch
	@$(call checks_expect_fail,reset,$(CHECKS_FAULT_DIR)/reset.log,^FAIL reg_ack is ,$(call checks_reset_run,$(addprefix $(CHECKS_RESET_CASE_DIR)/,$(CHECKS_RTL))))
