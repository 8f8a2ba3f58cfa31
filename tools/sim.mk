# Testbench in the four-state simulator (Poppy)

POPPY ?= poppy
BENCH_4STATE_DIR := $(BUILD)/tb/poppy
BENCH_4STATE_FLAGS := --top xbar_tb --timescale 1ns/1ps --threads 1 --build-threads 3 --cache $(BENCH_4STATE_DIR)/cache

.PHONY: bench-4state

# Same runs and verdict as the Verilator bench
bench-4state: $(BENCH_DESIGN) $(BENCH_SOURCES)
	@command -v $(POPPY) > /dev/null || { echo "bench-4state: $(POPPY) not found"; exit 1; }
	@mkdir -p $(BENCH_4STATE_DIR)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
		args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD)"; \
		log=$(BENCH_4STATE_DIR)/run.$$run.log; \
		start=$$(date +%s.%N); \
		$(POPPY) sim $(BENCH_4STATE_FLAGS) $(BENCH_DESIGN) $(BENCH_SOURCES) $$args > $$log 2>&1; code=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(grep -v '^FIGURE ' $$log | grep -v '^\s*$$' | tail -n 1); \
		if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
			passed=$$((passed + 1)); verdict=pass; \
		else \
			failed=$$((failed + 1)); verdict=FAIL; \
		fi; \
		printf '%-24s %-5s %6.2f s  %s\n' "$$run" $$verdict $$seconds "$$(grep '^FIGURE' $$log | sed 's/FIGURE //' | tr '\n' ' ')"; \
		if [ $$verdict = FAIL ]; then grep -m 3 'ERROR\|BENCH FAIL\|rror' $$log | sed 's/^/    /'; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
