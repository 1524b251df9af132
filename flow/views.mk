# HAND-OFF VIEWS
# Six sets: the frozen release from the frozen layout and the installed kit,
# the ECO from the ECO layout and the updated kit, the re-implementation from
# its own layout and the updated kit, the spare level from its layout and the
# updated kit, with its spare-cell list, the 143.75 MHz grade likewise at its
# own period, and the derivative with 8 KB buffers likewise on its own outline
# and macros. The later sets are built by make views once their databases
# exist; make views-frozen leaves them out.
VIEWS_DIR := build/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func shift
VIEW_THREADS := 4
ECO_DIR ?= build/eco
KIT_UPDATE_DIR ?= build/kit_update
KIT2_DIR ?= build/kit2
SPARE_DIR ?= build/spare
FAST_DIR ?= build/fast
K8_DIR ?= build/8k
VIEW_SETS ?= $(TOP) $(if $(wildcard $(ECO_DIR)/6_final.odb),$(TOP)_eco) $(if $(wildcard $(KIT2_DIR)/6_final.odb),$(TOP)_kit2) \
  $(if $(wildcard $(SPARE_DIR)/6_final.odb),$(TOP)_spare) $(if $(wildcard $(FAST_DIR)/6_final.odb),$(TOP)_fast) \
  $(if $(wildcard $(K8_DIR)/6_final.odb),$(TOP)_8k)

.PHONY: views views-frozen views-eco views-kit2 views-spare views-fast views-8k \
  views-qa views-qa-frozen views-qa-eco views-qa-kit2 views-qa-spare views-qa-fast views-qa-8k \
  views-qa-cases views-qa-spare-cases views-ports views-ports-8k views-ports-cases

# Sign-off scales all capacitance by corner, on top of whichever rules it is given.
view_scale_slow_1p08V_125C := 1.12
view_scale_typ_1p20V_25C := 1.0
view_scale_fast_1p32V_m40C := 0.88

# The kit has no SRAM view at -40 C, so the fast corner takes the -55 C one.
view_sram_slow_1p08V_125C := slow_1p08V_125C
view_sram_typ_1p20V_25C := typ_1p20V_25C
view_sram_fast_1p32V_m40C := fast_1p32V_m55C

# SETS
view_layout_$(TOP) := $(LAYOUT_DIR)/6_final
view_cells_$(TOP) := $(PLATFORM_DIR)/lib
view_rules_$(TOP) := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
view_config_$(TOP) := $(CONFIG)

view_layout_$(TOP)_eco := $(ECO_DIR)/6_final
view_cells_$(TOP)_eco := $(KIT_UPDATE_DIR)/lib
view_rules_$(TOP)_eco := $(KIT_UPDATE_DIR)/rcx/IHP_rcx_patterns.rules
view_config_$(TOP)_eco := signoff/$(TOP)_eco.toml

view_layout_$(TOP)_kit2 := $(KIT2_DIR)/6_final
view_cells_$(TOP)_kit2 := $(KIT_UPDATE_DIR)/lib
view_rules_$(TOP)_kit2 := $(KIT_UPDATE_DIR)/rcx/IHP_rcx_patterns.rules
view_config_$(TOP)_kit2 := signoff/$(TOP)_kit2.toml

view_layout_$(TOP)_spare := $(SPARE_DIR)/6_final
view_cells_$(TOP)_spare := $(KIT_UPDATE_DIR)/lib
view_rules_$(TOP)_spare := $(KIT_UPDATE_DIR)/rcx/IHP_rcx_patterns.rules
view_config_$(TOP)_spare := signoff/$(TOP)_spare.toml
view_spares_$(TOP)_spare := $(SPARE_DIR)/spares.tsv

# The grade's set: its layout at 143.75 MHz, its constraints, which set the
# grade's period, uncertainty and crossing bound first (view_grade), and the
# grade's sign-off configuration and design description.
view_layout_$(TOP)_fast := $(FAST_DIR)/6_final
view_cells_$(TOP)_fast := $(KIT_UPDATE_DIR)/lib
view_rules_$(TOP)_fast := $(KIT_UPDATE_DIR)/rcx/IHP_rcx_patterns.rules
view_config_$(TOP)_fast := signoff/$(TOP)_fast.toml
view_spares_$(TOP)_fast := $(FAST_DIR)/spares.tsv
view_grade_$(TOP)_fast := constraints/fast_grade.sdc
view_mode_prefix_$(TOP)_fast := fast_
view_design_$(TOP)_fast := build/fast_design/design.json

