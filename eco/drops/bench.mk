# Testbench on the patched sources

DROPS_BENCH_DIR := $(DROPS_BUILD)/tb/verilator

.PHONY: drops-bench

# Run the release bench recipe on the patched copy
drops-bench: $(DROPS_SRC)/design.json
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(DROPS_BENCH_DIR) \
	  BENCH_DESIGN='$(addprefix $(DROPS_SRC)/,$(BENCH_DESIGN))' \
	  BENCH_SOURCES='$(addprefix $(DROPS_SRC)/,$(BENCH_SOURCES))'
