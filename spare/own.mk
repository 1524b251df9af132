# OWN CHECKS OF THE LEVEL
# The re-implementation's own checks on this level's layout, with the spare
# list taken out of the scan coverage, and what the level adds: the spare
# cells, a free load of each kind near each island, the decap share and the
# logic's own area.
SPARE_SIGNOFF_DIR ?= build/signoff-spare
SPARE_CHECKS_DIR := build/checks-spare
SPARE_CASES_DIR := build/cases-spare
SPARE_LIST_FILE := $(SPARE_DIR)/spares.tsv
SPARE_CHECKS = $(SPARE_MAKE) CHECKS_DIR=$(SPARE_CHECKS_DIR) CHECK_LIB_DIR=$(KIT_UPDATE_DIR)/lib CHECK_UTILIZATION=$(SPARE_UTILIZATION) \
  SPARE_LIST=$(SPARE_LIST_FILE)
SPARE_SHARED_STEPS := spare-own-floorplan spare-own-utilization spare-own-scan spare-own-reset spare-own-hold \
  spare-own-clocks-slow spare-own-clocks-fast spare-own-topmetal2
SPARE_LEVEL_STEPS := spare-own-spares spare-own-free-loads spare-own-decap spare-own-logic-area
SPARE_OWN_STEPS := spare-own-banned spare-own-frozen $(SPARE_SHARED_STEPS) spare-own-clock-relation spare-own-eq $(SPARE_LEVEL_STEPS)

# A level built like this one runs these checks with its own folders, make
# and bounds in place of these.
SPARE_SETTINGS ?= spare/settings.tcl
SPARE_UTILIZATION ?= $(KIT2_UTILIZATION)
SPARE_LOGIC_AREA_GOAL ?= 768780

# $(1) database, $(2) spare list, $(3) part of the check
spare_check_run = CHECK_DB=$(1) SPARE_LIST=$(2) CHECK_PART=$(3) LOGIC_AREA_GOAL=$(SPARE_LOGIC_AREA_GOAL) $(PNR_RUN) checks/spare_check.tcl
# $(1) placed DEF, $(2) spare list
spare_floorplan_run = LAYOUT_DIR=$(SPARE_DIR) LEVEL_SETTINGS=$(SPARE_SETTINGS) CHECK_UTILIZATION=$(SPARE_UTILIZATION) \
  CHECK_PLACED_DEF=$(1) SPARE_LIST=$(2) $(CHECKS_OPENROAD) checks/floorplan_check.tcl

.PHONY: spare-own spare-own-faults spare-floorplan-check $(SPARE_OWN_STEPS)

spare-own: CHECKS_DIR := $(SPARE_CHECKS_DIR)
spare-own:
	$(call checks_run_all,$(SPARE_OWN_STEPS))

spare-floorplan-check: spare-place
	$(SPARE_CHECKS) floorplan-check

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

# BAD INPUTS
# Copies of the level's final database with a spare flop joined into a chain,
# one spare input cut from its tie, every scan_en net with room near one
# island filled to the fanout limit, and the decap of one window taken out; a
# copy of the list without one spare flop. The scan simulation and the
# placed-design check see the spare on a chain and the spare left off the
# list too.
SPARE_CASE_FLOP := spare_i05_dff0
SPARE_CASE_INPUT := spare_i12_nand0 A
SPARE_CASE_ISLAND := spare_i30
SPARE_CASE_WINDOW := 10 2
SPARE_OWN_FAULTS := spare-own-fault-chain spare-own-fault-unlisted spare-own-fault-tie-cut spare-own-fault-full-leaf \
  spare-own-fault-decap-window spare-own-fault-scan-chain spare-own-fault-place-chain spare-own-fault-place-unlisted

.PHONY: $(SPARE_OWN_FAULTS)

spare-own-faults: CHECKS_DIR := $(SPARE_CASES_DIR)
spare-own-faults:
	$(call checks_run_all,$(SPARE_OWN_FAULTS))

# $(1) case, $(2) copy script, $(3) its settings
spare_case_copy = mkdir -p $(SPARE_CASES_DIR); \
  CASE_DB=$(SPARE_DIR)/6_final.odb CASE_OUT_DB=$(SPARE_CASES_DIR)/$(1).odb $(3) $(PNR_RUN) $(2) > $(SPARE_CASES_DIR)/$(1)_copy.log 2>&1 \
  || { echo "MISSED $(1): the copy was not built, log $(SPARE_CASES_DIR)/$(1)_copy.log"; exit 1; }

spare-own-fault-chain:
	@$(call spare_case_copy,chain,tests/cases/spare_on_chain.tcl,CASE_SPARE=$(SPARE_CASE_FLOP))
	@$(call checks_expect_fail,spare-chain,$(SPARE_CASES_DIR)/chain.log,^FAIL spares/scan: ,\
	  $(call spare_check_run,$(SPARE_CASES_DIR)/chain.odb,$(SPARE_LIST_FILE),spares))

