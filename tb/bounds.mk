# READ BOUNDS
# The bench with a checker bound into every end FIFO and the header, which checks the index of
# each array read that could pass the end of its array.
BOUNDS_DIR := build/bounds
BOUNDS_BIN := $(BOUNDS_DIR)/verilator/Vtb_dabke_vcm
BOUNDS_CHECKER := tb/read_bounds.sv
BOUNDS_JOBS := 4
BOUNDS_FIFOS := 4
BOUNDS_HEADERS := 1

.PHONY: bounds-sim bounds-cases

$(BOUNDS_BIN): $(BENCH_SOURCES) $(BOUNDS_CHECKER) $(DEPTH_STAMP)
	mkdir -p $(@D)
	verilator --binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module tb_dabke_vcm -j $(BENCH_THREADS) --Mdir $(@D) -o Vtb_dabke_vcm $(BENCH_SOURCES) $(BOUNDS_CHECKER) \
	  > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

# One run, judged by the bench on its log without the checker's lines, then by those lines.
# The result holds the line to print, then the run's verdict (0 for a pass), end-FIFO reads, header reads,
# reads past the end, the highest head index and the highest write pointer.
$(BOUNDS_DIR)/runs/%.result: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	@log=$(@D)/$*.log; status=0; start=$$(date +%s.%N); \
	timeout 120 $(BOUNDS_BIN) +test=$* $(BENCH_ARGS_$*) +period_ns=$(BENCH_PERIOD) < /dev/null > $$log 2>&1 || status=$$?; \
	seconds=$$(printf '%.1f' "$$(echo "$$(date +%s.%N) - $$start" | bc)"); \
	grep -v '^READ BOUNDS ' $$log > $(@D)/$*.bench.log || true; \
	verdict=$$($(call bench_verdict,$(@D)/$*.bench.log,$*)) || true; \
	read -r fifos fifo_reads headers header_reads past head pointer < <(awk ' \
	  /^READ BOUNDS .*highest head index/ { fifos++; fifo_reads += $$4; past += $$7; \
	    if ($$14 + 0 > head) head = $$14 + 0; if ($$18 + 0 > pointer) pointer = $$18 + 0 } \
	  /^READ BOUNDS .*at a frame latch/ { headers++; header_reads += $$4; past += $$7 } \
	  END { print fifos + 0, fifo_reads + 0, headers + 0, header_reads + 0, past + 0, head + 0, pointer + 0 }' $$log); \
	summary="$*: $$fifo_reads reads in $$fifos end FIFOs, $$header_reads in $$headers header, $$past past the end, $$seconds s"; \
	if [ "$${verdict%% *}" = pass ] && [ $$fifos -eq $(BOUNDS_FIFOS) ] && [ $$headers -eq $(BOUNDS_HEADERS) ] \
	  && [ $$past -eq 0 ]; then echo "pass $$summary" > $@.new; ok=0; \
	else echo "FAIL $$summary ($${verdict#* })" > $@.new; ok=1; fi; \
	echo "$$ok $$fifo_reads $$header_reads $$past $$head $$pointer" >> $@.new; \
	mv $@.new $@

# Every bench run, four at a time. A run without a result has crashed or was cut off.
bounds-sim: $(BOUNDS_BIN)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(BOUNDS_JOBS) $(BENCH_RUNS:%=$(BOUNDS_DIR)/runs/%.result) || true; \
	failed=0; fifo_total=0; header_total=0; past_total=0; head_top=0; pointer_top=0; \
	for run in $(BENCH_RUNS); do \
	  result=$(BOUNDS_DIR)/runs/$$run.result; \
	  if [ ! -s $$result ]; then echo "FAIL $$run: no result"; failed=1; continue; fi; \
	  head -n 1 $$result; \
	  read -r ok fifo_reads header_reads past head pointer < <(tail -n 1 $$result); \
	  failed=$$(( failed | ok )); \
	  fifo_total=$$(( fifo_total + fifo_reads )); header_total=$$(( header_total + header_reads )); \
	  past_total=$$(( past_total + past )); \
	  head_top=$$(( head > head_top ? head : head_top )); pointer_top=$$(( pointer > pointer_top ? pointer : pointer_top )); \
	done; \
	summary="$$fifo_total end-FIFO reads and $$header_total header reads checked, $$past_total past the end"; \
	summary="$$summary, highest head index $$head_top and write pointer $$pointer_top, $$(( $$(date +%s) - start )) s"; \
	if [ $$failed -eq 0 ] && [ $$fifo_total -gt 0 ] && [ $$header_total -gt 0 ] && [ $$past_total -eq 0 ]; then \
	  echo "pass read bounds: $$summary"; \
	else echo "FAIL read bounds: $$summary"; exit 1; fi

# BAD INPUTS
# Each patch makes one read pass the end of the entries in a copy of the RTL. The run named after
# the colon must then fail with the checker's message.
BOUNDS_CASES := bounds_past_end:frame_mix bounds_tail_past_end:frame_mix
BOUNDS_CASE_DIR := $(BOUNDS_DIR)/case

.PRECIOUS: $(BOUNDS_CASE_DIR)/%/verilator/Vtb_dabke_vcm

$(BOUNDS_CASE_DIR)/%/verilator/Vtb_dabke_vcm: $(BENCH_SOURCES) $(BOUNDS_CHECKER) tests/cases/%.patch $(DEPTH_STAMP)
	rm -rf $(BOUNDS_CASE_DIR)/$*
	mkdir -p $(@D)
	cp --parents $(RTL_FILES) $(BOUNDS_CASE_DIR)/$*
	patch -s -d $(BOUNDS_CASE_DIR)/$* -p1 < tests/cases/$*.patch
	verilator --binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module tb_dabke_vcm -j $(BENCH_THREADS) --Mdir $(@D) -o Vtb_dabke_vcm \
	  $(patsubst rtl/%,$(BOUNDS_CASE_DIR)/$*/rtl/%,$(BENCH_SOURCES)) $(BOUNDS_CHECKER) \
	  > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

bounds-cases: $(foreach case,$(BOUNDS_CASES),$(BOUNDS_CASE_DIR)/$(firstword $(subst :, ,$(case)))/verilator/Vtb_dabke_vcm)
	@status=0; for case in $(BOUNDS_CASES); do \
	  name=$${case%%:*}; run=$${case#*:}; log=$(BOUNDS_CASE_DIR)/$$name/$$run.log; run_status=0; \
	  timeout 120 $(BOUNDS_CASE_DIR)/$$name/verilator/Vtb_dabke_vcm +test=$$run +period_ns=$(BENCH_PERIOD) \
	    < /dev/null > $$log 2>&1 || run_status=$$?; \
	  line=$$(grep -m 1 'READ PAST THE END: .*u_read_bounds' $$log || true); \
	  if [ $$run_status -ne 0 ] && [ -n "$$line" ]; then echo "caught $$name: $$line"; \
	  else echo "MISSED $$name: $$(grep -m 1 -E 'BENCH FAIL|%Error' $$log || tail -n 1 $$log)"; status=1; fi; \
	done; exit $$status
