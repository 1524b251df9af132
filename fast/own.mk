# OWN CHECKS OF THE GRADE
# The spare level's sixteen checks with their bounds on the grade's layout,
# through the grade's own make, folders and sign-off timing, with the grade's
# logic-area bound; and the SRAM cycle rule at the grade's period.
FAST_CHECKS_DIR := build/checks-fast
FAST_CASES_DIR := build/cases-fast
FAST_LOGIC_AREA_GOAL := 784780
FAST_AS_SPARE = SPARE_DIR=$(FAST_DIR) 'SPARE_MAKE=$(FAST_MAKE)' SPARE_SIGNOFF_DIR=$(FAST_SIGNOFF_DIR) \
  SPARE_CHECKS_DIR=$(FAST_CHECKS_DIR) SPARE_SETTINGS=fast/settings.tcl SPARE_LOGIC_AREA_GOAL=$(FAST_LOGIC_AREA_GOAL)
FAST_SPARE_STEPS := $(SPARE_OWN_STEPS:spare-own-%=fast-own-%)
FAST_OWN_STEPS := $(FAST_SPARE_STEPS) fast-own-sram-cycle

.PHONY: fast-own fast-own-faults fast-floorplan-check $(FAST_OWN_STEPS) fast-own-fault-sram-cycle

fast-own: CHECKS_DIR := $(FAST_CHECKS_DIR)
fast-own:
	$(call checks_run_all,$(FAST_OWN_STEPS))

fast-floorplan-check: fast-place
	@$(MAKE) --no-print-directory spare-floorplan-check $(FAST_AS_SPARE)

$(FAST_SPARE_STEPS): fast-own-%:
	@$(MAKE) --no-print-directory spare-own-$* $(FAST_AS_SPARE)

# SRAM CYCLE RULE
# $(1) the file that gives the period and its setup uncertainty
FAST_MACRO_SLOW_LIBS := $(wordlist 2,3,$(SLOW_LIBS))
sram_cycle_run = CHECK_DB=$(FAST_DIR)/6_final.odb CHECK_SPEF=$(FAST_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef \
  CHECK_SDC=$(FAST_FUNC_SDC) CHECK_GRADE=$(1) CHECK_LIBS="$(KIT2_CELLS) $(FAST_MACRO_SLOW_LIBS)" $(PNR_RUN) checks/sram_cycle.tcl

fast-own-sram-cycle:
	@$(call checks_judge,sram-cycle,$(FAST_CHECKS_DIR)/sram_cycle.log,^PASS sram_cycle: ,$(call sram_cycle_run,constraints/fast_grade.sdc))

# BAD INPUT
# A grade whose period, less its uncertainty, lies below every macro's access.
fast-own-faults: CHECKS_DIR := $(FAST_CASES_DIR)
fast-own-faults:
	$(call checks_run_all,fast-own-fault-sram-cycle)

fast-own-fault-sram-cycle:
	@$(call checks_expect_fail,sram-cycle-short-period,$(FAST_CASES_DIR)/sram_cycle.log,^FAIL sram_cycle: ,\
	  $(call sram_cycle_run,tests/cases/sram_cycle_short_period.sdc))