# The derivative's set: its layout at the block's period, with its own buffer
# macro in the SRAM Liberty, and its sign-off configuration and design
# description. Its views step reads the derivative's settings (view_settings,
# with the files that they source in turn).
view_layout_$(TOP)_8k := $(K8_DIR)/6_final
view_cells_$(TOP)_8k := $(KIT_UPDATE_DIR)/lib
view_rules_$(TOP)_8k := $(KIT_UPDATE_DIR)/rcx/IHP_rcx_patterns.rules
view_config_$(TOP)_8k := signoff/$(TOP)_8k.toml
view_spares_$(TOP)_8k := $(K8_DIR)/spares.tsv
view_macros_$(TOP)_8k := RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
view_settings_$(TOP)_8k := 8k/settings.tcl spare/settings.tcl kit2/settings.tcl eco/settings.tcl
view_design_$(TOP)_8k := build/8k_design/design.json

# The spare set, the grade's set and the derivative's set keep their logs,
# rules and QA in folders of their own, so that building them leaves the
# folders of the released sets as they were released.
VIEWS_SPARE_WORK := build/viewsqa-spare
VIEWS_FAST_WORK := build/viewsqa-fast
VIEWS_8K_WORK := build/viewsqa-8k
view_work_$(TOP)_spare := $(VIEWS_SPARE_WORK)
view_work_$(TOP)_fast := $(VIEWS_FAST_WORK)
view_work_$(TOP)_8k := $(VIEWS_8K_WORK)
view_work = $(or $(view_work_$(1)),$(VIEWS_DIR))
# $(1) set, $(2) mode: the mode's constraints, and the files that they read in turn
view_mode_sdc = constraints/$(view_mode_prefix_$(1))$(2).sdc
view_mode_inputs = $(call view_mode_sdc,$(1),$(2)) $(if $(view_grade_$(1)),$(view_grade_$(1)) constraints/$(2).sdc)

# The layouts write their database, netlist and derived kit beside the file that make follows.
$(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.v: $(LAYOUT_DIR)/5_2_droute.odb ;
$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.v: $(ECO_DIR)/3_route.odb ;
$(foreach corner,$(VIEW_CORNERS),$(KIT_UPDATE_DIR)/lib/sg13g2_stdcell_$(corner).lib) $(KIT_UPDATE_DIR)/rcx/IHP_rcx_patterns.rules: \
  $(KIT_UPDATE_DIR)/banned_cells.txt ;

# $(1) set, $(2) corner
view_libs = $(view_cells_$(1))/sg13g2_stdcell_$(2).lib $(foreach macro,$(or $(view_macros_$(1)),$(KIT_MACROS)),$(KIT_SRAM)/lib/$(macro)_$(view_sram_$(2)).lib)
view_files = $(addprefix $(VIEWS_DIR)/$(1)/$(TOP),.gds .lef .v _pins.txt \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(VIEW_MODES),_$(mode).sdc) \
  $(if $(view_spares_$(1)),_spares.tsv))

views: $(foreach set,$(VIEW_SETS),$(call view_files,$(set)))
views-frozen: $(call view_files,$(TOP))
views-eco: $(call view_files,$(TOP)_eco)
views-kit2: $(call view_files,$(TOP)_kit2)
views-spare: $(call view_files,$(TOP)_spare)
views-fast: $(call view_files,$(TOP)_fast)
views-8k: $(call view_files,$(TOP)_8k)

# STEPS
# As the layout's hashed steps, but with the stamp and log kept apart from the
# hand-off files: $(1) target, $(2) inputs, $(3) command, $(4) stamp and log.
define view_step
$(1): $(2) FORCE
	@mkdir -p $$(@D) $$(dir $(4))
	@hash=$$$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	if [ -f $$@ ] && [ "$$$$hash" = "$$$$(cat $(4).stamp 2>/dev/null)" ]; then \
	  echo "$$(@F): inputs unchanged"; \
	else \
	  echo "$$(@F): $$(firstword $(2))"; \
	  rm -f $(4).stamp; \
	  if ! $(3) > $(4).log 2>&1; then tail -n 30 $(4).log; exit 1; fi; \
	  echo "$$$$hash" > $(4).stamp; \
	fi
