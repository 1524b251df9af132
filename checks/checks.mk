-include tools/checks-sim.mk

CHECKS_DIR := build/checks
CHECKS_FAULT_DIR := $(CHECKS_DIR)/faults
CHECKS_OPENROAD := openroad -threads 4 -exit -no_init -no_splash

# INPUTS
# The clock tree, hold repair and GDS exist only in the final database.
CHECKS_LAYOUT_DIR ?= $(or $(LAYOUT_DIR),build/layout)
CHECKS_NETLIST ?= $(CHECKS_LAYOUT_DIR)/6_final.v
CHECKS_SCAN_REPORT ?= $(CHECKS_LAYOUT_DIR)/scan_chains.rpt
CHECKS_FLOORPLAN_DEF ?= $(CHECKS_LAYOUT_DIR)/1_5_pdn.def
CHECKS_PLACED_DEF ?= $(CHECKS_LAYOUT_DIR)/3_place.def
CHECKS_LAYOUT_DEF ?= $(CHECKS_LAYOUT_DIR)/6_final.def
CHECKS_FINAL_DEF ?= $(CHECKS_LAYOUT_DIR)/6_final.def
CHECKS_FINAL_SPEF ?= $(CHECKS_LAYOUT_DIR)/6_final.spef
CHECKS_GDS ?= $(CHECKS_LAYOUT_DIR)/6_final.gds
CHECKS_SDC ?= $(or $(FUNC_SDC),constraints/func.sdc)
CHECKS_RTL ?= $(RTL_FILES)

KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_MODELS := \
  $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# No clock-path slew check: constraints/*.sdc set no set_max_transition -clock_path.

# VERDICTS
# A check passes only when it exits 0, prints no FAIL line and prints its own
# pass line, so a crash, a time-out or a missing input is a failure.
# $(1) name, $(2) log, $(3) pass line (extended regex, no commas), $(4) command
checks_judge = mkdir -p $(dir $(2)); status=0; $(4) > $(2) 2>&1 || status=$$?; \
  grep -E '^(PASS|FAIL|pass) ' $(2) || true; \
  if [ $$status -ne 0 ] || grep -qE '^FAIL ' $(2) || ! grep -qE '$(3)' $(2); then \
    echo "FAIL $(1): exit $$status, log $(2)"; exit 1; \
  fi; \
  echo "PASS $(1): $$(grep -m 1 -E '$(3)' $(2) | sed -E 's/^PASS [^ ]+: //')"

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
# A level with spare cells names its list in SPARE_LIST. Its spare flops are
# on no chain, and the simulation holds their inputs still while the chains
# shift, through probes written from the list.
SPARE_LIST ?=
CHECKS_SPARE_PROBES = $(CHECKS_DIR)/scan/spare_probes.sv
checks_spare_probes = mkdir -p $(dir $(CHECKS_SPARE_PROBES)) && awk -F '\t' \
  'BEGIN { print "module scan_spare_flops;"; print "  task automatic sample();" } \
  $$2 ~ /^sg13g2_sdf/ { path = ($$1 ~ /^[A-Za-z_][A-Za-z0-9_]*$$/) ? "scan_shift_tb.dut." $$1 : "scan_shift_tb.dut.\\" $$1 " "; \
    printf "    scan_shift_tb.spare_sample(\"%s\"$(comma) {%s.SCD$(comma) %s.D$(comma) %s.SCE$(comma) %s.CLK$(comma) %s.RESET_B});\n"$(comma) $$1$(comma) path$(comma) path$(comma) path$(comma) path$(comma) path } \
  END { print "  endtask"; print "endmodule" }' $(SPARE_LIST) > $(CHECKS_SPARE_PROBES)

# $(1) netlist
checks_scan_run = ( test -f $(1) || { echo "FAIL scan: not built yet, no netlist at $(1)"; exit 1; }; \
  test -n "$(CHECKS_SIM)" || { echo "FAIL scan: no simulator command"; exit 1; }; \
  $(if $(SPARE_LIST),$(checks_spare_probes) || { echo "FAIL scan: no probes from $(SPARE_LIST)"; exit 1; }; )timeout 1800 $(call checks_sim,scan_shift_tb) $(CHECKS_MODELS) $(1)$(if $(SPARE_LIST), -DSPARE_PROBES $(CHECKS_SPARE_PROBES)) checks/scan_shift_tb.sv +report=$(CHECKS_SCAN_REPORT) )

