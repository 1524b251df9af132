ECO_DIR := build/eco
KIT_UPDATE_DIR := build/kit_update
ECO_CONFIG := signoff/$(TOP)_eco.toml
export ECO_DIR KIT_UPDATE_DIR

KIT_STDCELL_LIBS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(corner).lib)
KIT_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
ECO_SHARED := eco/settings.tcl eco/nets.tcl $(KIT_UPDATE_DIR)/banned_cells.txt $(LAYOUT_SHARED)

.PHONY: kit-update eco eco-route kit-update-cases

kit-update: $(KIT_UPDATE_DIR)/banned_cells.txt
eco-route: $(ECO_DIR)/3_route.odb
eco: $(ECO_DIR)/6_final.gds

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