endef

# Timing models leave out the driving cell, which would count into every arc.
# They keep the mode's 5% derates, which the model writer folds into the
# setup, hold and pulse-width checks, the block's own clock tree included. It
# leaves the delay arcs to the outputs nominal for the chip's own derates to
# scale. A grade's file that sets its period comes first, through the same filter.
view_model_sdc = $(call view_work,$(1))/model/$(TOP)_func.sdc

# $(1) folder of the sets' logs and rules, $(2) the grade's file, if any
define view_model
$(eval $(call view_step,$(1)/model/$(TOP)_func.sdc,$(2) $(FUNC_SDC) flow/views.mk,\
  sed -n -e '/^set_driving_cell/d' -e 'w $(1)/model/$(TOP)_func.sdc' $(2) $(FUNC_SDC),\
  $(1)/logs/model/$(TOP)_func))
endef

$(eval $(call view_model,$(VIEWS_DIR)))
$(eval $(call view_model,$(VIEWS_SPARE_WORK)))
$(eval $(call view_model,$(VIEWS_FAST_WORK),$(view_grade_$(TOP)_fast)))
$(eval $(call view_model,$(VIEWS_8K_WORK)))

# $(1) set, $(2) corner
define view_corner
$(eval $(call view_step,$(call view_work,$(1))/rules/$(1)_$(2).rules,eco/kit_update.py flow/views.mk $(view_rules_$(1)),\
  python3 eco/kit_update.py --scale-rules $(view_scale_$(2)) --rules $(view_rules_$(1)) --out $(call view_work,$(1))/rules/$(1)_$(2).rules,\
  $(call view_work,$(1))/logs/rules/$(1)_$(2)))

$(eval $(call view_step,$(VIEWS_DIR)/$(1)/$(TOP)_$(2).lib,\
  flow/views.tcl flow/views.mk $(view_layout_$(1)).odb $(call view_libs,$(1),$(2)) $(call view_work,$(1))/rules/$(1)_$(2).rules $(call view_model_sdc,$(1)) $(LAYOUT_SHARED) $(view_settings_$(1)),\
  $(if $(view_settings_$(1)),LEVEL_SETTINGS=$(firstword $(view_settings_$(1)))) \
  VIEW_CORNER=$(2) VIEW_DIR=$(VIEWS_DIR)/$(1) VIEW_DB=$(view_layout_$(1)).odb VIEW_LIBS="$(call view_libs,$(1),$(2))" \
  VIEW_RULES=$(call view_work,$(1))/rules/$(1)_$(2).rules VIEW_MODEL_SDC=$(call view_model_sdc,$(1)) VIEW_THREADS=$(VIEW_THREADS) $(PNR_RUN) flow/views.tcl,\
  $(call view_work,$(1))/logs/$(1)/$(TOP)_$(2)))

$(VIEWS_DIR)/$(1)/$(TOP)_$(2).spef: $(VIEWS_DIR)/$(1)/$(TOP)_$(2).lib ;
endef

# The spare set's port budgets take the register nearest the mean clock
# arrival at all three corners at once. With the slow corner alone, its
# typical-corner setup read 0.175 ns above sign-off's, over the QA's 2% of
# the period; chosen over all three it reads 0.163 ns above at the typical
# corner and 0.146 ns at the fast one.
view_sdc_corners_$(TOP)_spare := $(VIEW_CORNERS)
view_sdc_corners_$(TOP)_fast := $(VIEW_CORNERS)
view_sdc_corners_$(TOP)_8k := $(VIEW_CORNERS)
# $(1) set: corner, libraries and parasitics, one after another
view_sdc_corner_files = $(foreach corner,$(view_sdc_corners_$(1)),$(corner) {$(call view_libs,$(1),$(corner))} $(VIEWS_DIR)/$(1)/$(TOP)_$(corner).spef)

