ECO_DIR := build/eco
KIT_UPDATE_DIR := build/kit_update
ECO_CONFIG := signoff/$(TOP)_eco.toml
export ECO_DIR KIT_UPDATE_DIR

KIT_STDCELL_LIBS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(corner).lib)
KIT_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
ECO_SHARED := eco/settings.tcl eco/nets.tcl eco/replace.tcl $(KIT_UPDATE_DIR)/banned_cells.txt $(LAYOUT_SHARED)

.PHONY: kit-update eco eco-route kit-update-cases

kit-update: $(KIT_UPDATE_DIR)/banned_cells.txt
eco-route: $(ECO_DIR)/3_route.odb
eco: $(ECO_DIR)/6_final.gds $(ECO_DIR)/synth.v

# UPDATED KIT
$(eval $(call hashed_step,$(KIT_UPDATE_DIR)/banned_cells.txt,eco/kit_update.py $(KIT_STDCELL_LIBS) $(KIT_RULES) $(PLATFORM_DIR)/setRC.tcl,\
  python3 eco/kit_update.py --out $(KIT_UPDATE_DIR)))

# ECO STAGES
# Each stage runs again when the hash of its script, the ECO settings, the
# updated kit or its input database changes.
define eco_stage
$(ECO_DIR)/$(1).odb: $(3) $(KIT_UPDATE_DIR)/banned_cells.txt FORCE
	@mkdir -p $(ECO_DIR)
	@hash=$$$$(sha256sum $(2) $(3) $(ECO_SHARED) | sha256sum | cut -c1-64); \
	if [ -f $$@ ] && [ "$$$$hash" = "$$$$(cat $(ECO_DIR)/$(1).stamp 2>/dev/null)" ]; then \
	  echo "eco $(1): inputs unchanged"; \
	else \
	  echo "eco $(1): $(2)"; \
	  rm -f $(ECO_DIR)/$(1).stamp; \
	  if ! $(PNR_RUN) $(2) > $(ECO_DIR)/$(1).log 2>&1; then tail -n 30 $(ECO_DIR)/$(1).log; exit 1; fi; \
	  echo "$$$$hash" > $(ECO_DIR)/$(1).stamp; \
	fi
endef

$(eval $(call eco_stage,1_swap,eco/swap.tcl,$(LAYOUT_DIR)/6_final.odb))
$(eval $(call eco_stage,2_repair,eco/repair.tcl,$(ECO_DIR)/1_swap.odb))
$(eval $(call eco_stage,3_route,eco/route.tcl,$(ECO_DIR)/2_repair.odb))

$(ECO_DIR)/6_final.def: $(ECO_DIR)/3_route.odb

# The frozen synthesized netlist with the same replacements, which sign-off
# compares the ECO's layout with.
$(eval $(call hashed_step,$(ECO_DIR)/synth.v,eco/synth_swap.tcl $(SYNTH_NETLIST) $(ECO_SHARED),\
  LAYOUT_NETLIST=$(SYNTH_NETLIST) $(PNR_RUN) eco/synth_swap.tcl))

$(eval $(call hashed_step,$(ECO_DIR)/6_final.gds,flow/gds_merge.py $(ECO_DIR)/6_final.def,\
  klayout -zz -r flow/gds_merge.py -rd def_file=$(ECO_DIR)/6_final.def -rd gds_file=$(ECO_DIR)/6_final.gds \
  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd "lef_files=$(GDS_LEFS)" -rd "cell_gds=$(GDS_CELLS)"))

