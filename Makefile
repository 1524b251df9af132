TOP := dabke_vcm
CONFIG := signoff/$(TOP).toml
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

include tools/tools.mk
-include model/model.mk
-include flow/layout.mk
-include checks/checks.mk
-include eco/eco.mk
-include kit2/kit2.mk
-include spare/spare.mk
-include fast/fast.mk
-include 8k/8k.mk
-include tb/bench.mk
-include tb/replay.mk
include tb/directed.mk

# The layout flow names its placed database and netlist; without it the checks below fail for want of them.
PLACE_TARGET ?= place
PLACED_DEF ?= build/layout/3_place.def
PLACED_NETLIST ?= build/layout/3_place.v
NETLIST ?= $(PLACED_NETLIST)

# PLACED DESIGN CHECKS
.PHONY: place-check
place-check:
	test -f $(PLACED_DEF)
	PLACE_DEF=$(PLACED_DEF) MODE_SDC=$(FUNC_SDC) openroad -no_init -exit checks/place_check.tcl
	PLACE_DEF=$(PLACED_DEF) MODE_SDC=$(SHIFT_SDC) openroad -no_init -exit checks/place_check.tcl

# BAD INPUT CASES
# Each damaged input must fail the placed-design check for its own reason, on a layout that passes it.
place_case = ! PLACE_DEF=$(PLACED_DEF) MODE_SDC=$(2) DAMAGE=$(3) openroad -no_init -exit checks/place_check.tcl > build/cases/$(1).log 2>&1 \
  && grep -q "$(4)" build/cases/$(1).log && echo "$(1): caught"

.PHONY: place-cases check-cases
place-cases: place-check
	mkdir -p build/cases
	$(call place_case,sdc_unmatched,tests/cases/sdc_unmatched.sdc,,FAIL: tests/cases/sdc_unmatched.sdc: .*not found)
	$(call place_case,sdc_unconstrained,tests/cases/sdc_unconstrained.sdc,,FAIL: .* unconstrained ports or endpoints)
	$(call place_case,macro_overlap,$(FUNC_SDC),tests/cases/macro_overlap.tcl,FAIL: .* overlaps )
	$(call place_case,supply_open,$(FUNC_SDC),tests/cases/supply_open.tcl,FAIL: .* supply pins are not on a wired supply net)

check-cases: eq-case place-cases layout-cases

# SIGN-OFF
.PHONY: signoff-ci signoff-early signoff
signoff-ci:
	signoff run $(CONFIG) -j 4 --only lock,design,bench,mutants,coverage --out build/signoff-ci

signoff-early:
	test -f $(PLACED_DEF)
	signoff run $(CONFIG) -j 4 --early $(PLACED_DEF) --out build/signoff-early

# The whole sign-off builds every level first (the frozen database, the ECO
# on it, the re-implementation, the spare level, the 143.75 MHz grade and the
# derivative with 8 KB buffers), and the views. The levels' sign-offs then run side by side, at most
# SIGNOFF_PARALLEL at once, longest first, each with SIGNOFF_THREADS checks at
# a time and its log in build/signoff-logs, each followed by the level's own
# checks; the views' QA comes last. It goes on past a failure, so every
# verdict is seen, and fails at the end.
# All five at once ran out of memory (47 GB): each run holds about 4.7 GB and
# each of its DRC decks up to 2.8 GB, and the kernel killed one run.
SIGNOFF_FLAGS ?=
SIGNOFF_PARALLEL ?= 3
SIGNOFF_THREADS ?= 3
SIGNOFF_LOGS := build/signoff-logs
SIGNOFF_LEVELS := 8k fast spare frozen eco kit2
signoff_config_frozen := $(CONFIG)
signoff_config_eco := $(ECO_CONFIG)
signoff_config_kit2 := $(KIT2_CONFIG)
signoff_config_spare := $(SPARE_CONFIG)
signoff_config_fast := $(FAST_CONFIG)
signoff_config_8k := $(K8_CONFIG)
signoff_out_frozen := build/signoff-full
signoff_out_eco := build/signoff-eco
signoff_out_kit2 := $(KIT2_SIGNOFF_DIR)
signoff_out_spare := $(SPARE_SIGNOFF_DIR)
signoff_out_fast := $(FAST_SIGNOFF_DIR)
signoff_out_8k := $(K8_SIGNOFF_DIR)
signoff_own_frozen := signoff-own
signoff_own_eco := eco-own
signoff_own_kit2 := kit2-own
signoff_own_spare := spare-own
signoff_own_fast := fast-own
signoff_own_8k := 8k-own

