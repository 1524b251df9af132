# OWN CHECKS OF THE LEVEL
# The re-implementation's own checks on this level's layout, with the spare
# list taken out of the scan coverage, and what the level adds: the spare
# cells, a free load of each kind near each island, the decap share and the
# logic's own area.
SPARE_SIGNOFF_DIR ?= build/signoff-spare
SPARE_CHECKS_DIR := build/checks-spare
SPARE_CASES_DIR := build/cases-spare
SPARE_LIST_FILE := $(SPARE_DIR)/spares.tsv
SPARE_CHECKS = $(SPARE_MAKE) CHECKS_DIR=$(SPARE_CHECKS_DIR) CHECK_LIB_DIR=$(KIT_UPDATE_DIR)/lib CHECK_UTILIZATION=$(KIT2_UTILIZATION) \
  SPARE_LIST=$(SPARE_LIST_FILE)
SPARE_SHARED_STEPS := spare-own-floorplan spare-own-utilization spare-own-scan spare-own-reset spare-own-hold \
  spare-own-clocks-slow spare-own-clocks-fast spare-own-topmetal2
SPARE_LEVEL_STEPS := spare-own-spares spare-own-free-loads spare-own-decap spare-own-logic-area
SPARE_OWN_STEPS := spare-own-banned spare-own-frozen $(SPARE_SHARED_STEPS) spare-own-clock-relation spare-own-eq $(SPARE_LEVEL_STEPS)

# $(1) database, $(2) spare list, $(3) part of the check
spare_check_run = CHECK_DB=$(1) SPARE_LIST=$(2) CHECK_PART=$(3) $(PNR_RUN) checks/spare_check.tcl
# $(1) placed DEF, $(2) spare list
spare_floorplan_run = LAYOUT_DIR=$(SPARE_DIR) LEVEL_SETTINGS=spare/settings.tcl CHECK_UTILIZATION=$(KIT2_UTILIZATION) \
  CHECK_PLACED_DEF=$(1) SPARE_LIST=$(2) $(CHECKS_OPENROAD) checks/floorplan_check.tcl

.PHONY: spare-own spare-own-faults spare-floorplan-check $(SPARE_OWN_STEPS)

spare-own: CHECKS_DIR := $(SPARE_CHECKS_DIR)
spare-own:
	$(call checks_run_all,$(SPARE_OWN_STEPS))

spare-floorplan-check: spare-place
	$(SPARE_MAKE) SPARE_LIST=$(SPARE_LIST_FILE) floorplan-check

spare-own-banned:
	@$(call checks_judge,banned,$(SPARE_CHECKS_DIR)/banned.log,^PASS banned_cells,python3 checks/banned_cells.py $(KIT_UPDATE_DIR)/banned_cells.txt $(SPARE_DIR)/6_final.v)

spare-own-frozen:
	@$(call checks_judge,frozen,$(SPARE_CHECKS_DIR)/frozen.log,^PASS eco_frozen:,python3 checks/eco_frozen.py $(LAYOUT_DIR)/6_final.def $(SPARE_DIR)/6_final.def)

$(SPARE_SHARED_STEPS): spare-own-%:
	@$(SPARE_CHECKS) signoff-own-$*

spare-own-clock-relation:
	@$(call checks_judge,clock-relation,$(SPARE_CHECKS_DIR)/clock_relation.log,^PASS clock_relation,\
	  $(MAKE) --no-print-directory clock-skew CLOCK_STA=$(SPARE_SIGNOFF_DIR)/timing/func/slow_1p08V_125C/sta.tsv CLOCK_LIB=$(KIT2_CELLS))

spare-own-eq:
	@$(call checks_judge,equivalence,$(SPARE_CHECKS_DIR)/eq.log,Verdict: EQUIVALENT,$(SPARE_MAKE) eq NETLIST=$(SPARE_DIR)/6_final.v EQ_DIR=$(SPARE_CHECKS_DIR)/eq)

$(SPARE_LEVEL_STEPS): spare-own-%:
	@$(call checks_judge,$*,$(SPARE_CHECKS_DIR)/$*.log,^PASS $(subst -,_,$*): ,$(call spare_check_run,$(SPARE_DIR)/6_final.odb,$(SPARE_LIST_FILE),$(subst -,_,$*)))