# BAD INPUTS OF THE GENERATOR
# The installed Liberty still holds the banned cells, and a copy of the
# rules without Metal3 lacks a layer.
kit-update-cases: kit-update
	@mkdir -p build/cases
	@! python3 eco/kit_update.py --out build/cases/kit_survivor --check-lib $(firstword $(KIT_STDCELL_LIBS)) > build/cases/kit_survivor.log 2>&1
	@grep -q "banned cells remain" build/cases/kit_survivor.log && echo "caught kit_survivor: $$(grep -m 2 -A1 'banned cells remain' build/cases/kit_survivor.log | tail -n 1)"
	@sed -f tests/cases/rules_without_metal3.sed $(KIT_RULES) > build/cases/rules_without_metal3.rules
	@! python3 eco/kit_update.py --out build/cases/kit_no_metal3 --rules build/cases/rules_without_metal3.rules > build/cases/kit_no_metal3.log 2>&1
	@grep -q "no table for layer 3" build/cases/kit_no_metal3.log && echo "caught kit_no_metal3: $$(grep -m 1 "^FAIL" build/cases/kit_no_metal3.log)"

# OWN CHECKS OF THE ECO
# What the sign-off command does not measure: banned cells, the frozen macros
# and grid, and the layout checks of the frozen design, on the ECO's layout.
ECO_OWN_CLOCKS := eco-own-clocks-slow eco-own-clocks-fast
ECO_OWN_STEPS := eco-own-banned eco-own-frozen eco-own-utilization eco-own-hold $(ECO_OWN_CLOCKS) eco-own-topmetal2 eco-own-eq
ECO_CHECKS_DIR := build/checks-eco

.PHONY: eco-own eco-own-faults $(ECO_OWN_STEPS)

eco-own:
	$(call checks_run_all,$(ECO_OWN_STEPS))

eco-own-banned:
	@$(call checks_judge,banned,$(ECO_CHECKS_DIR)/banned.log,^PASS banned_cells,python3 checks/banned_cells.py $(KIT_UPDATE_DIR)/banned_cells.txt $(ECO_DIR)/6_final.v)

eco-own-frozen:
	@$(call checks_judge,frozen,$(ECO_CHECKS_DIR)/frozen.log,^PASS eco_frozen:,python3 checks/eco_frozen.py $(LAYOUT_DIR)/6_final.def $(ECO_DIR)/6_final.def)

eco-own-utilization:
	@$(call checks_judge,utilization,$(ECO_CHECKS_DIR)/utilization.log,^utilization ,CHECK_DEF=$(ECO_DIR)/6_final.def CHECK_FLOORPLAN_DEF=$(LAYOUT_DIR)/1_5_pdn.def $(CHECKS_OPENROAD) checks/utilization.tcl)

eco-own-hold:
	@$(call checks_judge,hold,$(ECO_CHECKS_DIR)/hold.log,^PASS hold_buffers,$(call checks_hold_run,$(ECO_DIR)/6_final.def))

$(ECO_OWN_CLOCKS): eco-own-clocks-%:
	@$(call checks_judge,clocks-$*,$(ECO_CHECKS_DIR)/clocks_$*.log,passed$$,CHECK_LIB_DIR=$(KIT_UPDATE_DIR)/lib $(call checks_clocks_run,$(ECO_DIR)/6_final.def,$(ECO_DIR)/6_final.spef,$*))

eco-own-topmetal2:
	@$(call checks_judge,topmetal2,$(ECO_CHECKS_DIR)/topmetal2.log,^PASS topmetal2,$(call checks_topmetal2_run,$(ECO_DIR)/6_final.gds))

eco-own-eq:
	@$(call checks_judge,equivalence,$(ECO_CHECKS_DIR)/eq.log,Verdict: EQUIVALENT,$(MAKE) --no-print-directory eq NETLIST=$(ECO_DIR)/6_final.v EQ_DIR=build/eq-eco)

# BAD INPUTS
# The frozen netlist still has the banned cells; a copy of the ECO's layout
# with one macro moved, and one with one grid stripe moved.
ECO_OWN_FAULTS := eco-own-fault-banned eco-own-fault-macro eco-own-fault-grid

eco-own-faults:
	$(call checks_run_all,$(ECO_OWN_FAULTS))

$(eval $(call updated_kit_faults,eco-own,$(ECO_CHECKS_DIR),$(ECO_DIR)/6_final.def))

# PICTURE
doc/layout_eco.png: $(ECO_DIR)/6_final.def
	$(call routed_picture,$<,$(ECO_DIR),$@)
