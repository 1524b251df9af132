# DESIGN DESCRIPTION
# The block's description with the patched RTL and the derivative's buffer macro.
K8_DESIGN := build/8k_design/design.json
$(eval $(call hashed_step,$(K8_DESIGN),8k/design.py design.json 8k/8k.mk $(K8_RTL_DIR)/rtl.ok,\
  python3 8k/design.py design.json $(K8_RTL_DIR) $(K8_SRAM_2P) $(K8_DESIGN)))

.PHONY: 8k-design 8k-signoff-ci 8k-depth-sim
8k-design: $(K8_DESIGN)

# The patched RTL runs the locked bench, coverage and mutants.
8k-signoff-ci: $(K8_DESIGN)
	signoff run $(K8_CONFIG) -j 4 --only lock,design,bench,mutants,coverage --out build/signoff-ci-8k

# BENCH AT OTHER DEPTHS AND CLOCK RELATIONS
# Every bench run at END_FIFO_DEPTH 16 and 32, with the workload's line rate, and the
# clock-relation runs, at the block's core period. The bench builds take the derivative's
# two-port model in place of the block's. The list goes only on the sub-make's command
# line, because tb/bench.mk is read after this file and the released levels keep theirs.
K8_PERIOD := $(shell sed -n 's/^if {!\[info exists core_period_ns\]} { set core_period_ns \([0-9.]*\) }$$/\1/p' constraints/func.sdc)
K8_DEPTH_DIR := build/depthsim-8k
K8_SRAM_MODELS = $(patsubst %/RM_IHPSG13_2P_512x32_c2_bm_bist.v,%/$(K8_SRAM_2P).v,$(SRAM_MODELS))

8k-depth-sim: $(K8_RTL_DIR)/rtl.ok
	@test -n "$(K8_PERIOD)" || { echo "FAIL 8k-depth-sim: no core period in constraints/func.sdc"; exit 1; }
	@case " $(K8_SRAM_MODELS) " in *"/$(K8_SRAM_2P).v "*) ;; \
	  *) echo "FAIL 8k-depth-sim: no $(K8_SRAM_2P) model among the bench's SRAM models"; exit 1;; esac
	@echo "core period $(K8_PERIOD) ns, buffer macro $(K8_SRAM_2P)"
	$(MAKE) --no-print-directory depth-sim clock-sim BENCH_PERIOD=$(K8_PERIOD) DEPTH_DIR=$(K8_DEPTH_DIR) \
	  RTL_FILES="$(K8_RTL_FILES)" DEPTH_DESIGN=$(K8_RTL_DIR)/rtl/dabke_vcm.sv SRAM_MODELS="$(K8_SRAM_MODELS)" \
	  DEPTH_MISSES=8k/depth_misses.txt
