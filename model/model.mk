# Protocol models in Murphi

MODEL_DIR := $(BUILD)/model
MODEL_NAMES := credit_protocol scheduler_pipeline scheduler_pipeline_depth2
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_BINS := $(addprefix $(MODEL_DIR)/,$(MODEL_NAMES))

# Traffic is finite, so every run ends in a state with nothing left to do.
# The deadlock check would report it, and the drain and liveness checks
# cover progress instead.
MODEL_RUMUR := rumur --threads $(MODEL_THREADS) --deadlock-detection off
MODEL_CC := cc -O2 -mcx16

.PHONY: model model-mutants

$(MODEL_DIR):
	@mkdir -p $@

# Generate and compile each verifier
$(MODEL_DIR)/%.c: model/%.m model/model.mk | $(MODEL_DIR)
	@echo "model $*: generating the verifier"
	$(MODEL_RUMUR) --output $@ $<

# The scheduler pipeline also runs at the design's crosspoint depth of 2,
# from a run-time copy of the model with one queue cell
$(MODEL_DIR)/scheduler_pipeline_depth2.m: model/scheduler_pipeline.m model/model.mk | $(MODEL_DIR)
	sed -e 's/^  XP_DEPTH: 1;$$/  XP_DEPTH: 2;/' -e 's/^  QUEUE_CELLS: 2;$$/  QUEUE_CELLS: 1;/' $< > $@
	@grep -q '^  XP_DEPTH: 2;$$' $@ && grep -q '^  QUEUE_CELLS: 1;$$' $@ \
		|| { echo "model: the depth-2 copy of scheduler_pipeline has the wrong depth or queue"; rm -f $@; exit 1; }

$(MODEL_DIR)/scheduler_pipeline_depth2.c: $(MODEL_DIR)/scheduler_pipeline_depth2.m
	@echo "model scheduler_pipeline_depth2: generating the verifier"
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_BINS): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# A run passes only when the verifier exits 0 within the limit and says so
model: $(MODEL_BINS)
	@passed=0; failed=0; \
	for name in $(MODEL_NAMES); do \
		log=$(MODEL_DIR)/$$name.log; \
		echo "model $$name: checking on $(MODEL_THREADS) threads (at most $(MODEL_TIMEOUT) s)"; \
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
# the named message. The depth-2 pipeline mutants start from its run-time
# copy.
MODEL_MUTANT_EDIT_CREDIT_TWICE := s/then credits\[i\]\[j\] := credits\[i\]\[j\] + 1;/then credits[i][j] := credits[i][j] + 2;/
MODEL_MUTANT_EDIT_WHEN_IDLE := s/if !next\.valid & h < CELLS then/if !next.valid \& !address[i].valid \& h < CELLS then/
MODEL_MUTANT_EDIT_KEEPS_BEAT := s/\.data\[s\]\[egress\[j\]\.beat\] := false;/.data[s][egress[j].beat] := true;/
MODEL_MUTANT_EDIT_ONE_INPUT := s/for step: 0\.\.INPUTS - 1 do/for step: 0..INPUTS - 2 do/
MODEL_MUTANTS := \
	"credit_protocol|credit_twice|s/credits_returning\[i\]\[j\] + 1;/credits_returning[i][j] + 2;/|credit conservation" \
	"credit_protocol|mask_keeps_owed|/residue\[j\] := false;/{n;s/cells\[i\]\[h\]\.owed\[j\] := false;/-- owed kept/}|per-flow order" \
	"credit_protocol|credit_stuck|s/^    credits_returning\[i\]\[j\] > 0$$/    false/|liveness" \
	"scheduler_pipeline|credit_twice|$(MODEL_MUTANT_EDIT_CREDIT_TWICE)|credit conservation" \
	"scheduler_pipeline|decide_when_idle|$(MODEL_MUTANT_EDIT_WHEN_IDLE)|no idle row bus cycle" \
	"scheduler_pipeline|read_keeps_beat|$(MODEL_MUTANT_EDIT_KEEPS_BEAT)|overtakes a read" \
	"scheduler_pipeline|arbiter_one_input|$(MODEL_MUTANT_EDIT_ONE_INPUT)|drain:" \
	"scheduler_pipeline_depth2|credit_twice|$(MODEL_MUTANT_EDIT_CREDIT_TWICE)|credit conservation" \
	"scheduler_pipeline_depth2|decide_when_idle|$(MODEL_MUTANT_EDIT_WHEN_IDLE)|no idle row bus cycle" \
	"scheduler_pipeline_depth2|read_keeps_beat|$(MODEL_MUTANT_EDIT_KEEPS_BEAT)|overtakes a read" \
	"scheduler_pipeline_depth2|arbiter_one_input|$(MODEL_MUTANT_EDIT_ONE_INPUT)|drain:"

model-mutants: $(MODEL_DIR)/scheduler_pipeline_depth2.m | $(MODEL_DIR)
	@mkdir -p $(MODEL_DIR)/mutants; caught=0; missed=0; \
	for mutant in $(MODEL_MUTANTS); do \
		name=$$(echo "$$mutant" | cut -d'|' -f1); \
		bug=$$(echo "$$mutant" | cut -d'|' -f2); \
		edit=$$(echo "$$mutant" | cut -d'|' -f3); \
		expect=$$(echo "$$mutant" | cut -d'|' -f4); \
		source=model/$$name.m; \
		[ -f $$source ] || source=$(MODEL_DIR)/$$name.m; \
		copy=$(MODEL_DIR)/mutants/$$name.$$bug; \
		echo "mutant $$name $$bug: expecting '$$expect'"; \
		sed "$$edit" $$source > $$copy.m || { echo "mutant $$name $$bug: FAIL, bad edit"; missed=$$((missed + 1)); continue; }; \
		if cmp -s $$source $$copy.m; then \
			echo "mutant $$name $$bug: FAIL, the edit matched nothing"; missed=$$((missed + 1)); continue; \
		fi; \
		$(MODEL_RUMUR) --quiet --output $$copy.c $$copy.m \
			&& $(MODEL_CC) -o $$copy $$copy.c -lpthread \
			|| { echo "mutant $$name $$bug: FAIL, it did not build"; missed=$$((missed + 1)); continue; }; \
		start=$$(date +%s); \
		timeout $(MODEL_TIMEOUT) $$copy > $$copy.log 2>&1; code=$$?; \
		seconds=$$(( $$(date +%s) - start )); \
		if [ $$code -ne 0 ] && [ $$code -ne 124 ] && grep -q "$$expect" $$copy.log; then \
			caught=$$((caught + 1)); \
			echo "mutant $$name $$bug: caught in $$seconds s, $$(grep -E -m 1 'failed|violated' $$copy.log | sed 's/^[[:space:]]*//')"; \
		else \
			missed=$$((missed + 1)); \
			[ $$code -eq 124 ] && echo "mutant $$name $$bug: timed out"; \
			echo "mutant $$name $$bug: FAIL, not caught (exit $$code), see $$copy.log"; \
		fi; \
	done; \
	echo "model-mutants: $$caught passed, $$missed failed"; \
	[ $$missed -eq 0 ]