# RESET OUTPUTS
# $(1) RTL files
checks_reset_run = ( test -n "$(CHECKS_SIM)" || { echo "FAIL reset: no simulator command"; exit 1; }; \
  timeout 900 $(call checks_sim,reset_outputs_tb) $(CHECKS_MODELS) $(1) checks/reset_outputs_tb.sv )

# LAYOUT
checks_hold_run = CHECK_DEF=$(1) $(CHECKS_OPENROAD) checks/hold_buffers.tcl
checks_clocks_run = CHECK_DEF=$(1) CHECK_SPEF=$(2) CHECK_CORNER=$(3) CHECK_SDC=$(CHECKS_SDC) $(CHECKS_OPENROAD) checks/clock_skew.tcl
checks_topmetal2_run = python3 checks/topmetal2_gds.py $(1)

SIGNOFF_OWN_CLOCKS := signoff-own-clocks-slow signoff-own-clocks-fast
SIGNOFF_OWN_STEPS := signoff-own-floorplan signoff-own-utilization signoff-own-scan signoff-own-reset \
  signoff-own-hold $(SIGNOFF_OWN_CLOCKS) signoff-own-topmetal2

.PHONY: signoff-own signoff-own-faults $(SIGNOFF_OWN_STEPS)

signoff-own:
	$(call checks_run_all,$(SIGNOFF_OWN_STEPS))

signoff-own-floorplan:
	@$(call checks_judge,floorplan,$(CHECKS_DIR)/floorplan.log,^[0-9]+ passed. 0 failed$$,LAYOUT_DIR=$(CHECKS_LAYOUT_DIR) $(CHECKS_OPENROAD) checks/floorplan_check.tcl)

signoff-own-utilization:
	@$(call checks_judge,utilization,$(CHECKS_DIR)/utilization.log,^utilization ,CHECK_DEF=$(CHECKS_LAYOUT_DEF) CHECK_FLOORPLAN_DEF=$(CHECKS_FLOORPLAN_DEF) $(CHECKS_OPENROAD) checks/utilization.tcl)

signoff-own-scan:
	@$(call checks_judge,scan,$(CHECKS_DIR)/scan/shift.log,^SCAN SHIFT PASS,$(call checks_scan_run,$(CHECKS_NETLIST)))

signoff-own-reset:
	@$(call checks_judge,reset,$(CHECKS_DIR)/reset/outputs.log,^RESET OUTPUTS PASS,$(call checks_reset_run,$(CHECKS_RTL)))

signoff-own-hold:
	@$(call checks_judge,hold,$(CHECKS_DIR)/hold.log,^PASS hold_buffers,$(call checks_hold_run,$(CHECKS_FINAL_DEF)))

$(SIGNOFF_OWN_CLOCKS): signoff-own-clocks-%:
	@$(call checks_judge,clocks-$*,$(CHECKS_DIR)/clocks_$*.log,passed$$,$(call checks_clocks_run,$(CHECKS_FINAL_DEF),$(CHECKS_FINAL_SPEF),$*))

signoff-own-topmetal2:
	@$(call checks_judge,topmetal2,$(CHECKS_DIR)/topmetal2.log,^PASS topmetal2,$(call checks_topmetal2_run,$(CHECKS_GDS)))

# BAD INPUTS
SIGNOFF_OWN_SCAN_FAULTS := signoff-own-fault-scan-cut signoff-own-fault-scan-skip signoff-own-fault-scan-invert
SIGNOFF_OWN_FAULTS := $(SIGNOFF_OWN_SCAN_FAULTS) signoff-own-fault-reset signoff-own-fault-utilization signoff-own-fault-hold signoff-own-fault-clocks \
  signoff-own-fault-topmetal2 signoff-own-fault-floorplan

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

# A missing layout must fail rather than report no figure.
signoff-own-fault-utilization:
	@$(call checks_expect_fail,utilization,$(CHECKS_FAULT_DIR)/utilization.log,^FAIL utilization: no layout,CHECK_DEF=$(CHECKS_FAULT_DIR)/missing.def CHECK_FLOORPLAN_DEF=$(CHECKS_FLOORPLAN_DEF) $(CHECKS_OPENROAD) checks/utilization.tcl)

