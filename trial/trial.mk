# METAL-ONLY TRIAL ON THE SPARE LEVEL
# One clock-gated register bit rebuilt from one island's spare cells on the
# spare level's routed database, in metal and vias only.
TRIAL := $(TOP)_metal_trial
TRIAL_DIR := build/trial
TRIAL_CONFIG := signoff/$(TRIAL).toml
TRIAL_SIGNOFF_DIR := build/signoff-trial
TRIAL_CHECKS_DIR := build/checks-trial
TRIAL_INPUTS := trial/metal_fix.tcl trial/settings.tcl spare/settings.tcl $(KIT2_INPUTS) \
  flow/settings.tcl flow/timing.tcl flow/route_check.tcl tools/pnr.mk $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) \
  $(SPARE_DIR)/6_final.odb $(SPARE_DIR)/4_2_free_loads.rpt

.PHONY: trial trial-signoff trial-own trial-own-scan

trial: $(TRIAL_DIR)/6_final.gds

# The free-load report comes with the spare level's database.
$(SPARE_DIR)/4_2_free_loads.rpt: $(SPARE_DIR)/6_final.odb ;

# CHANGE
# One step writes the database, its views and the report of the change
# (metal_fix.rpt, with the paths through the new bit in metal_fix_timing.rpt).
$(eval $(call hashed_step,$(TRIAL_DIR)/6_final.odb,$(TRIAL_INPUTS),\
  LAYOUT_DIR=$(TRIAL_DIR) LEVEL_SETTINGS=trial/settings.tcl TRIAL_START_DIR=$(SPARE_DIR) $(PNR_RUN) trial/metal_fix.tcl))

$(TRIAL_DIR)/6_final.def $(TRIAL_DIR)/6_final.v $(TRIAL_DIR)/6_final.sdc $(TRIAL_DIR)/6_final.spef: $(TRIAL_DIR)/6_final.odb ;

# GDS
$(eval $(call hashed_step,$(TRIAL_DIR)/6_final.gds,flow/gds_merge.py $(TRIAL_DIR)/6_final.def,\
  klayout -zz -r flow/gds_merge.py -rd def_file=$(TRIAL_DIR)/6_final.def -rd gds_file=$(TRIAL_DIR)/6_final.gds \
  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd "lef_files=$(GDS_LEFS)" -rd "cell_gds=$(GDS_CELLS)"))

# SIGN-OFF
trial-signoff: trial
	signoff run $(TRIAL_CONFIG) -j 4 --out $(TRIAL_SIGNOFF_DIR)

# OWN CHECKS
# The scan shift through every chain shows that the new bit holds the old
# one's place. The chains keep the spare level's lengths, so its stitch report
# gives them.
TRIAL_OWN_STEPS := trial-own-scan

trial-own:
	$(call checks_run_all,$(TRIAL_OWN_STEPS))

trial-own-scan:
	@$(MAKE) --no-print-directory CHECKS_DIR=$(TRIAL_CHECKS_DIR) CHECKS_LAYOUT_DIR=$(TRIAL_DIR) \
	  CHECKS_SCAN_REPORT=$(SPARE_DIR)/scan_chains.rpt signoff-own-scan
