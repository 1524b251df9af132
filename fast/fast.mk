# SPEED GRADE 143.75 MHZ ON THE UPDATED KIT
# The design synthesized against the grade's period on the updated kit and
# laid out like the spare level: the frozen floorplan, spare-cell islands,
# free loads and decap, with the grade's constraints and settings, in build
# folders of its own.
FAST := $(TOP)_fast
FAST_DIR := build/fast
FAST_CONFIG := signoff/$(FAST).toml
FAST_SIGNOFF_DIR := build/signoff-fast
FAST_SYNTH_DIR := build/synth_fast
FAST_FUNC_SDC := constraints/fast_func.sdc
FAST_SHIFT_SDC := constraints/fast_shift.sdc
# The grade's constraints set its numbers and then read the block's.
FAST_SDC_READS := constraints/fast_grade.sdc $(FUNC_SDC) $(SHIFT_SDC)
FAST_INPUTS := fast/settings.tcl $(FAST_SDC_READS) $(SPARE_INPUTS)

# RTL
# The grade's RTL change is a patch that make applies to a copy of rtl/, so
# that the released levels keep their RTL.
FAST_RTL_DIR := build/fast_rtl
FAST_RTL_FILES := $(patsubst rtl/%,$(FAST_RTL_DIR)/rtl/%,$(filter rtl/%,$(RTL_FILES)))
$(eval $(call hashed_step,$(FAST_RTL_DIR)/rtl.ok,fast/rtl.patch $(RTL_FILES),\
  { rm -rf $(FAST_RTL_DIR)/rtl && mkdir -p $(FAST_RTL_DIR) && cp -r rtl $(FAST_RTL_DIR)/rtl \
    && patch -p1 -d $(FAST_RTL_DIR) < fast/rtl.patch && touch $(FAST_RTL_DIR)/rtl.ok; }))
$(FAST_RTL_FILES): $(FAST_RTL_DIR)/rtl.ok ;

# Sign-off reads the grade's design description, written from the block's
# with the grade's core period, so that every bench run and the power
# workload run at that period.
FAST_DESIGN := build/fast_design/design.json
$(eval $(call hashed_step,$(FAST_DESIGN),fast/design.py design.json constraints/fast_grade.sdc $(FAST_RTL_DIR)/rtl.ok,\
  python3 fast/design.py design.json constraints/fast_grade.sdc $(FAST_FUNC_SDC) $(FAST_RTL_DIR) $(FAST_DESIGN)))

# The frozen targets run again with the grade's folders, constraints and settings.
FAST_MAKE = $(MAKE) --no-print-directory RTL_FILES="$(FAST_RTL_FILES)" SYNTH_DIR=$(FAST_SYNTH_DIR) LAYOUT_DIR=$(FAST_DIR) LAYOUT_NETLIST=$(FAST_SYNTH_DIR)/$(TOP).v \
  FUNC_SDC=$(FAST_FUNC_SDC) SHIFT_SDC=$(FAST_SHIFT_SDC) LAYOUT_SDC=$(FAST_FUNC_SDC) LAYOUT_SHIFT_SDC=$(FAST_SHIFT_SDC) \
  SYNTH_SDC_READS="$(FAST_SDC_READS)" \
  SYNTH_CELLS=$(KIT2_CELLS) SYNTH_AIM=constraints/fast_synthesis.sdc SYNTH_POWER=$(KIT2_POWER_WEIGHT) \
  LEVEL_SETTINGS=fast/settings.tcl LEVEL_INPUTS="$(FAST_INPUTS)" PLACE_FROM=2_3_spares GROUTE_FROM=4_2_free_loads ROUTE_FROM=5_1_decap \
  PLACED_DEF=$(FAST_DIR)/3_place.def PLACED_NETLIST=$(FAST_DIR)/3_place.v EQ_DIR=build/eq-fast

# The spare level's own stages, between the frozen ones.
ifeq ($(LAYOUT_DIR),$(FAST_DIR))
$(spare_stages)
endif

.PHONY: fast-rtl fast-synth fast-place fast-cts fast-groute fast-route fast fast-place-check fast-eq fast-signoff-early fast-design fast-signoff-ci

fast-rtl: $(FAST_RTL_DIR)/rtl.ok

