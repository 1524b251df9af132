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
-include tb/bench.mk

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

# The whole sign-off builds the frozen database, the ECO on it and the
# re-implementation on the updated kit first, then runs the command and the
# project's own checks on each, and the views' QA. It goes on past a
# failure, so every verdict is seen, and fails at the end.
SIGNOFF_FLAGS ?=
signoff: gds eco kit2 views
	@failed=0; \
	signoff run $(CONFIG) -j 8 $(SIGNOFF_FLAGS) --out build/signoff-full || failed=1; \
	$(MAKE) --no-print-directory signoff-own || failed=1; \
	signoff run $(ECO_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out build/signoff-eco || failed=1; \
	$(MAKE) --no-print-directory eco-own || failed=1; \
	signoff run $(KIT2_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(KIT2_SIGNOFF_DIR) || failed=1; \
	$(MAKE) --no-print-directory kit2-own || failed=1; \
	$(MAKE) --no-print-directory views-qa || failed=1; \
	test $$failed -eq 0

# A release is the same sign-off with the release bars, under which nothing
# may be open and the figures must match runs/signoff.csv.
.PHONY: release
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

# CI
CI_STEPS := signoff-ci $(PLACE_TARGET) place-check eq signoff-early floorplan-check kit-update-cases depth-sim bounds-sim \
  kit2-place kit2-place-check kit2-eq kit2-signoff-early kit2-floorplan-check

.PHONY: ci
ci:
	@mkdir -p build/ci
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then \
	    echo "PASS $$step"; passed=$$((passed + 1)); \
	  else \
	    tail -n 30 build/ci/$$step.log; echo "FAIL $$step (build/ci/$$step.log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
