# POWER ESTIMATE
# The derivative's power goal starts from the spare level's power run, which
# its sign-off leaves in $(SPARE_SIGNOFF_DIR), at the corner of that run.
K8_POWER_DIR := build/power-8k
K8_POWER_FROM ?= $(SPARE_SIGNOFF_DIR)
K8_POWER_CORNER := typ_1p20V_25C
K8_POWER_OLD_CELL := RM_IHPSG13_2P_512x32_c2_bm_bist
K8_POWER_NEW_LIB := $(KIT_SRAM)/lib/$(K8_SRAM_2P)_$(K8_POWER_CORNER).lib
# The longer outline adds this much to each trunk between the west edge and the centre, in um.
K8_TRUNK_GROWTH := 400
K8_POWER_ESTIMATE = python3 8k/power_estimate.py --signoff $(K8_POWER_FROM) \
  --old-lib $(KIT_SRAM)/lib/$(K8_POWER_OLD_CELL)_$(K8_POWER_CORNER).lib --old-cell $(K8_POWER_OLD_CELL) \
  --new-cell $(K8_SRAM_2P) --cell-lib $(KIT_UPDATE_DIR)/lib/sg13g2_stdcell_$(K8_POWER_CORNER).lib \
  --settings flow/settings.tcl --trunk-growth $(K8_TRUNK_GROWTH)

.PHONY: 8k-power-estimate 8k-power-estimate-fault

8k-power-estimate: kit-update
	@mkdir -p $(K8_POWER_DIR)
	$(K8_POWER_ESTIMATE) --new-lib $(K8_POWER_NEW_LIB) | tee $(K8_POWER_DIR)/power_estimate.txt

# BAD INPUT
# The larger macro's Liberty without its read clock pin must stop the estimate.
8k-power-estimate-fault: kit-update
	@mkdir -p $(K8_POWER_DIR)/fault
	sed '/pin(B_CLK)/,/bus(B_DIN)/{/bus(B_DIN)/!d}' $(K8_POWER_NEW_LIB) > $(K8_POWER_DIR)/fault/no_read_clock.lib
	! $(K8_POWER_ESTIMATE) --new-lib $(K8_POWER_DIR)/fault/no_read_clock.lib > $(K8_POWER_DIR)/fault/estimate.log 2>&1
	grep -E '^FAIL power_estimate: .*no internal power table of B_CLK' $(K8_POWER_DIR)/fault/estimate.log