# $(1) set, $(2) mode
define view_mode
$(eval $(call view_step,$(VIEWS_DIR)/$(1)/$(TOP)_$(2).sdc,\
  flow/views_sdc.tcl flow/views.mk $(call view_mode_inputs,$(1),$(2)) $(view_layout_$(1)).odb $(call view_libs,$(1),slow_1p08V_125C) $(VIEWS_DIR)/$(1)/$(TOP)_slow_1p08V_125C.spef \
  $(foreach corner,$(view_sdc_corners_$(1)),$(VIEWS_DIR)/$(1)/$(TOP)_$(corner).spef),\
  VIEW_DB=$(view_layout_$(1)).odb VIEW_LIBS="$(call view_libs,$(1),slow_1p08V_125C)" VIEW_SPEF=$(VIEWS_DIR)/$(1)/$(TOP)_slow_1p08V_125C.spef \
  VIEW_SDC_CORNERS="$(call view_sdc_corner_files,$(1))" \
  VIEW_MODE_SDC=$(call view_mode_sdc,$(1),$(2)) VIEW_SDC=$(VIEWS_DIR)/$(1)/$(TOP)_$(2).sdc VIEW_THREADS=$(VIEW_THREADS) $(PNR_RUN) flow/views_sdc.tcl,\
  $(call view_work,$(1))/logs/$(1)/$(TOP)_$(2)_sdc))
endef

# $(1) set
define view_set
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(1),$(corner))))
$(foreach mode,$(VIEW_MODES),$(eval $(call view_mode,$(1),$(mode))))

$(VIEWS_DIR)/$(1)/$(TOP).lef $(VIEWS_DIR)/$(1)/$(TOP)_pins.txt: $(VIEWS_DIR)/$(1)/$(TOP)_slow_1p08V_125C.lib ;

$(eval $(call view_step,$(VIEWS_DIR)/$(1)/$(TOP).gds,$(view_layout_$(1)).gds,\
  cp $(view_layout_$(1)).gds $(VIEWS_DIR)/$(1)/$(TOP).gds,$(call view_work,$(1))/logs/$(1)/$(TOP)_gds))
$(eval $(call view_step,$(VIEWS_DIR)/$(1)/$(TOP).v,$(view_layout_$(1)).v,\
  cp $(view_layout_$(1)).v $(VIEWS_DIR)/$(1)/$(TOP).v,$(call view_work,$(1))/logs/$(1)/$(TOP)_v))

$(if $(view_spares_$(1)),$(eval $(call view_step,$(VIEWS_DIR)/$(1)/$(TOP)_spares.tsv,\
  $(view_spares_$(1)) $(view_layout_$(1)).def flow/views.mk,\
  $$(call view_spare_list,$(view_spares_$(1)),$(view_layout_$(1)).def,$(VIEWS_DIR)/$(1)/$(TOP)_spares.tsv),\
  $(call view_work,$(1))/logs/$(1)/$(TOP)_spares)))
endef

# SPARE LIST
# The layout's list of spare cells, each found in the final DEF with its cell
# and at its place, and written with its orientation. A listed instance that
# is missing, of another cell or moved fails the step.
# $(1) spare list, $(2) final DEF, $(3) hand-off list
view_spare_list = awk -F '\t' -v out=$(3) '$(VIEW_SPARE_LIST_AWK)' $(1) FS=' ' $(2)
VIEW_SPARE_LIST_AWK = \
  NR == FNR { if ($$0 !~ /^\#/ && $$1 != "instance") { count++; name[count] = $$1; cell[count] = $$2; island[count] = $$3; \
    x[count] = $$4; y[count] = $$5; tied[count] = $$6; index_of[$$1] = count } next } \
  $$1 == "UNITS" && $$2 == "DISTANCE" { dbu = $$4 } \
  $$1 == "COMPONENTS" { inside = 1; next } \
  $$1 == "END" && $$2 == "COMPONENTS" { inside = 0 } \
  inside && ($$2 in index_of) { k = index_of[$$2]; found[k] = 1; placed_cell[k] = $$3; \
    for (i = 4; i <= NF; i++) if ($$i == "(") { placed_x[k] = $$(i + 1) / dbu; placed_y[k] = $$(i + 2) / dbu; orient[k] = $$(i + 4) } } \
  END { \
    print "\# Spare cells of dabke_vcm: lower left corner in um, orientation, and the inputs tied through the island tie cells" > out; \
    print "instance\tcell\tisland\tx_um\ty_um\torient\ttied" > out; \
    for (k = 1; k <= count; k++) { \
      dx = placed_x[k] - x[k]; dy = placed_y[k] - y[k]; \
      if (!found[k]) { print "FAIL spare list: " name[k] " is not in the final layout"; failed++ } \
      else if (placed_cell[k] != cell[k]) { print "FAIL spare list: " name[k] " is a " placed_cell[k] ", listed as " cell[k]; failed++ } \
      else if (dx * dx + dy * dy > 1e-4) { print "FAIL spare list: " name[k] " is at " placed_x[k] ", " placed_y[k] ", listed at " x[k] ", " y[k]; failed++ } \
      else print name[k] "\t" cell[k] "\t" island[k] "\t" x[k] "\t" y[k] "\t" orient[k] "\t" tied[k] > out } \
    if (count == 0) { print "FAIL spare list: no spare cell is listed"; failed++ } \
    if (failed) exit 1; \
    print "spare list: " count " cells found in the final layout at their places" }

