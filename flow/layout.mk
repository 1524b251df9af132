LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/dabke_vcm.v)
LAYOUT_SDC ?= $(or $(FUNC_SDC),constraints/func.sdc)
export LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC

include tools/pnr.mk

LAYOUT_SHARED := flow/settings.tcl flow/layout.mk tools/pnr.mk

.PHONY: floorplan place layout-picture floorplan-check check-floorplan check-floorplan-fault FORCE

floorplan: $(LAYOUT_DIR)/1_5_pdn.odb
place: $(LAYOUT_DIR)/3_place.odb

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

# PICTURE
layout-picture: $(LAYOUT_DIR)/3_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE=$(LAYOUT_DIR)/3_place.png openroad -exit -no_init -no_splash flow/picture.tcl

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
