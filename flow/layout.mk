LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/dabke_vcm.v)
LAYOUT_SDC ?= $(or $(FUNC_SDC),constraints/func.sdc)
LAYOUT_SHIFT_SDC ?= $(or $(SHIFT_SDC),constraints/shift.sdc)
export LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC LAYOUT_SHIFT_SDC

include tools/pnr.mk

LAYOUT_SHARED := flow/settings.tcl flow/timing.tcl flow/route_check.tcl flow/layout.mk tools/pnr.mk

.PHONY: floorplan place cts groute route gds views layout-cases route-cases gds-cases timing-cases layout-picture floorplan-check check-floorplan check-floorplan-fault FORCE

floorplan: $(LAYOUT_DIR)/1_5_pdn.odb
place: $(LAYOUT_DIR)/3_place.odb
cts: $(LAYOUT_DIR)/4_1_cts.odb
groute: $(LAYOUT_DIR)/5_1_groute.odb
route: $(LAYOUT_DIR)/5_2_droute.odb
gds: $(LAYOUT_DIR)/6_final.gds

# STAGES
# A stage runs again only when the hash of its script, the shared settings and
# its inputs differs from the hash kept in its stamp, whatever the file dates.
define layout_stage
$(LAYOUT_DIR)/$(1).odb: $(3) FORCE
	@mkdir -p $(LAYOUT_DIR)
	@hash=$$$$(sha256sum $(2) $(3) $(LAYOUT_SHARED) | sha256sum | cut -c1-64); \
	if [ -f $$@ ] && [ "$$$$hash" = "$$$$(cat $(LAYOUT_DIR)/$(1).stamp 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  echo "$(1): $(2)"; \
	  rm -f $(LAYOUT_DIR)/$(1).stamp; \
	  if ! $(PNR_RUN) $(2) > $(LAYOUT_DIR)/$(1).log 2>&1; then tail -n 30 $(LAYOUT_DIR)/$(1).log; exit 1; fi; \
	  echo "$$$$hash" > $(LAYOUT_DIR)/$(1).stamp; \
	fi
endef

$(eval $(call layout_stage,1_1_floorplan,flow/floorplan.tcl,$(LAYOUT_NETLIST)))
$(eval $(call layout_stage,1_2_scan_swap,flow/scan_swap.tcl,$(LAYOUT_DIR)/1_1_floorplan.odb))
$(eval $(call layout_stage,1_3_macros,flow/macros.tcl,$(LAYOUT_DIR)/1_2_scan_swap.odb))
$(eval $(call layout_stage,1_4_pins,flow/pins.tcl,$(LAYOUT_DIR)/1_3_macros.odb))
$(eval $(call layout_stage,1_5_pdn,flow/pdn.tcl,$(LAYOUT_DIR)/1_4_pins.odb))
$(eval $(call layout_stage,2_1_place_global,flow/place_global.tcl,$(LAYOUT_DIR)/1_5_pdn.odb $(LAYOUT_SDC)))
$(eval $(call layout_stage,2_2_scan_stitch,flow/scan_stitch.tcl,$(LAYOUT_DIR)/2_1_place_global.odb))
$(eval $(call layout_stage,3_place,flow/place_detail.tcl,$(LAYOUT_DIR)/2_2_scan_stitch.odb $(LAYOUT_SDC)))
$(eval $(call layout_stage,4_1_cts,flow/cts.tcl,$(LAYOUT_DIR)/3_place.odb $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC)))
$(eval $(call layout_stage,5_1_groute,flow/groute.tcl,$(LAYOUT_DIR)/4_1_cts.odb $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC)))
$(eval $(call layout_stage,5_2_droute,flow/droute.tcl,$(LAYOUT_DIR)/5_1_groute.odb $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC)))

# GDS
# The routed DEF is merged with the kit's cell and SRAM layouts.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(patsubst %,$(KIT_SRAM)/lef/%.lef,$(KIT_MACROS))
GDS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(patsubst %,$(KIT_SRAM)/gds/%.gds,$(KIT_MACROS))