# Hold repair with a margin of 1.5 ns on a copy of the placed design.
signoff-own-fault-hold:
	@mkdir -p $(CHECKS_FAULT_DIR)
	@test -n "$(PNR_RUN)" || { echo "MISSED hold: no router command"; exit 1; }
	@GOOD_DB=$(CHECKS_PLACED_DEF:.def=.odb) DOCTORED_DEF=$(CHECKS_FAULT_DIR)/hold_overrepair.def \
	  $(PNR_RUN) tests/cases/hold_overrepair.tcl > $(CHECKS_FAULT_DIR)/hold_overrepair_build.log 2>&1 \
	  || { echo "MISSED hold: the over-repaired copy was not built, log $(CHECKS_FAULT_DIR)/hold_overrepair_build.log"; exit 1; }
	@$(call checks_expect_fail,hold,$(CHECKS_FAULT_DIR)/hold.log,^FAIL hold_buffers: .* at or over,$(call checks_hold_run,$(CHECKS_FAULT_DIR)/hold_overrepair.def))

# The placed design has no clock tree, so its register arrivals spread far.
signoff-own-fault-clocks:
	@$(call checks_expect_fail,clocks,$(CHECKS_FAULT_DIR)/clocks.log,^FAIL clocks/slow/clk_core: skew,$(call checks_clocks_run,$(CHECKS_PLACED_DEF),,slow))

# One TopMetal2 rectangle added to a layout that passes. Until the routed flow
# writes its GDS, the placed design streamed from its DEF stands in.
CHECKS_GDS_CASE_BASE ?= $(firstword $(wildcard $(CHECKS_GDS)) $(CHECKS_PLACED_DEF))
signoff-own-fault-topmetal2:
	@mkdir -p $(CHECKS_FAULT_DIR)
	@python3 tests/cases/topmetal2_add_shape.py $(CHECKS_GDS_CASE_BASE) $(CHECKS_FAULT_DIR)/topmetal2_base.gds \
	  $(CHECKS_FAULT_DIR)/topmetal2.gds > $(CHECKS_FAULT_DIR)/topmetal2_build.log 2>&1
	@$(call checks_topmetal2_run,$(CHECKS_FAULT_DIR)/topmetal2_base.gds) > $(CHECKS_FAULT_DIR)/topmetal2_base.log 2>&1 \
	  || { echo "MISSED topmetal2: the layout fails before the shape is added, log $(CHECKS_FAULT_DIR)/topmetal2_base.log"; exit 1; }
	@$(call checks_expect_fail,topmetal2,$(CHECKS_FAULT_DIR)/topmetal2.log,^FAIL topmetal2: .* 1 on TopMetal2 134/0,$(call checks_topmetal2_run,$(CHECKS_FAULT_DIR)/topmetal2.gds))

signoff-own-fault-floorplan:
	@$(MAKE) --no-print-directory check-floorplan-fault > $(CHECKS_FAULT_DIR)/floorplan.log 2>&1 \
	  && echo "caught floorplan: $$(tail -n 1 $(CHECKS_FAULT_DIR)/floorplan.log)" \
	  || { echo "MISSED floorplan: log $(CHECKS_FAULT_DIR)/floorplan.log"; exit 1; }

# A LEVEL ON THE UPDATED KIT
# Its final netlist must have no banned cell and its macros and grid must stay
# as frozen. The frozen netlist, which still has the banned cells, and copies
# of the level's layout with one macro or one grid stripe moved must each fail.
# $(1) target prefix, $(2) checks folder, $(3) the level's final DEF
define updated_kit_faults
.PHONY: $(1)-fault-banned $(1)-fault-macro $(1)-fault-grid

$(1)-fault-banned:
	@$$(call checks_expect_fail,banned,$(2)/faults/banned.log,^FAIL banned_cells: [0-9]+ banned instances,python3 checks/banned_cells.py $$(KIT_UPDATE_DIR)/banned_cells.txt $$(LAYOUT_DIR)/6_final.v)

$(1)-fault-macro $(1)-fault-grid: $(1)-fault-%:
	@mkdir -p $(2)/faults
	@sed -f tests/cases/eco_moved_$$*.sed $(3) > $(2)/faults/moved_$$*.def
	@$$(call checks_expect_fail,$$*,$(2)/faults/$$*.log,^FAIL eco_frozen/$$*,python3 checks/eco_frozen.py $$(LAYOUT_DIR)/6_final.def $(2)/faults/moved_$$*.def)
endef
