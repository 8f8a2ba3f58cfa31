# Testbench in Verilator

BENCH_DIR := $(BUILD)/tb/verilator
BENCH_PERIOD := 0.64
BENCH_RUNS := test=unicast test=broadcast test=workload test=random,seed=1 test=random,seed=2 \
	test=malformed test=ahb test=reset_core test=reset_min test=egress_credit test=disable test=test_clocks
BENCH_DESIGN := rtl/xbar_pkg.sv rtl/xbar_clock_gate.sv rtl/xbar_clock_mux.sv rtl/xbar_sync.sv \
	rtl/xbar_sram_128x64.sv $(sort $(wildcard rtl/tile/*.sv)) $(sort $(wildcard rtl/top/*.sv)) \
	models/fakeregfile_128x64.sv tb/cells/asap7_cells.sv
BENCH_SOURCES := tb/xbar_model.sv tb/xbar_tb.sv
BENCH_FLAGS := --binary --timing --timescale 1ns/1ps --top-module xbar_tb -j 3 --threads 1 \
	--x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY

.PHONY: bench bench-build

bench-build: $(BENCH_DIR)/obj/bench

$(BENCH_DIR)/obj/bench: $(BENCH_DESIGN) $(BENCH_SOURCES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	@echo "bench: building in $(BENCH_DIR)"
	verilator $(BENCH_FLAGS) --Mdir $(BENCH_DIR)/obj -o bench $(BENCH_DESIGN) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
		|| { grep -m 20 '%Error' $(BENCH_DIR)/build.log; exit 1; }

# A run passes when its last bench line is BENCH PASS and nothing failed
bench: $(BENCH_DIR)/obj/bench
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
		args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD)"; \
		log=$(BENCH_DIR)/run.$$run.log; \
		start=$$(date +%s.%N); \
		$(BENCH_DIR)/obj/bench +verilator+seed+1 $$args > $$log 2>&1; code=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(grep -v '^- \|^FIGURE ' $$log | grep -v '^\s*$$' | tail -n 1); \
		if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' $$log; then \
			passed=$$((passed + 1)); verdict=pass; \
		else \
			failed=$$((failed + 1)); verdict=FAIL; \
		fi; \
		printf '%-24s %-5s %6.2f s  %s\n' "$$run" $$verdict $$seconds "$$(grep '^FIGURE' $$log | sed 's/FIGURE //' | tr '\n' ' ')"; \
		if [ $$verdict = FAIL ]; then grep -m 3 'ERROR\|BENCH FAIL\|%Error' $$log | sed 's/^/    /'; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
