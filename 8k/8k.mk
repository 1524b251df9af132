# DERIVATIVE WITH 8 KB CHANNEL BUFFERS
# Two 1024x32 macros a channel on an outline of its own, at 118.75 MHz on the
# updated kit, built like the spare level.
K8 := $(TOP)_8k
K8_DIR := build/8k
K8_CONFIG := signoff/$(K8).toml
K8_SIGNOFF_DIR := build/signoff-8k
K8_SYNTH_DIR := build/synth_8k
K8_SRAM_2P := RM_IHPSG13_2P_1024x32_c2_bm_bist

# RTL
# The grade's change, then the wider buffer, applied by make to a copy of rtl/.
K8_RTL_DIR := build/8k_rtl
K8_RTL_FILES := $(patsubst rtl/%,$(K8_RTL_DIR)/rtl/%,$(filter rtl/%,$(RTL_FILES)))
$(eval $(call hashed_step,$(K8_RTL_DIR)/rtl.ok,fast/rtl.patch 8k/rtl.patch $(RTL_FILES),\
  { rm -rf $(K8_RTL_DIR)/rtl && mkdir -p $(K8_RTL_DIR) && cp -r rtl $(K8_RTL_DIR)/rtl \
    && patch -p1 -d $(K8_RTL_DIR) < fast/rtl.patch && patch -p1 -d $(K8_RTL_DIR) < 8k/rtl.patch && touch $(K8_RTL_DIR)/rtl.ok; }))
$(K8_RTL_FILES): $(K8_RTL_DIR)/rtl.ok ;

.PHONY: 8k-rtl
8k-rtl: $(K8_RTL_DIR)/rtl.ok

# LEVEL
K8_MACROS := $(K8_SRAM_2P) RM_IHPSG13_1P_512x64_c2_bm_bist
K8_INPUTS := 8k/settings.tcl $(SPARE_INPUTS)
# The frozen outline's area, as its sign-off goal holds it.
K8_DIE_AREA := 5962900.0 5963200.0
K8_CHECKS_MODELS := $(subst RM_IHPSG13_2P_512x32_c2_bm_bist,$(K8_SRAM_2P),$(CHECKS_MODELS))

# Synthesis weighs area alone: with R43's mends the layout read 792,648 um2 of
# logic against the goal of 784,780 um2, and 40.873 mW against 42.679 mW.
K8_POWER_WEIGHT := 0

# The frozen targets run again with the derivative's RTL, macros, folders and
# settings, and the spare level's own stages between them.
K8_MAKE = $(MAKE) --no-print-directory RTL_FILES="$(K8_RTL_FILES)" SYNTH_DIR=$(K8_SYNTH_DIR) LAYOUT_DIR=$(K8_DIR) LAYOUT_NETLIST=$(K8_SYNTH_DIR)/$(TOP).v \
  KIT_MACROS="$(K8_MACROS)" CHECKS_MODELS="$(K8_CHECKS_MODELS)" CHECK_DIE_AREA="$(K8_DIE_AREA)" \
  SYNTH_CELLS=$(KIT2_CELLS) SYNTH_AIM=constraints/kit2_synthesis.sdc SYNTH_POWER=$(K8_POWER_WEIGHT) \
  LEVEL_SETTINGS=8k/settings.tcl LEVEL_INPUTS="$(K8_INPUTS)" PLACE_FROM=2_3_spares GROUTE_FROM=4_2_free_loads ROUTE_FROM=5_1_decap \
  PLACED_DEF=$(K8_DIR)/3_place.def PLACED_NETLIST=$(K8_DIR)/3_place.v EQ_DIR=build/eq-8k

ifeq ($(LAYOUT_DIR),$(K8_DIR))
$(spare_stages)
endif

.PHONY: 8k-synth 8k-floorplan 8k-place 8k-cts 8k-groute 8k-route 8k 8k-place-check 8k-eq 8k-signoff-early

8k-synth: kit-update $(K8_RTL_DIR)/rtl.ok
	$(K8_MAKE) synth

8k-floorplan: kit-update $(K8_RTL_DIR)/rtl.ok
	$(K8_MAKE) floorplan

8k-place: kit-update $(K8_RTL_DIR)/rtl.ok
	$(K8_MAKE) place

8k-cts: kit-update $(K8_RTL_DIR)/rtl.ok
	$(K8_MAKE) cts

8k-groute: kit-update $(K8_RTL_DIR)/rtl.ok
	$(K8_MAKE) groute

8k-route: kit-update $(K8_RTL_DIR)/rtl.ok
	$(K8_MAKE) route

8k: kit-update $(K8_RTL_DIR)/rtl.ok
	$(K8_MAKE) gds

ifneq ($(LAYOUT_DIR),$(K8_DIR))
$(K8_DIR)/6_final.odb $(K8_DIR)/6_final.def $(K8_DIR)/6_final.v $(K8_DIR)/6_final.spef $(K8_DIR)/6_final.gds $(K8_DIR)/spares.tsv: 8k
endif

8k-place-check: 8k-place
	$(K8_MAKE) place-check

8k-eq: 8k-place
	$(K8_MAKE) NETLIST=$(K8_DIR)/3_place.v eq

8k-signoff-early: 8k-place 8k-design
	signoff run $(K8_CONFIG) -j 4 --early $(K8_DIR)/3_place.def --out build/signoff-early-8k

# PICTURE
doc/layout_8k.png: $(K8_DIR)/6_final.def
	LEVEL_SETTINGS=8k/settings.tcl $(call routed_picture,$<,$(K8_DIR),$@,spare_*)
-include 8k/bench.mk
-include 8k/own.mk
-include 8k/power.mk
