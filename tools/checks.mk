# Check rules that run the simulator or the equivalence checker

EQCHECK ?= eqcheck
EQ_BUDGET_S ?= 1800
EQ_NETLIST ?=
EQ_NAME ?= $(LEVEL)
EQ_DIR = $(OWN_BUILD)/equivalence/$(EQ_NAME)$(if $(EQ_NETLIST),_given)
EQ_SOURCES ?=
EQ_HINTS ?= $(level_build)/synth/stages
eq_files = $(if $(EQ_SOURCES),$(patsubst rtl/%,$(EQ_SOURCES)/rtl/%,$(LEVEL_FILES)),$(LEVEL_FILES))
eq_libs = $(realpath $(own_cell_libs_SS) $(LEVEL_LIBS))
eq_quote = [$(subst $(eval) ,$(comma) ,$(foreach item,$(1),'$(item)'))]
comma := ,

.PHONY: eqcheck eqcheck-bad equivalence equivalence-bad

# Names that the other make files use
equivalence: eqcheck
equivalence-bad: eqcheck-bad

eqcheck eqcheck-bad: NUM_CORES = $(OWN_THREADS)

# Prove the last netlist of the level's flow equal to its RTL
# The checker refuses paths through the build link and inputs in its own folder, so it runs in the real folder
# with every input one folder below. The scan outputs leave both designs, since the RTL ties them to zero.
eqcheck:
	@command -v $(EQCHECK) > /dev/null || { echo "eqcheck: $(EQCHECK) not found"; echo "eqcheck: FAIL $(EQ_NAME)"; exit 1; }
	@for lib in $(own_cell_libs_SS) $(LEVEL_LIBS); do [ -f $$lib ] || { echo "eqcheck: $$lib is missing"; echo "eqcheck: FAIL $(EQ_NAME)"; exit 1; }; done
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	@echo "eqcheck: $(EQ_NAME) against its RTL"
	@if [ -n "$(EQ_NETLIST)" ]; then cp $(EQ_NETLIST) $(EQ_DIR)/in/last.v && echo "eqcheck: netlist $(EQ_NETLIST)"; \
	  else DATABASE_COMMAND='$(PNR_COMMAND)' bash scripts/own/last_netlist.sh $(results) $(EQ_DIR)/in/last.v; fi \
	  || { echo "eqcheck: FAIL $(EQ_NAME), no netlist"; exit 1; }
	@python3 scripts/own/drop_ports.py $(EQ_DIR)/in/last.v $(LEVEL_TOP) $(EQ_DIR)/in/net.v scan_out \
	  || { echo "eqcheck: FAIL $(EQ_NAME), netlist unread"; exit 1; }
	@$(SYNTH_EXE) ref --top $(LEVEL_TOP) $(addprefix --lib ,$(eq_libs)) $(addprefix --blackbox ,$(LEVEL_BLACKBOXES)) \
	  --remove-port scan_out --threads $(OWN_THREADS) --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v \
	  $(eq_files) > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; echo "eqcheck: FAIL $(EQ_NAME), no reference"; exit 1; }
	@if [ -d "$(EQ_HINTS)" ]; then cp -r $(EQ_HINTS) $(EQ_DIR)/in/stages; fi
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(LEVEL_TOP)'"; \
	  echo "verilog_design2_top: '$(LEVEL_TOP)'"; \
	  echo "liberty_files: $(call eq_quote,$(eq_libs))"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call eq_quote,$(call own_clocks,$(LEVEL)))"; \
	  $(if $(word 2,$(call own_clocks,$(LEVEL))),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0}"; \
	  if [ -d $(EQ_DIR)/in/stages ]; then echo "hints: ['in/stages']"; fi; \
	  echo "threads: $(OWN_THREADS)"; \
	  echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQ_DIR)/job.yaml
	@cd $$(cd $(EQ_DIR) && pwd -P) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h 'Verdict' run.log | sed 's/^.*\] //'; \
	  if [ $$status -eq 0 ]; then echo "eqcheck: PASS $(EQ_NAME) (exit 0)"; \
	  else tail -5 run.log; echo "eqcheck: FAIL $(EQ_NAME) (exit $$status)"; exit 1; fi

# Show the proof failing on a netlist with one gate changed
eqcheck-bad:
	@mkdir -p $(OWN_BUILD)/bad
	@DATABASE_COMMAND='$(PNR_COMMAND)' bash scripts/own/last_netlist.sh $(results) $(OWN_BUILD)/bad/$(LEVEL)_last.v
	@python3 scripts/own/corrupt_netlist.py gate $(OWN_BUILD)/bad/$(LEVEL)_last.v $(OWN_BUILD)/bad/$(LEVEL)_gate.v
	@$(call own_expect_failure,eqcheck LEVEL=$(LEVEL) EQ_NETLIST=$(OWN_BUILD)/bad/$(LEVEL)_gate.v,NOT-EQUIVALENT,the changed gate)