.PHONY: $(addprefix signoff-level-,$(SIGNOFF_LEVELS))
$(addprefix signoff-level-,$(SIGNOFF_LEVELS)): signoff-level-%:
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=0; start=$$(date +%s); \
	signoff run $(signoff_config_$*) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(signoff_out_$*) \
	  > $(SIGNOFF_LOGS)/$*.log 2>&1 || failed=1; \
	$(MAKE) --no-print-directory $(signoff_own_$*) > $(SIGNOFF_LOGS)/$*-own.log 2>&1 || failed=1; \
	echo "$*: $$(grep -E '^SIGNOFF ' $(SIGNOFF_LOGS)/$*.log || echo 'no verdict'); own checks: $$(tail -n 1 $(SIGNOFF_LOGS)/$*-own.log); $$(( ($$(date +%s) - start) / 60 )) min"; \
	test $$failed -eq 0

signoff: gds eco kit2 spare fast fast-design 8k 8k-design views
	@failed=0; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_PARALLEL) $(addprefix signoff-level-,$(SIGNOFF_LEVELS)) || failed=1; \
	$(MAKE) --no-print-directory views-qa || failed=1; \
	test $$failed -eq 0

# A release is the same sign-off with the release bars, under which nothing
# may be open and the figures must match runs/signoff.csv.
.PHONY: release
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

# CI
# The steps run in lanes side by side, each lane in its own order: the
# sign-off checks of the sources with the benches, split in two, and the
# layout flows to placement with their checks, one lane for the frozen
# design, one for the re-implementation and the spare level, which share a
# netlist, one for the grade and one for the derivative, whose benches have a
# lane of their own, and the directed runs with their bad inputs. The kit
# update and the RTL copies and design descriptions of the grade and the
# derivative come first, since the lanes share them. Every step runs,
# past a failure, and CI fails at the end if any step failed.
CI_FIRST := kit-update fast-design 8k-design
CI_LANES := checks grade-checks 8k-checks directed frozen kit2 fast 8k
CI_LANE_checks := signoff-ci depth-sim bounds-sim
CI_LANE_grade-checks := fast-signoff-ci kit-update-cases fast-depth-sim
CI_LANE_8k-checks := 8k-signoff-ci 8k-depth-sim depth-miss-cases replay-faults
CI_LANE_directed := directed-sim directed-faults
CI_LANE_frozen := $(PLACE_TARGET) place-check eq signoff-early floorplan-check
CI_LANE_kit2 := kit2-place kit2-place-check kit2-eq kit2-signoff-early kit2-floorplan-check \
  spare-place spare-place-check spare-signoff-early spare-floorplan-check
CI_LANE_fast := fast-synth fast-place fast-place-check fast-eq fast-signoff-early fast-floorplan-check
CI_LANE_8k := 8k-synth 8k-place 8k-place-check 8k-eq 8k-signoff-early 8k-floorplan-check
CI_STEPS := $(CI_FIRST) $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))

# $(1) step: runs it with its log and time, and leaves its verdict in
# build/ci/STEP.result; a step's own make runs one job at a time.
ci_step = start=$$(date +%s); \
  if $(MAKE) --no-print-directory -j 1 $(1) > build/ci/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
  echo "$$verdict $(1) ($$(( $$(date +%s) - start )) s)" | tee build/ci/$(1).result

.PHONY: ci $(addprefix ci-lane-,$(CI_LANES))
$(addprefix ci-lane-,$(CI_LANES)): ci-lane-%:
	@$(foreach step,$(CI_LANE_$*),$(call ci_step,$(step));)

ci:
	@rm -rf build/ci
	@mkdir -p build/ci
	@ci_start=$$(date +%s); \
	$(foreach step,$(CI_FIRST),$(call ci_step,$(step));) \
	$(MAKE) --no-print-directory -j $(words $(CI_LANES)) $(addprefix ci-lane-,$(CI_LANES)); \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if grep -q '^PASS ' build/ci/$$step.result 2>/dev/null; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step"; tail -n 30 build/ci/$$step.log 2>/dev/null; \
	    echo "FAIL $$step (build/ci/$$step.log)"; fi; \
	done; \
	echo "$$passed passed, $$failed failed, $$(( $$(date +%s) - ci_start )) s"; \
	test $$failed -eq 0