# Like a stage, a step of another tool runs again only when the hash of its
# inputs changes: $(1) target, $(2) inputs, $(3) command.
define hashed_step
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@hash=$$$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	if [ -f $$@ ] && [ "$$$$hash" = "$$$$(cat $$@.stamp 2>/dev/null)" ]; then \
	  echo "$$(@F): inputs unchanged"; \
	else \
	  echo "$$(@F): $$(firstword $(2))"; \
	  rm -f $$@.stamp; \
	  if ! $(3) > $$@.log 2>&1; then tail -n 30 $$@.log; exit 1; fi; \
	  echo "$$$$hash" > $$@.stamp; \
	fi
endef

$(LAYOUT_DIR)/6_final.def: $(LAYOUT_DIR)/5_2_droute.odb

$(eval $(call hashed_step,$(LAYOUT_DIR)/6_final.gds,flow/gds_merge.py $(LAYOUT_DIR)/6_final.def,\
  klayout -zz -r flow/gds_merge.py -rd def_file=$(LAYOUT_DIR)/6_final.def -rd gds_file=$(LAYOUT_DIR)/6_final.gds \
  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd "lef_files=$(GDS_LEFS)" -rd "cell_gds=$(GDS_CELLS)"))

# HAND-OFF VIEWS
# Each corner's timing model and parasitics come from a session with that
# corner alone, since a session with several gives the fast model the slow
# clock-to-output.
VIEWS_DIR := build/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/dabke_vcm_$(corner).lib)

views: $(VIEW_FILES) $(LAYOUT_DIR)/6_final.gds

# The driving cell of the inputs would count into every arc of the model,
# and the top applies its own derates to the model's arcs.
$(VIEWS_DIR)/dabke_vcm_model.sdc: $(LAYOUT_SDC)
	@mkdir -p $(@D)
	grep -v -e '^set_driving_cell' -e '^set_timing_derate' $< > $@

$(foreach corner,$(VIEW_CORNERS),$(eval $(call hashed_step,$(VIEWS_DIR)/dabke_vcm_$(corner).lib,\
  flow/views.tcl $(LAYOUT_DIR)/5_2_droute.odb $(VIEWS_DIR)/dabke_vcm_model.sdc $(LAYOUT_SHARED),\
  VIEW_CORNER=$(corner) VIEWS_DIR=$(VIEWS_DIR) $(PNR_RUN) flow/views.tcl)))

# PICTURE
layout-picture: $(LAYOUT_DIR)/3_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE=$(LAYOUT_DIR)/3_place.png openroad -exit -no_init -no_splash flow/picture.tcl

# A 1600-pixel view in 32 colours keeps the committed picture small.
doc/layout_placed.png: $(LAYOUT_DIR)/3_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE=$(LAYOUT_DIR)/3_place_small.png PICTURE_WIDTH=1600 \
	  openroad -exit -no_init -no_splash flow/picture.tcl
	magick $(LAYOUT_DIR)/3_place_small.png -colors 32 -define png:exclude-chunks=date,time \
	  -set comment "Generated by make doc/layout_placed.png with flow/picture.tcl" $@

doc/layout_routed.png: $(LAYOUT_DIR)/6_final.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$(LAYOUT_DIR)/6_final_small.png PICTURE_WIDTH=1600 \
	  openroad -exit -no_init -no_splash flow/picture.tcl
	magick $(LAYOUT_DIR)/6_final_small.png -colors 32 -define png:exclude-chunks=date,time \
	  -set comment "Generated by make doc/layout_routed.png with flow/picture.tcl" $@

# FLOORPLAN CHECK
floorplan-check check-floorplan: $(LAYOUT_DIR)/3_place.odb
	openroad -exit -no_init -no_splash checks/floorplan_check.tcl