$(eval $(call view_set,$(TOP)))
$(eval $(call view_set,$(TOP)_eco))
$(eval $(call view_set,$(TOP)_kit2))
$(eval $(call view_set,$(TOP)_spare))
$(eval $(call view_set,$(TOP)_fast))
$(eval $(call view_set,$(TOP)_8k))

# VIEWS QA
# Each set is timed in a plain timer from its own netlist, SPEF, SDC and
# Liberty, mode by mode and corner by corner, and held against a sign-off
# timing run of the layout that it was taken from.
VIEWS_QA_DIR := build/viewsqa
VIEWS_QA_TOLERANCE_PCT := 2
VIEWS_QA := sta -no_init -exit checks/views_qa.tcl
view_slack_$(TOP) := $(VIEWS_QA_DIR)/so-slack
view_slack_$(TOP)_eco := $(VIEWS_QA_DIR)/so-slack-eco
view_slack_$(TOP)_kit2 := $(VIEWS_QA_DIR)/so-slack-kit2
view_slack_$(TOP)_spare := $(VIEWS_SPARE_WORK)/so-slack
view_slack_$(TOP)_fast := $(VIEWS_FAST_WORK)/so-slack
view_slack_$(TOP)_8k := $(VIEWS_8K_WORK)/so-slack
view_qa_dir = $(or $(view_work_$(1)),$(VIEWS_QA_DIR))

views-qa: $(foreach set,$(VIEW_SETS),views-qa-$(set))
views-qa-frozen: views-qa-$(TOP)
views-qa-eco: views-qa-$(TOP)_eco
views-qa-kit2: views-qa-$(TOP)_kit2
views-qa-spare: views-qa-$(TOP)_spare
views-qa-fast: views-qa-$(TOP)_fast
views-qa-8k: views-qa-$(TOP)_8k
views-ports: $(foreach set,$(VIEW_SETS),views-ports-$(set))
views-ports-8k: views-ports-$(TOP)_8k

# A set with spare cells also has its list held against its netlist.
# $(1) set, $(2) mode, $(3) corner, $(4) SPEF, $(5) spare list in place of the set's
view_qa_run = VIEWS_QA_MODE=$(2) VIEWS_QA_CORNER=$(3) VIEWS_QA_TOLERANCE_PCT=$(VIEWS_QA_TOLERANCE_PCT) \
  VIEWS_QA_SIGNOFF=$(view_slack_$(1)) VIEWS_QA_DEF=$(view_layout_$(1)).def \
  VIEWS_QA_LIBS="$(call view_libs,$(1),$(3))" VIEWS_QA_NETLIST=$(VIEWS_DIR)/$(1)/$(TOP).v \
  VIEWS_QA_SDC=$(VIEWS_DIR)/$(1)/$(TOP)_$(2).sdc VIEWS_QA_SPEF=$(4) \
  $(if $(view_spares_$(1)),VIEWS_QA_SPARES=$(or $(5),$(VIEWS_DIR)/$(1)/$(TOP)_spares.tsv)) $(VIEWS_QA)

# $(1) set, $(2) mode, $(3) corner
define view_qa_case
.PHONY: views-qa-$(1)-$(2)-$(3)
views-qa-$(1)-$(2)-$(3): $(call view_files,$(1)) $(view_slack_$(1))/report.json
	@$$(call checks_judge,views-qa $(1) $(2) $(3),$(call view_qa_dir,$(1))/$(1)/$(2)_$(3).log,^PASS views-qa,\
	  $$(call view_qa_run,$(1),$(2),$(3),$(VIEWS_DIR)/$(1)/$(TOP)_$(3).spef))
	@grep -E '^views-qa .* (within|OVER|spares .*)$$$$' $(call view_qa_dir,$(1))/$(1)/$(2)_$(3).log
