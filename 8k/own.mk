# OWN CHECKS OF THE DERIVATIVE
# The spare level's checks with their bounds, through the derivative's own
# make, folders, sign-off timing and settings, with the grade's logic-area
# bound and the mission's 53%; and the SRAM cycle rule at 8.421 ns. The
# outline is the derivative's own, so the comparison with the frozen layout
# does not apply: the floorplan check holds it to 53% and 4:1, and sign-off's
# goal holds its area.
K8_CHECKS_DIR := build/checks-8k
K8_CASES_DIR := build/cases-8k
K8_LOGIC_AREA_GOAL := 784780
K8_AS_SPARE = SPARE_DIR=$(K8_DIR) 'SPARE_MAKE=$(K8_MAKE)' SPARE_SIGNOFF_DIR=$(K8_SIGNOFF_DIR) \
  SPARE_CHECKS_DIR=$(K8_CHECKS_DIR) SPARE_SETTINGS=8k/settings.tcl SPARE_LOGIC_AREA_GOAL=$(K8_LOGIC_AREA_GOAL) \
  SPARE_UTILIZATION=53.0 CHECK_DIE_AREA="$(K8_DIE_AREA)"
K8_SPARE_STEPS := $(filter-out 8k-own-frozen,$(SPARE_OWN_STEPS:spare-own-%=8k-own-%))
K8_OWN_STEPS := $(K8_SPARE_STEPS) 8k-own-sram-cycle

.PHONY: 8k-own 8k-own-faults 8k-floorplan-check $(K8_OWN_STEPS) 8k-own-fault-sram-cycle

8k-own: CHECKS_DIR := $(K8_CHECKS_DIR)
8k-own:
	$(call checks_run_all,$(K8_OWN_STEPS))

8k-floorplan-check: 8k-place
	@$(MAKE) --no-print-directory spare-floorplan-check $(K8_AS_SPARE)

$(K8_SPARE_STEPS): 8k-own-%:
	@$(MAKE) --no-print-directory spare-own-$* $(K8_AS_SPARE)

# SRAM CYCLE RULE
# $(1) the file that gives the period and its setup uncertainty
K8_MACRO_SLOW_LIBS := $(patsubst %,$(KIT_REF)/sg13g2_sram/lib/%_slow_1p08V_125C.lib,$(K8_MACROS))
k8_sram_cycle_run = CHECK_DB=$(K8_DIR)/6_final.odb CHECK_SPEF=$(K8_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef \
  CHECK_SDC=$(FUNC_SDC) CHECK_GRADE=$(1) CHECK_LIBS="$(KIT2_CELLS) $(K8_MACRO_SLOW_LIBS)" $(PNR_RUN) checks/sram_cycle.tcl

8k-own-sram-cycle:
	@$(call checks_judge,sram-cycle,$(K8_CHECKS_DIR)/sram_cycle.log,^PASS sram_cycle: ,$(call k8_sram_cycle_run,8k/cycle_limit.tcl))

# BAD INPUT
# A period, less its uncertainty, below every macro's access.
8k-own-faults: CHECKS_DIR := $(K8_CASES_DIR)
8k-own-faults:
	$(call checks_run_all,8k-own-fault-sram-cycle)

8k-own-fault-sram-cycle:
	@$(call checks_expect_fail,sram-cycle-short-period,$(K8_CASES_DIR)/sram_cycle.log,^FAIL sram_cycle: ,\
	  $(call k8_sram_cycle_run,tests/cases/sram_cycle_short_period.sdc))