spare-own-fault-unlisted:
	@mkdir -p $(SPARE_CASES_DIR)
	@sed -f tests/cases/spare_unlisted.sed $(SPARE_LIST_FILE) > $(SPARE_CASES_DIR)/unlisted.tsv
	@! cmp -s $(SPARE_LIST_FILE) $(SPARE_CASES_DIR)/unlisted.tsv || { echo "MISSED unlisted: the list copy lost no line"; exit 1; }
	@$(call checks_expect_fail,spare-unlisted,$(SPARE_CASES_DIR)/unlisted.log,^FAIL spares/unlisted: ,\
	  $(call spare_check_run,$(SPARE_DIR)/6_final.odb,$(SPARE_CASES_DIR)/unlisted.tsv,spares))

spare-own-fault-tie-cut:
	@$(call spare_case_copy,tie_cut,tests/cases/spare_tie_cut.tcl,CASE_SPARE=$(word 1,$(SPARE_CASE_INPUT)) CASE_PIN=$(word 2,$(SPARE_CASE_INPUT)))
	@$(call checks_expect_fail,spare-tie-cut,$(SPARE_CASES_DIR)/tie_cut.log,^FAIL spares/tied: .*$(word 1,$(SPARE_CASE_INPUT))/$(word 2,$(SPARE_CASE_INPUT)) on no net,\
	  $(call spare_check_run,$(SPARE_CASES_DIR)/tie_cut.odb,$(SPARE_LIST_FILE),spares))

spare-own-fault-full-leaf:
	@$(call spare_case_copy,full_leaf,tests/cases/spare_full_leaf.tcl,CASE_ISLAND=$(SPARE_CASE_ISLAND) CASE_REACH=150)
	@$(call checks_expect_fail,spare-full-leaf,$(SPARE_CASES_DIR)/full_leaf.log,^FAIL free_loads/$(SPARE_CASE_ISLAND)/scan_en: ,\
	  $(call spare_check_run,$(SPARE_CASES_DIR)/full_leaf.odb,$(SPARE_LIST_FILE),free_loads))

spare-own-fault-decap-window:
	@$(call spare_case_copy,decap_window,tests/cases/spare_decap_window.tcl,CASE_WINDOW="$(SPARE_CASE_WINDOW)")
	@$(call checks_expect_fail,spare-decap-window,$(SPARE_CASES_DIR)/decap_window.log,^FAIL decap/window: ,\
	  $(call spare_check_run,$(SPARE_CASES_DIR)/decap_window.odb,$(SPARE_LIST_FILE),decap))

spare-own-fault-scan-chain:
	@mkdir -p $(SPARE_CASES_DIR)
	@python3 tests/cases/spare_on_chain.py $(SPARE_CASE_FLOP) $(SPARE_DIR)/6_final.v $(SPARE_CASES_DIR)/scan_chain.v
	@$(call checks_expect_fail,scan-spare-chain,$(SPARE_CASES_DIR)/scan_chain.log,^FAIL spare $(SPARE_CASE_FLOP): ,\
	  $(MAKE) --no-print-directory signoff-own-scan CHECKS_DIR=$(SPARE_CASES_DIR) CHECKS_NETLIST=$(SPARE_CASES_DIR)/scan_chain.v \
	  CHECKS_SCAN_REPORT=$(SPARE_DIR)/scan_chains.rpt SPARE_LIST=$(SPARE_LIST_FILE))

spare-own-fault-place-chain:
	@mkdir -p $(SPARE_CASES_DIR)
	@CASE_DB=$(SPARE_DIR)/3_place.odb CASE_OUT_DEF=$(SPARE_CASES_DIR)/place_chain.def CASE_SPARE=$(SPARE_CASE_FLOP) \
	  $(PNR_RUN) tests/cases/spare_on_chain.tcl > $(SPARE_CASES_DIR)/place_chain_copy.log 2>&1 \
	  || { echo "MISSED place-chain: the copy was not built, log $(SPARE_CASES_DIR)/place_chain_copy.log"; exit 1; }
	@$(call checks_expect_fail,place-spare-chain,$(SPARE_CASES_DIR)/place_chain.log,^FAIL scan/spares: $(SPARE_CASE_FLOP) on chain,\
	  $(call spare_floorplan_run,$(SPARE_CASES_DIR)/place_chain.def,$(SPARE_LIST_FILE)))

spare-own-fault-place-unlisted:
	@mkdir -p $(SPARE_CASES_DIR)
	@sed -f tests/cases/spare_unlisted.sed $(SPARE_LIST_FILE) > $(SPARE_CASES_DIR)/place_unlisted.tsv
	@$(call checks_expect_fail,place-spare-unlisted,$(SPARE_CASES_DIR)/place_unlisted.log,^FAIL scan/coverage: ,\
	  $(call spare_floorplan_run,$(SPARE_DIR)/3_place.def,$(SPARE_CASES_DIR)/place_unlisted.tsv))