# Prove a netlist of release 1.1 equal to the patched RTL
DROPS_NETLIST ?= $(BUILD)/eco/drops/results/final.v

.PHONY: drops-equivalence drops-equivalence-bad

drops-equivalence: drops-sources
	@$(MAKE) --no-print-directory eqcheck LEVEL=xbar EQ_NAME=xbar_drops EQ_NETLIST=$(DROPS_NETLIST) EQ_SOURCES=$(DROPS_SRC) \
	  EQ_HINTS=$(DROPS_BUILD)/synth/stages

# Show it failing on the routed netlist of release 1.0, which lacks the counters
DROPS_RELEASED_NETLIST ?= $(BUILD)/xbar/results/final.v

drops-equivalence-bad: drops-sources
	@mkdir -p $(OWN_BUILD)/bad
	@$(call own_expect_failure,drops-equivalence DROPS_NETLIST=$(DROPS_RELEASED_NETLIST),NOT-EQUIVALENT,the netlist of release 1.0)

# Simulation runs of the netlists, in four states from an unknown start
own_simulate = $(POPPY) sim --timescale 1ns/1ps -nospecify --threads $(OWN_THREADS) --build-threads $(OWN_THREADS) \
  --cache $(OWN_BUILD)/simulation_cache

.PHONY: scan-sim scan-sim-bad scan-sim-phase-bad four-state four-state-bad

# Testbench of the shift runs
SCAN_BENCH ?= tb/scan/scan_tb.sv

# Shift, capture and shift again through every chain of each level
scan-sim: $(OWN_CELLS)
	@command -v $(POPPY) > /dev/null || { echo "scan-sim: $(POPPY) not found"; echo "scan-sim: FAIL"; exit 1; }
	@status=0; \
	for level in $(OWN_LEVELS); do \
	  dir=$(OWN_BUILD)/scan/$$level; mkdir -p $$dir; \
	  if [ $$level = xbar ]; then \
	    netlists="$(OWN_TOP_NETLIST) $(OWN_TILE_NETLIST) models/fakeregfile_128x64.sv"; top="--top-chains $(OWN_TOP_CHAINS)"; define=-DSCAN_TOP; \
	  else \
	    netlists="$(OWN_TILE_NETLIST)"; top=; define=; \
	  fi; \
	  echo "scan-sim: $$level on $$netlists"; \
	  for file in $$netlists; do [ -f $$file ] || { echo "scan-sim: $$file is missing"; echo "scan-sim: FAIL $$level"; status=1; continue 2; }; done; \
	  python3 scripts/own/scan_bench.py --level $$level --tile-chains $(OWN_TILE_CHAINS) $$top --output $$dir/scan_chains.svh \
	    || { echo "scan-sim: FAIL $$level, chain lists unread"; status=1; continue; }; \
	  $(own_simulate) --top scan_tb $$define +incdir+$$dir $(OWN_CELLS) $$netlists $(SCAN_BENCH) +seed=$(OWN_SEED) \
	    > $$dir/scan_sim.log 2>&1; code=$$?; \
	  grep '^scan-sim:' $$dir/scan_sim.log; \
	  if [ $$code -eq 0 ] && grep -q '^scan-sim: PASS' $$dir/scan_sim.log; then echo "scan-sim: PASS $$level"; \
	  else grep -m 5 -i -E 'error|fatal' $$dir/scan_sim.log; echo "scan-sim: FAIL $$level (exit $$code)"; status=1; fi; \
	done; \
	exit $$status

# Show the shift failing on a tile chain with a broken link
scan-sim-bad: $(OWN_CELLS)
	@mkdir -p $(OWN_BUILD)/bad
	@python3 scripts/own/corrupt_netlist.py chain $(OWN_TILE_NETLIST) $(OWN_BUILD)/bad/xbar_tile_chain.v $(OWN_TILE_CHAINS)
	@$(call own_expect_failure,scan-sim OWN_LEVELS=xbar_tile OWN_TILE_NETLIST=$(OWN_BUILD)/bad/xbar_tile_chain.v,MISMATCH chain 0 flop,the broken chain)

# Show the shift failing at the top when a tile pair takes every test clock edge
scan-sim-phase-bad: NUM_CORES = $(OWN_THREADS)
scan-sim-phase-bad: $(OWN_CELLS)
	@mkdir -p $(OWN_BUILD)/bad
	@DATABASE_COMMAND='$(PNR_COMMAND)' bash scripts/own/last_netlist.sh $(BUILD)/xbar/results $(OWN_BUILD)/bad/xbar_last.v
	@python3 scripts/own/corrupt_netlist.py phase $(OWN_BUILD)/bad/xbar_last.v $(OWN_BUILD)/bad/xbar_phase.v
	@$(call own_expect_failure,scan-sim OWN_LEVELS=xbar OWN_TOP_NETLIST=$(OWN_BUILD)/bad/xbar_phase.v,edges in the first shift,the ungated phase)