endef

# $(1) set
define view_qa
# A failing slack check still leaves its figures, which are all that the QA reads.
$(eval $(call view_step,$(view_slack_$(1))/report.json,\
  $(view_layout_$(1)).def $(foreach corner,$(VIEW_CORNERS),$(view_cells_$(1))/sg13g2_stdcell_$(corner).lib) $(view_rules_$(1)) \
  $(FUNC_SDC) $(SHIFT_SDC) $(foreach mode,$(VIEW_MODES),$(call view_mode_inputs,$(1),$(mode))) \
  $(view_config_$(1)) $(basename $(view_config_$(1))).limits.toml $(or $(view_design_$(1)),design.json),\
  { signoff run $(view_config_$(1)) -j $(VIEW_THREADS) --only slack --out $(view_slack_$(1)) || test -s $(view_slack_$(1))/report.json; },\
  $(call view_qa_dir,$(1))/logs/so-slack-$(1)))

views-qa-$(1): $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),views-qa-$(1)-$(mode)-$(corner)))

# Port arcs of each corner's model against sign-off's port paths
.PHONY: views-ports-$(1)
views-ports-$(1): $(foreach corner,$(VIEW_CORNERS),views-ports-$(1)-$(corner))

$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_qa_case,$(1),$(mode),$(corner)))))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_ports_case,$(1),$(corner))))
endef

# $(1) set, $(2) corner, $(3) model in place of the set's
view_ports_run = VIEWS_PORTS_DIR=$(call view_qa_dir,$(1))/$(1)/ports VIEWS_PORTS_CORNER=$(2) VIEWS_PORTS_TOLERANCE_PCT=$(VIEWS_QA_TOLERANCE_PCT) \
  VIEWS_PORTS_SIGNOFF=$(view_slack_$(1)) VIEWS_PORTS_LIBS="$(call view_libs,$(1),$(2))" \
  VIEWS_PORTS_MODEL=$(or $(3),$(VIEWS_DIR)/$(1)/$(TOP)_$(2).lib) VIEWS_PORTS_NETLIST=$(VIEWS_DIR)/$(1)/$(TOP).v \
  VIEWS_PORTS_SDC=$(VIEWS_DIR)/$(1)/$(TOP)_func.sdc sta -no_init -exit checks/views_ports.tcl

# $(1) set, $(2) corner
define view_ports_case
.PHONY: views-ports-$(1)-$(2)
views-ports-$(1)-$(2): $(call view_files,$(1)) $(view_slack_$(1))/report.json
	@$$(call checks_judge,views-ports $(1) $(2),$(call view_qa_dir,$(1))/$(1)/ports_$(2).txt,^PASS views-ports,\
	  $$(call view_ports_run,$(1),$(2)))
	@grep -E '^[a-zA-Z_]+ +(input|output) ' $(call view_qa_dir,$(1))/$(1)/ports_$(2).txt
endef

$(eval $(call view_qa,$(TOP)))
$(eval $(call view_qa,$(TOP)_eco))
$(eval $(call view_qa,$(TOP)_kit2))
$(eval $(call view_qa,$(TOP)_spare))
$(eval $(call view_qa,$(TOP)_fast))
$(eval $(call view_qa,$(TOP)_8k))

# A SPEF cut short at a net boundary reads without an error, so the QA must
# find the nets that it leaves without parasitics.
VIEWS_QA_CASES := $(VIEWS_QA_DIR)/cases
views-qa-cases: $(call view_files,$(TOP)) $(view_slack_$(TOP))/report.json
	@mkdir -p $(VIEWS_QA_CASES)
	tclsh tests/cases/views_truncate_spef.tcl $(VIEWS_DIR)/$(TOP)/$(TOP)_slow_1p08V_125C.spef $(VIEWS_QA_CASES)/truncated.spef
	@$(call checks_expect_fail,views_truncated_spef,$(VIEWS_QA_CASES)/truncated_spef.log,loaded nets have no parasitics,\
	  $(call view_qa_run,$(TOP),func,slow_1p08V_125C,$(VIEWS_QA_CASES)/truncated.spef))

