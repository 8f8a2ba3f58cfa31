# Protocol models in Murphi

MODEL_DIR := $(BUILD)/model
MODEL_NAMES := credit_protocol scheduler_pipeline scheduler_pipeline_depth2
MODEL_THREADS := 3
MODEL_TIMEOUT := 1500
MODEL_BINS := $(addprefix $(MODEL_DIR)/,$(MODEL_NAMES))

.PHONY: model model-mutants

$(MODEL_DIR):
	@mkdir -p $@

# Generate and compile each verifier
$(MODEL_DIR)/%.c: model/%.m model/model.mk | $(MODEL_DIR)
	@echo "model $*: generating the verifier"
	rumur --threads $(MODEL_THREADS) --output $@ $<

# The scheduler pipeline also runs at the design's crosspoint depth of 2, from a run-time copy of the model. The
# planted bugs run at depth 1, since at depth 2 the planted idle row bus cycle is not reached (doc/model.rst).
$(MODEL_DIR)/scheduler_pipeline_depth2.m: model/scheduler_pipeline.m model/model.mk | $(MODEL_DIR)
	sed 's/^  XP_DEPTH: 1;$$/  XP_DEPTH: 2;/' $< > $@
	@grep -q '^  XP_DEPTH: 2;$$' $@ || { echo "model: the depth of scheduler_pipeline was not set to 2"; exit 1; }

$(MODEL_DIR)/scheduler_pipeline_depth2.c: $(MODEL_DIR)/scheduler_pipeline_depth2.m
	@echo "model scheduler_pipeline_depth2: generating the verifier"
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BINS): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run passes only when the verifier exits 0 within the limit and says so
model: $(MODEL_BINS)
	@passed=0; failed=0; \
	for name in $(MODEL_NAMES); do \
		log=$(MODEL_DIR)/$$name.log; \
		echo "model $$name: checking (at most $(MODEL_TIMEOUT) s)"; \
		start=$$(date +%s); \
		timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $$log 2>&1; code=$$?; \
		seconds=$$(( $$(date +%s) - start )); \
		states=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $$log | tail -n 1 | sed 's/^[[:space:]]*//'); \
		if [ $$code -eq 0 ] && grep -q 'No error found' $$log && [ -n "$$states" ]; then \
			passed=$$((passed + 1)); \
			echo "model $$name: pass in $$seconds s, $$states"; \
		else \
			failed=$$((failed + 1)); \
			[ $$code -eq 124 ] && echo "model $$name: timed out"; \
			grep -E -A 3 'error trace for|Status' $$log | head -n 12; \
			echo "model $$name: FAIL (exit $$code), see $$log"; \
		fi; \
	done; \
	echo "model: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Each mutant plants one bug in a copy of a model and must be caught with
# the named message.
MODEL_MUTANTS := \
	"credit_protocol|credit_twice|s/credits_returning\[i\]\[j\] + 1;/credits_returning[i][j] + 2;/|credit conservation" \
	"credit_protocol|mask_keeps_owed|/residue\[j\] := false;/{n;s/cells\[i\]\[h\]\.owed\[j\] := false;/-- owed kept/}|per-flow order" \
	"credit_protocol|credit_stuck|s/^    credits_returning\[i\]\[j\] > 0$$/    false/|liveness" \
	"scheduler_pipeline|credit_twice|s/then credits\[i\]\[j\] := credits\[i\]\[j\] + 1;/then credits[i][j] := credits[i][j] + 2;/|credit conservation" \
	"scheduler_pipeline|decide_when_idle|s/if !next\.valid & h < CELLS then/if !next.valid \& !address[i].valid \& h < CELLS then/|no idle row bus cycle" \
	"scheduler_pipeline|read_keeps_beat|s/\.data\[s\]\[egress\[j\]\.beat\] := false;/.data[s][egress[j].beat] := true;/|overtakes a read"

model-mutants: | $(MODEL_DIR)
	@mkdir -p $(MODEL_DIR)/mutants; caught=0; missed=0; \
	for mutant in $(MODEL_MUTANTS); do \
		name=$$(echo "$$mutant" | cut -d'|' -f1); \
		bug=$$(echo "$$mutant" | cut -d'|' -f2); \
		edit=$$(echo "$$mutant" | cut -d'|' -f3); \
		expect=$$(echo "$$mutant" | cut -d'|' -f4); \
		copy=$(MODEL_DIR)/mutants/$$name.$$bug; \
		echo "mutant $$name $$bug: expecting '$$expect'"; \
		sed "$$edit" model/$$name.m > $$copy.m || { echo "mutant $$name $$bug: FAIL, bad edit"; missed=$$((missed + 1)); continue; }; \
		if cmp -s model/$$name.m $$copy.m; then \
			echo "mutant $$name $$bug: FAIL, the edit matched nothing"; missed=$$((missed + 1)); continue; \
		fi; \
		rumur --quiet --threads $(MODEL_THREADS) --output $$copy.c $$copy.m \
			&& cc -O2 -mcx16 -o $$copy $$copy.c -lpthread \
			|| { echo "mutant $$name $$bug: FAIL, it did not build"; missed=$$((missed + 1)); continue; }; \
		timeout $(MODEL_TIMEOUT) $$copy > $$copy.log 2>&1; code=$$?; \
		if [ $$code -ne 0 ] && [ $$code -ne 124 ] && grep -q "$$expect" $$copy.log; then \
			caught=$$((caught + 1)); \
			echo "mutant $$name $$bug: caught, $$(grep -E -m 1 'failed|violated' $$copy.log | sed 's/^[[:space:]]*//')"; \
		else \
			missed=$$((missed + 1)); \
			echo "mutant $$name $$bug: FAIL, not caught (exit $$code), see $$copy.log"; \
		fi; \
	done; \
	echo "model-mutants: $$caught passed, $$missed failed"; \
	[ $$missed -eq 0 ]