# The check must fail on a broken settings file and on a doctored layout, each for its own reason.
LAYOUT_FAULT_DIR := $(LAYOUT_DIR)/fault
check-floorplan-fault: $(LAYOUT_DIR)/3_place.odb
	@mkdir -p $(LAYOUT_FAULT_DIR)
	! CHECK_SETTINGS=tests/cases/floorplan_settings_broken.tcl openroad -exit -no_init -no_splash checks/floorplan_check.tcl \
	  > $(LAYOUT_FAULT_DIR)/settings.log 2>&1
	grep -q "^FAIL settings/macro_halo" $(LAYOUT_FAULT_DIR)/settings.log
	grep -q "^FAIL settings/orientation" $(LAYOUT_FAULT_DIR)/settings.log
	GOOD_DEF=$(LAYOUT_DIR)/3_place.def DOCTORED_DEF=$(LAYOUT_FAULT_DIR)/3_place.def \
	  openroad -exit -no_init -no_splash tests/cases/floorplan_doctor_def.tcl > $(LAYOUT_FAULT_DIR)/doctor.log 2>&1
	! CHECK_PLACED_DEF=$(LAYOUT_FAULT_DIR)/3_place.def openroad -exit -no_init -no_splash checks/floorplan_check.tcl \
	  > $(LAYOUT_FAULT_DIR)/layout.log 2>&1
	grep -q "^FAIL macros/north-orientation" $(LAYOUT_FAULT_DIR)/layout.log
	grep -q "^FAIL pins/sides" $(LAYOUT_FAULT_DIR)/layout.log
	grep -q "^FAIL scan/endings" $(LAYOUT_FAULT_DIR)/layout.log
	@echo "floorplan check failed on both bad inputs, for the expected reasons"

# ROUTING CHECK CASES
# The checks of the later stages must each fail on a bad input, for their own reason.
layout-cases: route-cases gds-cases timing-cases

route-cases: $(LAYOUT_DIR)/6_final.def
	@mkdir -p $(LAYOUT_FAULT_DIR)
	! FINAL_DEF=$< REPORT_PREFIX=$(LAYOUT_FAULT_DIR)/route $(PNR_RUN) tests/cases/route_damage.tcl \
	  > $(LAYOUT_FAULT_DIR)/route.log 2>&1
	grep -Eq "route check: [1-9][0-9]* router violations, [1-9][0-9]* antenna violations" $(LAYOUT_FAULT_DIR)/route.log
	@echo "route check failed on the damaged layout, for the expected reasons"

gds-cases:
	@mkdir -p $(LAYOUT_FAULT_DIR)
	! klayout -zz -r flow/gds_merge.py -rd def_file=tests/cases/gds_topmetal2.def -rd gds_file=$(LAYOUT_FAULT_DIR)/case.gds \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd "lef_files=$(GDS_LEFS)" -rd "cell_gds=" > $(LAYOUT_FAULT_DIR)/gds_cells.log 2>&1
	grep -q "no layout for 1 cells: sg13g2_buf_1" $(LAYOUT_FAULT_DIR)/gds_cells.log
	! klayout -zz -r flow/gds_merge.py -rd def_file=tests/cases/gds_topmetal2.def -rd gds_file=$(LAYOUT_FAULT_DIR)/case.gds \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd "lef_files=$(GDS_LEFS)" -rd "cell_gds=$(GDS_CELLS)" > $(LAYOUT_FAULT_DIR)/gds_metal.log 2>&1
	grep -q "shapes on TopMetal2" $(LAYOUT_FAULT_DIR)/gds_metal.log
	@echo "GDS merge failed on a missing cell layout and on TopMetal2"

timing-cases: $(LAYOUT_DIR)/4_1_cts.odb
	@mkdir -p $(LAYOUT_FAULT_DIR)
	! $(PNR_RUN) tests/cases/timing_limits.tcl > $(LAYOUT_FAULT_DIR)/timing.log 2>&1
	grep -Eq "limit check: [1-9][0-9]* pins over their fanout limit" $(LAYOUT_FAULT_DIR)/timing.log
	@echo "stage limit check failed on a fanout limit that the layout breaks"