# A slow model written without the derates, as the sets were up to release
# 1.3, must fail the port comparison on the hold side of the core inputs.
VIEWS_PORTS_CASES := $(VIEWS_QA_DIR)/cases/ports
views-ports-cases: $(call view_files,$(TOP)) $(view_slack_$(TOP))/report.json
	@mkdir -p $(VIEWS_PORTS_CASES)
	sed -e '/^set_timing_derate/d' $(call view_model_sdc,$(TOP)) > $(VIEWS_PORTS_CASES)/underated.sdc
	VIEW_CORNER=slow_1p08V_125C VIEW_DIR=$(VIEWS_PORTS_CASES) VIEW_DB=$(view_layout_$(TOP)).odb VIEW_LIBS="$(call view_libs,$(TOP),slow_1p08V_125C)" \
	  VIEW_RULES=$(VIEWS_DIR)/rules/$(TOP)_slow_1p08V_125C.rules VIEW_MODEL_SDC=$(VIEWS_PORTS_CASES)/underated.sdc VIEW_THREADS=$(VIEW_THREADS) \
	  $(PNR_RUN) flow/views.tcl > $(VIEWS_PORTS_CASES)/underated_model.log 2>&1
	@$(call checks_expect_fail,views_ports_underated,$(VIEWS_PORTS_CASES)/underated.log,^FAIL views-ports slow_1p08V_125C: clcw_data hold is [0-9.]+ ns optimistic,\
	  $(call view_ports_run,$(TOP),slow_1p08V_125C,$(VIEWS_PORTS_CASES)/$(TOP)_slow_1p08V_125C.lib))

# Bad spare lists: an instance that the layout does not have and one moved by
# a row must fail the list's step, and a tied pin listed on another island's
# tie net must fail the QA.
VIEWS_SPARE_CASES := $(VIEWS_SPARE_WORK)/cases
VIEW_SPARE := $(TOP)_spare
views-qa-spare-cases: $(call view_files,$(VIEW_SPARE)) $(view_slack_$(VIEW_SPARE))/report.json
	@mkdir -p $(VIEWS_SPARE_CASES)
	awk -F '\t' -v OFS='\t' '$$1 == "spare_i05_nand1" { $$1 = "spare_i05_nand9" } { print }' \
	  $(view_spares_$(VIEW_SPARE)) > $(VIEWS_SPARE_CASES)/missing.tsv
	awk -F '\t' -v OFS='\t' '$$1 == "spare_i17_dff0" { $$5 = sprintf("%.2f", $$5 + 3.78) } { print }' \
	  $(view_spares_$(VIEW_SPARE)) > $(VIEWS_SPARE_CASES)/moved.tsv
	awk -F '\t' -v OFS='\t' '$$1 == "spare_i30_or0" { sub(/spare_i30_tielo2_net/, "spare_i31_tielo2_net", $$7) } { print }' \
	  $(VIEWS_DIR)/$(VIEW_SPARE)/$(TOP)_spares.tsv > $(VIEWS_SPARE_CASES)/tied.tsv
	@$(call checks_expect_fail,spare_list_missing,$(VIEWS_SPARE_CASES)/missing.log,^FAIL spare list: spare_i05_nand9 is not in the final layout,\
	  $(call view_spare_list,$(VIEWS_SPARE_CASES)/missing.tsv,$(view_layout_$(VIEW_SPARE)).def,$(VIEWS_SPARE_CASES)/missing_list.tsv))
	@$(call checks_expect_fail,spare_list_moved,$(VIEWS_SPARE_CASES)/moved.log,^FAIL spare list: spare_i17_dff0 is at,\
	  $(call view_spare_list,$(VIEWS_SPARE_CASES)/moved.tsv,$(view_layout_$(VIEW_SPARE)).def,$(VIEWS_SPARE_CASES)/moved_list.tsv))
	@$(call checks_expect_fail,spare_list_tied,$(VIEWS_SPARE_CASES)/tied.log,^FAIL .*spare_i30_or0/. is on,\
	  $(call view_qa_run,$(VIEW_SPARE),func,slow_1p08V_125C,$(VIEWS_DIR)/$(VIEW_SPARE)/$(TOP)_slow_1p08V_125C.spef,$(VIEWS_SPARE_CASES)/tied.tsv))