fast-design: $(FAST_DESIGN)

fast-synth: kit-update $(FAST_RTL_DIR)/rtl.ok
	$(FAST_MAKE) synth

fast-place: kit-update $(FAST_RTL_DIR)/rtl.ok
	$(FAST_MAKE) place

fast-cts: kit-update $(FAST_RTL_DIR)/rtl.ok
	$(FAST_MAKE) cts

fast-groute: kit-update $(FAST_RTL_DIR)/rtl.ok
	$(FAST_MAKE) groute

fast-route: kit-update $(FAST_RTL_DIR)/rtl.ok
	$(FAST_MAKE) route

fast: kit-update $(FAST_RTL_DIR)/rtl.ok
	$(FAST_MAKE) gds

ifneq ($(LAYOUT_DIR),$(FAST_DIR))
$(FAST_DIR)/6_final.odb $(FAST_DIR)/6_final.def $(FAST_DIR)/6_final.v $(FAST_DIR)/6_final.spef $(FAST_DIR)/6_final.gds $(FAST_DIR)/spares.tsv: fast
endif

fast-place-check: fast-place
	$(FAST_MAKE) place-check

fast-eq: fast-place
	$(FAST_MAKE) NETLIST=$(FAST_DIR)/3_place.v eq

# The patched RTL runs the locked bench, coverage and mutants at the grade's period.
fast-signoff-ci: $(FAST_DESIGN)
	signoff run $(FAST_CONFIG) -j 4 --only lock,design,bench,mutants,coverage --out build/signoff-ci-fast

fast-signoff-early: fast-place $(FAST_DESIGN)
	signoff run $(FAST_CONFIG) -j 4 --early $(FAST_DIR)/3_place.def --out build/signoff-early-fast

# THE SPARE LEVEL AT THE GRADE'S PERIOD
# Before any new synthesis, the spare level's routed layout is timed under the
# grade's constraints, and its power is measured with the workload at the
# grade's period: the power goal is that figure plus 3%.
.PHONY: fast-retime-spare fast-power-baseline
# The re-timed layout fails setup by design, so its run is judged by the table
# of endpoints by unit that it leaves.
fast-retime-spare: spare $(FAST_DESIGN)
	signoff run $(FAST_CONFIG) -j 4 --only slack -D layout=$(SPARE_DIR) -D synth=$(KIT2_SYNTH_DIR)/$(TOP).v --out build/signoff-fast-retime \
	  || test -s build/signoff-fast-retime/report.json
	python3 fast/endpoints_by_unit.py build/signoff-fast-retime/timing 0.15 | tee build/signoff-fast-retime/endpoints_by_unit.rst

fast-power-baseline: spare $(FAST_DESIGN)
	signoff run $(FAST_CONFIG) -j 4 --only power -D layout=$(SPARE_DIR) -D synth=$(KIT2_SYNTH_DIR)/$(TOP).v --out build/signoff-fast-baseline

# PICTURE
doc/layout_fast.png: $(FAST_DIR)/6_final.def
	$(call routed_picture,$<,$(FAST_DIR),$@,spare_*)
-include fast/own.mk

# BENCH AT THE GRADE'S PERIOD
# Every bench run at END_FIFO_DEPTH 16 and 32, with the workload's line rate,
# and the clock-relation runs, all with the core clock at the grade's period.
FAST_PERIOD := $(shell sed -n 's/^set core_period_ns \([0-9.]*\)$$/\1/p' constraints/fast_grade.sdc)
FAST_DEPTH_DIR := build/depthsim-fast

.PHONY: fast-depth-sim
fast-depth-sim: $(FAST_RTL_DIR)/rtl.ok
	@test -n "$(FAST_PERIOD)" || { echo "FAIL fast-depth-sim: no core period in constraints/fast_grade.sdc"; exit 1; }
	@echo "core period $(FAST_PERIOD) ns"
	$(MAKE) --no-print-directory depth-sim clock-sim BENCH_PERIOD=$(FAST_PERIOD) DEPTH_DIR=$(FAST_DEPTH_DIR) \
	  RTL_FILES="$(FAST_RTL_FILES)" DEPTH_DESIGN=$(FAST_RTL_DIR)/rtl/dabke_vcm.sv
