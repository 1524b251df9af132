MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODEL_CASES := $(sort $(wildcard tests/cases/rtx_*.txt))
MODEL_RUN = python3 $(MODEL_DIR)/check_model.py \
	--model-dir $(MODEL_DIR) --build-dir $(MODEL_BUILD) --time-limit $(MODEL_TIME_LIMIT)
MODEL_CHECK = $(MODEL_RUN) --threads $(MODEL_THREADS)

# Runs that must fail search on one thread, so that the first error found,
# and with it the message, is the same every time.
MODEL_FAIL = $(MODEL_RUN) --threads 1

.PHONY: model model-clean

# Models as specified, then each counterexample, then mutants that show
# the remaining checks can fail.
model:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed"; exit 1; }
	@test -n "$(MODEL_CASES)" || { echo "model: no tests/cases/rtx_*.txt"; exit 1; }
	$(MODEL_CHECK) messages --model gbn_messages
	$(MODEL_CHECK) messages_link3 --model gbn_messages --set "LINK_DEPTH = 3"
	$(MODEL_CHECK) messages_modulus8 --model gbn_messages --set "MODULUS = 8"
	$(MODEL_CHECK) pipeline --model gbn_pipeline
	$(MODEL_CHECK) pipeline_full_frame --model gbn_pipeline \
		--set "MODULUS = 16" --set "WINDOW = 8" --set "FRAME_WORDS = 128"
	@for case in $(MODEL_CASES); do \
		echo "$(MODEL_FAIL) --case $$case"; \
		$(MODEL_FAIL) $$(basename $$case .txt) --case $$case || exit 1; \
	done
	$(MODEL_FAIL) mutant_report_window --model gbn_messages \
		--replace '<= distance(wrap(va), wrap(vs)); => < distance(wrap(va), wrap(vs));' \
		--expect-failure "sender receives a report outside its window"
	$(MODEL_FAIL) mutant_receive_window --model gbn_messages \
		--replace 'offset_from_vr(n) < WINDOW | => offset_from_vr(n) < WINDOW - 1 |' \
		--expect-failure "frame reaches the receiver outside its window"
	$(MODEL_FAIL) mutant_farm_window --model gbn_messages --set "MODULUS = 8" \
		--replace 'elsif offset < WINDOW then => elsif offset < WINDOW - 1 then' \
		--expect-failure 'invariant "receiver never locks out" failed'
	$(MODEL_FAIL) mutant_store_overfill --model gbn_messages \
		--replace 'held_lockout | outstanding() = WINDOW) => held_lockout | outstanding() > WINDOW)' \
		--expect-failure "slot overwritten while its frame is unacknowledged"
	$(MODEL_FAIL) mutant_early_read --model gbn_pipeline --set "READ_EDGE = 2" \
		--expect-failure "replay reads a word that was not written for its frame"
	$(MODEL_FAIL) mutant_late_read --model gbn_pipeline --set "READ_EDGE = 9" \
		--expect-failure "slot rewritten while it is being replayed"
	$(MODEL_FAIL) mutant_one_slot --model gbn_pipeline \
		--replace 'return wrap(n) % WINDOW; => return 0;' \
		--expect-failure "slot rewritten while its frame is unacknowledged"
	$(MODEL_FAIL) mutant_last_word_direct --model gbn_pipeline \
		--replace 'if flights[i].delayed then => if flights[i].delayed & k < FRAME_WORDS - 1 then' \
		--expect-failure "delay register would hold two words"

model-clean:
	rm -rf $(MODEL_BUILD)
