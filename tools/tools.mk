# TOOLS
SYNTHESIS := gatesyn
EQUIVALENCE := eqcheck

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
# A level with other macros names them (KIT_MACROS) for synthesis and equivalence.
KIT_MACROS ?= RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
MACRO_SLOW_LIBS := $(patsubst %,$(KIT_REF)/sg13g2_sram/lib/%_slow_1p08V_125C.lib,$(KIT_MACROS))
SLOW_LIBS := $(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(MACRO_SLOW_LIBS)

# SYNTHESIS
SYNTH_SCRIPT := tools/synth.tcl
# Another level synthesizes from its own cell views, may aim below the period and may weigh power.
SYNTH_CELLS ?=
SYNTH_AIM ?=
SYNTH_POWER ?=
# Files that the constraints read in turn count as inputs too (SYNTH_SDC_READS).
SYNTH_SDC_READS ?=
SYNTH_INPUTS := $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SDC_READS) $(SYNTH_SCRIPT) $(SYNTH_CELLS) $(SYNTH_AIM)

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Synthesis reruns when the content of its inputs or the tool's version changes, not when only their dates do.
$(SYNTH_DIR)/inputs.sha256: $(SYNTH_CELLS) FORCE
	@mkdir -p $(@D)
	@{ $(SYNTHESIS) --version; echo "power weight $(SYNTH_POWER)"; sha256sum $(SYNTH_INPUTS) $(MACRO_SLOW_LIBS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/run.json
	SYNTH_CELLS=$(SYNTH_CELLS) SYNTH_AIM=$(SYNTH_AIM) SYNTH_POWER=$(SYNTH_POWER) SYNTH_MACRO_LIBS="$(MACRO_SLOW_LIBS)" TMPDIR=/tmp $(SYNTHESIS) --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT) $(SYNTH_DIR) $(FUNC_SDC) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log
	python3 tools/synth_summary.py $(SYNTH_DIR)

# EQUIVALENCE
# The checker refuses paths through the build link, so it runs in the real folder with its inputs one level down.
EQ_DIR := build/eq
EQ_JOB := tools/eqcheck/job.yaml.in
comma := ,
EQ_LIBS := $(subst ' ','$(comma) ',$(strip $(patsubst %,'%',$(SLOW_LIBS))))

.PHONY: eq
eq: $(SYNTH_NETLIST)
	test -f $(NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(SYNTHESIS) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES)
	python3 tools/eq_netlist.py $(NETLIST) $(EQ_DIR)/in/net.v $(TOP) scan_out
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
# An x that the RTL leaves (a read past the end of an array, say) may take any value in the netlist, and only then.
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/ref.findings; then golden_x=dont_care; else golden_x=free; fi; \
	  echo "golden_x: $$golden_x"; \
	  sed -e "s|@LIBERTY@|$(EQ_LIBS)|" -e "s|@GOLDEN_X@|$$golden_x|" $(EQ_JOB) > $(EQ_DIR)/job.yaml
	cd $$(readlink -f $(EQ_DIR)) && $(EQUIVALENCE) --config job.yaml

# VERSIONS
.PHONY: tool-versions
tool-versions:
	$(SYNTHESIS) --version
	$(EQUIVALENCE) --version
	laypnr -version
	poppy --version

# BAD INPUT CASES
# A netlist with one gate swapped must be found unequal, not merely fail to run.
.PHONY: eq-case
eq-case: $(SYNTH_NETLIST)
	mkdir -p build/cases
	sed -f tests/cases/eq_swapped_gate.sed $(SYNTH_NETLIST) > build/cases/swapped_gate.v
	! cmp -s $(SYNTH_NETLIST) build/cases/swapped_gate.v
	! $(MAKE) --no-print-directory eq NETLIST=build/cases/swapped_gate.v > build/cases/eq_swapped_gate.log 2>&1
	grep -q "Verdict: NOT-EQUIVALENT (exit 1)" build/cases/eq_swapped_gate.log
	@echo "eq-case: the swapped gate was found"
