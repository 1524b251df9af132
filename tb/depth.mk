# END-FIFO DEPTH COPY
# Sign-off also runs the bench on netlists, where it can neither read nor override END_FIFO_DEPTH,
# so the bench keeps a copy of the design's default and every bench build compares the two first.
DEPTH_TOOL := python3 tb/end_fifo_depth.py
DEPTH_DESIGN := rtl/dabke_vcm.sv
DEPTH_BENCH := tb/tb_dabke_vcm.sv
DEPTH_DIR := build/depthsim
DEPTH_STAMP := $(DEPTH_DIR)/depth.ok

$(DEPTH_STAMP): $(DEPTH_DESIGN) $(DEPTH_BENCH) tb/end_fifo_depth.py
	@mkdir -p $(@D)
	$(DEPTH_TOOL) check $(DEPTH_DESIGN) $(DEPTH_BENCH)
	@touch $@

.PHONY: depth-check depth-cases
depth-check: $(DEPTH_STAMP)

# BAD INPUTS
# A wrong bench copy and a default that is not a plain literal must each fail the check.
depth_case = if ! $(1) > build/cases/$(2).log 2>&1 && grep -q "$(3)" build/cases/$(2).log; then echo "$(2): caught"; \
  else echo "MISSED $(2)"; exit 1; fi

depth-cases:
	@mkdir -p build/cases
	@sed -f tests/cases/depth_bench_copy.sed $(DEPTH_BENCH) > build/cases/depth_bench_copy.sv
	@$(call depth_case,$(DEPTH_TOOL) check $(DEPTH_DESIGN) build/cases/depth_bench_copy.sv,depth_bench_copy,FAIL end-FIFO depth: the bench copy)
	@sed -f tests/cases/depth_design_expression.sed $(DEPTH_DESIGN) > build/cases/depth_design_expression.sv
	@$(call depth_case,$(DEPTH_TOOL) check build/cases/depth_design_expression.sv $(DEPTH_BENCH),depth_design_expression,FAIL end-FIFO depth: cannot read)
