# RE-IMPLEMENTATION ON THE UPDATED KIT
# The frozen RTL, synthesized against the updated kit's Liberty and laid out
# by the frozen design's stages on its floorplan, with settings of its own.
KIT2 := $(TOP)_kit2
KIT2_DIR := build/kit2
KIT2_CONFIG := signoff/$(KIT2).toml
KIT2_SETTINGS ?= kit2/settings.tcl
KIT2_SYNTH_DIR ?= build/synth_kit2
KIT2_POWER_WEIGHT ?= 1
KIT2_CELLS := $(KIT_UPDATE_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
KIT2_INPUTS := kit2/settings.tcl eco/settings.tcl \
  $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(KIT_UPDATE_DIR)/lib/sg13g2_stdcell_$(corner).lib) \
  $(KIT_UPDATE_DIR)/rcx/IHP_rcx_patterns.rules $(KIT_UPDATE_DIR)/setRC.tcl

# The frozen targets run again with the level's folders, cells and settings.
KIT2_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(KIT2_SYNTH_DIR) LAYOUT_DIR=$(KIT2_DIR) LAYOUT_NETLIST=$(KIT2_SYNTH_DIR)/$(TOP).v \
  SYNTH_CELLS=$(KIT2_CELLS) SYNTH_AIM=constraints/kit2_synthesis.sdc SYNTH_POWER=$(KIT2_POWER_WEIGHT) \
  LEVEL_SETTINGS=$(KIT2_SETTINGS) LEVEL_INPUTS="$(KIT2_INPUTS)" \
  PLACED_DEF=$(KIT2_DIR)/3_place.def PLACED_NETLIST=$(KIT2_DIR)/3_place.v EQ_DIR=build/eq-kit2

.PHONY: kit2-synth kit2-place kit2-route kit2 kit2-place-check kit2-eq kit2-signoff-early kit2-power-frozen

kit2-synth: kit-update
	$(KIT2_MAKE) synth

kit2-place: kit-update
	$(KIT2_MAKE) place

kit2-route: kit-update
	$(KIT2_MAKE) route

kit2: kit-update
	$(KIT2_MAKE) gds

# Views and checks of the level find its final files through the level's own make.
ifneq ($(LAYOUT_DIR),$(KIT2_DIR))
$(KIT2_DIR)/6_final.odb $(KIT2_DIR)/6_final.def $(KIT2_DIR)/6_final.v $(KIT2_DIR)/6_final.spef $(KIT2_DIR)/6_final.gds: kit2
endif

kit2-place-check: kit2-place
	$(KIT2_MAKE) place-check

kit2-eq: kit2-place
	$(KIT2_MAKE) NETLIST=$(KIT2_DIR)/3_place.v eq

kit2-signoff-early: kit2-place
	signoff run $(KIT2_CONFIG) -j 4 --early $(KIT2_DIR)/3_place.def --out build/signoff-early-kit2

# POWER OF THE FROZEN LAYOUT ON THE UPDATED KIT
# The raised capacitance costs power in any layout, so the power goal starts
# from the frozen layout's workload power under the updated extraction rules,
# with the installed kit's cells, which it still holds.
kit2-power-frozen: gds kit-update
	signoff run $(KIT2_CONFIG) -j 4 --only power -D layout=$(LAYOUT_DIR) -D synth=$(SYNTH_NETLIST) -D cells=$(PLATFORM_DIR)/lib \
	  --out build/signoff-kit2-power-frozen

# OWN CHECKS OF THE LEVEL
# The frozen design's own checks on this level's layout, with the updated
# kit's views and the level's starting utilization, and what the level adds:
# no banned cell, the frozen macros and grid, the end FIFOs' clock relation
# from the level's sign-off timing, and equivalence of its final netlist.
KIT2_SIGNOFF_DIR := build/signoff-kit2
KIT2_CHECKS_DIR := build/checks-kit2
KIT2_UTILIZATION := 54.0
KIT2_CHECKS = $(KIT2_MAKE) CHECKS_DIR=$(KIT2_CHECKS_DIR) CHECK_LIB_DIR=$(KIT_UPDATE_DIR)/lib CHECK_UTILIZATION=$(KIT2_UTILIZATION)
KIT2_SHARED_STEPS := kit2-own-floorplan kit2-own-utilization kit2-own-scan kit2-own-reset kit2-own-hold \
  kit2-own-clocks-slow kit2-own-clocks-fast kit2-own-topmetal2
KIT2_OWN_STEPS := kit2-own-banned kit2-own-frozen $(KIT2_SHARED_STEPS) kit2-own-clock-relation kit2-own-eq

.PHONY: kit2-own kit2-own-faults kit2-floorplan-check $(KIT2_OWN_STEPS)

kit2-own:
	$(call checks_run_all,$(KIT2_OWN_STEPS))

kit2-floorplan-check: kit2-place
	$(KIT2_CHECKS) floorplan-check

kit2-own-banned:
	@$(call checks_judge,banned,$(KIT2_CHECKS_DIR)/banned.log,^PASS banned_cells,python3 checks/banned_cells.py $(KIT_UPDATE_DIR)/banned_cells.txt $(KIT2_DIR)/6_final.v)

kit2-own-frozen:
	@$(call checks_judge,frozen,$(KIT2_CHECKS_DIR)/frozen.log,^PASS eco_frozen:,python3 checks/eco_frozen.py $(LAYOUT_DIR)/6_final.def $(KIT2_DIR)/6_final.def)

$(KIT2_SHARED_STEPS): kit2-own-%:
	@$(KIT2_CHECKS) signoff-own-$*

kit2-own-clock-relation:
	@$(call checks_judge,clock-relation,$(KIT2_CHECKS_DIR)/clock_relation.log,^PASS clock_relation,\
	  $(MAKE) --no-print-directory clock-skew CLOCK_STA=$(KIT2_SIGNOFF_DIR)/timing/func/slow_1p08V_125C/sta.tsv CLOCK_LIB=$(KIT2_CELLS))

kit2-own-eq:
	@$(call checks_judge,equivalence,$(KIT2_CHECKS_DIR)/eq.log,Verdict: EQUIVALENT,$(KIT2_MAKE) eq NETLIST=$(KIT2_DIR)/6_final.v EQ_DIR=build/eq-kit2-final)

# BAD INPUTS
# The frozen netlist still has the banned cells; copies of the level's layout
# with one macro or one grid stripe moved; a sign-off table whose write-pointer
# bits spread beyond the clock relation.
KIT2_OWN_FAULTS := kit2-own-fault-banned kit2-own-fault-macro kit2-own-fault-grid kit2-own-fault-clock-relation

.PHONY: kit2-own-fault-clock-relation

kit2-own-faults:
	$(call checks_run_all,$(KIT2_OWN_FAULTS))

$(eval $(call updated_kit_faults,kit2-own,$(KIT2_CHECKS_DIR),$(KIT2_DIR)/6_final.def))

kit2-own-fault-clock-relation:
	@$(call checks_expect_fail,clock-relation,$(KIT2_CHECKS_DIR)/faults/clock_relation.log,^FAIL clock_relation: S . w .* is over,\
	  python3 tb/end_fifo_skew.py tests/cases/clock_relation_wide_spread.tsv $(KIT2_CELLS))

# PICTURE
doc/layout_kit2.png: $(KIT2_DIR)/6_final.def
	$(call routed_picture,$<,$(KIT2_DIR),$@)
