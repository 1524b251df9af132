# SPARE CELLS AND DECAP ON THE UPDATED KIT
# The re-implementation's netlist, floorplan, settings and stages, with
# spare-cell islands placed after scan stitching, leaves and repaired nets
# that keep a free load near each island (tap buffers where none is near
# enough), and decap cells placed before detailed routing.
SPARE := $(TOP)_spare
SPARE_DIR := build/spare
SPARE_CONFIG := signoff/$(SPARE).toml
SPARE_SIGNOFF_DIR := build/signoff-spare
SPARE_INPUTS := spare/settings.tcl $(KIT2_INPUTS)

# The frozen targets run again with the level's folders and settings; the
# synthesized netlist is the re-implementation's.
SPARE_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(KIT2_SYNTH_DIR) LAYOUT_DIR=$(SPARE_DIR) LAYOUT_NETLIST=$(KIT2_SYNTH_DIR)/$(TOP).v \
  SYNTH_CELLS=$(KIT2_CELLS) SYNTH_AIM=constraints/kit2_synthesis.sdc SYNTH_POWER=$(KIT2_POWER_WEIGHT) \
  LEVEL_SETTINGS=spare/settings.tcl LEVEL_INPUTS="$(SPARE_INPUTS)" PLACE_FROM=2_3_spares GROUTE_FROM=4_2_free_loads ROUTE_FROM=5_1_decap \
  PLACED_DEF=$(SPARE_DIR)/3_place.def PLACED_NETLIST=$(SPARE_DIR)/3_place.v EQ_DIR=build/eq-spare

# The level's own stages, between the frozen ones; a level built like this
# one expands them in its own folder.
spare_stages = $(eval $(call layout_stage,2_3_spares,spare/spares.tcl,$(LAYOUT_DIR)/2_2_scan_stitch.odb)) \
  $(eval $(call layout_stage,4_2_free_loads,spare/free_loads.tcl,$(LAYOUT_DIR)/4_1_cts.odb $(LAYOUT_DIR)/2_3_spares.odb)) \
  $(eval $(call layout_stage,5_1_decap,spare/decap.tcl,$(LAYOUT_DIR)/5_1_groute.odb))
ifeq ($(LAYOUT_DIR),$(SPARE_DIR))
$(spare_stages)
endif

.PHONY: spare-place spare-groute spare-route spare spare-place-check spare-eq spare-signoff-early

spare-place: kit-update
	$(SPARE_MAKE) place

spare-groute: kit-update
	$(SPARE_MAKE) groute

spare-route: kit-update
	$(SPARE_MAKE) route

spare: kit-update
	$(SPARE_MAKE) gds

ifneq ($(LAYOUT_DIR),$(SPARE_DIR))
$(SPARE_DIR)/6_final.odb $(SPARE_DIR)/6_final.def $(SPARE_DIR)/6_final.v $(SPARE_DIR)/6_final.spef $(SPARE_DIR)/6_final.gds $(SPARE_DIR)/spares.tsv: spare
endif

spare-place-check: spare-place
	$(SPARE_MAKE) place-check

spare-eq: spare-place
	$(SPARE_MAKE) NETLIST=$(SPARE_DIR)/3_place.v eq

spare-signoff-early: spare-place
	signoff run $(SPARE_CONFIG) -j 4 --early $(SPARE_DIR)/3_place.def --out build/signoff-early-spare

# PICTURE
# The spare cells are highlighted, so that the islands show.
doc/layout_spare.png: $(SPARE_DIR)/6_final.def
	$(call routed_picture,$<,$(SPARE_DIR),$@,spare_*)

# OWN CHECKS
-include spare/own.mk