# Run each design from an unknown state through its resets and look for unknown control outputs
four_state_rtl = $(OWN_CELLS) models/fakeregfile_128x64.sv rtl/xbar_pkg.sv rtl/xbar_clock_gate.sv rtl/xbar_clock_mux.sv \
  rtl/xbar_sync.sv rtl/xbar_sram_128x64.sv $(sort $(wildcard rtl/tile/*.sv)) $(sort $(wildcard rtl/top/*.sv))
FOUR_STATE_RUNS ?= rtl tile-netlist top-netlist

four-state: $(OWN_CELLS)
	@command -v $(POPPY) > /dev/null || { echo "four-state: $(POPPY) not found"; echo "four-state: FAIL"; exit 1; }
	@mkdir -p $(OWN_BUILD)/four_state
	@status=0; \
	for run in $(FOUR_STATE_RUNS); do \
	  case $$run in \
	    rtl) files="$(four_state_rtl)"; define= ;; \
	    tile-netlist) files="$(OWN_CELLS) $(OWN_TILE_NETLIST)"; define=-DRESET_TILE ;; \
	    top-netlist) files="$(OWN_CELLS) models/fakeregfile_128x64.sv $(OWN_TILE_NETLIST) $(OWN_TOP_NETLIST)"; define= ;; \
	    *) echo "four-state: no run $$run"; status=1; continue ;; \
	  esac; \
	  echo "four-state: $$run"; \
	  for file in $$files; do [ -f $$file ] || { echo "four-state: $$file is missing"; echo "four-state: FAIL $$run"; status=1; continue 2; }; done; \
	  log=$(OWN_BUILD)/four_state/$$run.log; \
	  $(own_simulate) --top reset_x_tb $$define $$files tb/scan/reset_x_tb.sv > $$log 2>&1; code=$$?; \
	  grep '^four-state:' $$log; \
	  if [ $$code -eq 0 ] && grep -q '^four-state: PASS' $$log; then echo "four-state: PASS $$run"; \
	  else grep -m 5 -i 'error' $$log; echo "four-state: FAIL $$run (exit $$code)"; status=1; fi; \
	done; \
	exit $$status

# Show the run failing on a tile whose reset never acts
four-state-bad: $(OWN_CELLS)
	@mkdir -p $(OWN_BUILD)/bad
	@python3 scripts/own/corrupt_netlist.py reset $(OWN_TILE_NETLIST) $(OWN_BUILD)/bad/xbar_tile_reset.v
	@$(call own_expect_failure,four-state FOUR_STATE_RUNS=tile-netlist OWN_TILE_NETLIST=$(OWN_BUILD)/bad/xbar_tile_reset.v,found an unknown control output,the tile without reset)

# Switching activity of a window of shifts from a random start state, for the shift-mode drop
SHIFT_POWER_SHIFTS ?= 24

.PHONY: shift-activity

shift-activity: $(OWN_CELLS)
	@command -v $(POPPY) > /dev/null || { echo "shift-activity: $(POPPY) not found"; exit 1; }
	@status=0; \
	for level in $(OWN_LEVELS); do \
	  dir=$(OWN_BUILD)/ir/$$level; mkdir -p $$dir; \
	  if [ $$level = xbar ]; then \
	    netlists="$(OWN_TOP_NETLIST) $(OWN_TILE_NETLIST) models/fakeregfile_128x64.sv"; top="--top-chains $(OWN_TOP_CHAINS)"; define=-DSCAN_TOP; \
	  else \
	    netlists="$(OWN_TILE_NETLIST)"; top=; define=; \
	  fi; \
	  python3 scripts/own/scan_bench.py --level $$level --tile-chains $(OWN_TILE_CHAINS) $$top --output $$dir/scan_chains.svh \
	    || { status=1; continue; }; \
	  $(own_simulate) --top scan_tb $$define --two-state=random:$(OWN_SEED) --two-state-module $$level -vcd $$dir/shift.vcd \
	    +incdir+$$dir $(OWN_CELLS) $$netlists $(SCAN_BENCH) +power_shifts=$(SHIFT_POWER_SHIFTS) > $$dir/activity.log 2>&1 \
	    || { grep -m 5 -i -E 'error|fatal' $$dir/activity.log; echo "shift-activity: $$level not simulated"; status=1; continue; }; \
	  grep '^scan-sim: power window' $$dir/activity.log | sed 's/^scan-sim: power window \([0-9]*\) ps to \([0-9]*\) ps.*/\1 \2/' > $$dir/window.txt; \
	  [ -s $$dir/window.txt ] || { echo "shift-activity: $$level gave no window"; status=1; continue; }; \
	  echo "shift-activity: $$level window $$(cat $$dir/window.txt) ps in $$dir/shift.vcd"; \
	done; \
	exit $$status
