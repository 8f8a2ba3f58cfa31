# Checks beyond sign-off

OWN_BUILD := $(BUILD)/checks
OWN_THREADS ?= 4
OWN_LEVELS ?= xbar_tile xbar
OWN_SEED ?= 1

# Inputs of the checks: the final layouts of both levels
OWN_TILE_NETLIST ?= $(BUILD)/xbar_tile/results/final.v
OWN_TOP_NETLIST ?= $(BUILD)/xbar/results/final.v
OWN_TILE_CHAINS ?= $(BUILD)/xbar_tile/results/scan_chains.tsv
OWN_TOP_CHAINS ?= $(BUILD)/xbar/results/scan_chains.tsv
OWN_TILE_DEF ?= $(BUILD)/xbar_tile/results/final.def
OWN_TOP_DEF ?= $(BUILD)/xbar/results/final.def

# Views of every threshold flavour, so that a netlist with any of them can be read
own_cell_lefs := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
own_design_json = $(if $(filter xbar,$(1)),design.json,designs/$(1).json)
own_clocks = $(shell python3 -c "import json; print(' '.join(c['port'] for c in json.load(open('$(call own_design_json,$(1))'))['clocks']))")

# Kit cell models, with copies under the LVT and SLVT names
OWN_CELLS := $(OWN_BUILD)/cells/asap7_cells.v
own_cell_sources := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
  OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v)

$(OWN_CELLS): scripts/own/cell_models.py
	@mkdir -p $(dir $@)
	python3 scripts/own/cell_models.py $@ $(own_cell_sources)

# Run a check on a faulty input, which must make it fail for the reason given
# Arguments: the make arguments, a text that the failure prints, and the input in words.
own_expect_failure = log=$(OWN_BUILD)/bad/$@.log; \
  if $(MAKE) --no-print-directory $(1) > $$log 2>&1; then cat $$log; echo "$@: FAIL, $(3) passed"; exit 1; fi; \
  grep -v '^make' $$log; \
  if grep -q '$(2)' $$log; then echo "$@: PASS, $(3) failed, as it must"; \
  else echo "$@: FAIL, $(3) failed for another reason"; exit 1; fi

.PHONY: own-checks own-checks-bad chains chains-bad slvt-share slvt-share-bad hold-buffers hold-buffers-bad

# Run the layout commands of these checks on their own threads
own-checks own-checks-bad equivalence equivalence-bad flat-timing clock-figures shift-ir: NUM_CORES = $(OWN_THREADS)

# Run every check, and go on past a failure
own_check_targets := equivalence scan-sim four-state flat-timing slvt-share hold-buffers chains clock-figures shift-ir

own-checks:
	@failed=; \
	for check in $(own_check_targets); do \
	  if [ $$check = equivalence ]; then \
	    for level in $(OWN_LEVELS); do $(MAKE) --no-print-directory equivalence LEVEL=$$level || failed="$$failed equivalence-$$level"; done; \
	  else \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

# Show every check failing on its bad input
own-checks-bad:
	@failed=; \
	for check in $(addsuffix -bad,$(own_check_targets)); do \
	  $(MAKE) --no-print-directory $$check LEVEL=xbar_tile || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks-bad: FAIL, not shown failing on their bad input:$$failed"; exit 1; fi; \
	echo "own-checks-bad: every check failed on its bad input"

# Trace every chain through the final netlists
own_chain_args = --tile-netlist $(OWN_TILE_NETLIST) --tile-chains $(OWN_TILE_CHAINS) --tile-def $(OWN_TILE_DEF) \
  --top-netlist $(OWN_TOP_NETLIST) --top-chains $(OWN_TOP_CHAINS) --top-def $(OWN_TOP_DEF)

chains:
	@status=0; \
	for level in $(OWN_LEVELS); do \
	  python3 scripts/own/chains.py --level $$level $(own_chain_args); code=$$?; \
	  if [ $$code -gt 1 ]; then echo "chains: FAIL $$level, input not read"; fi; \
	  [ $$code -eq 0 ] || status=1; \
	done; \
	exit $$status

chains-bad:
	@mkdir -p $(OWN_BUILD)/bad
	@python3 scripts/own/corrupt_netlist.py chain $(OWN_TILE_NETLIST) $(OWN_BUILD)/bad/xbar_tile_chain.v $(OWN_TILE_CHAINS)
	@$(call own_expect_failure,chains OWN_LEVELS=xbar_tile OWN_TILE_NETLIST=$(OWN_BUILD)/bad/xbar_tile_chain.v,FAIL  tile chain 0 runs,the broken chain)

# Count SLVT cells and hold-buffer area per level
slvt-share hold-buffers:
	@status=0; \
	for level in $(OWN_LEVELS); do \
	  python3 scripts/own/cell_share.py $(if $(filter slvt-share,$@),slvt,hold) --top $$level \
	    --netlist $$(if [ $$level = xbar ]; then echo $(OWN_TOP_NETLIST); else echo $(OWN_TILE_NETLIST); fi) \
	    --lef $(own_cell_lefs); code=$$?; \
	  if [ $$code -gt 1 ]; then echo "$@: FAIL $$level, input not read"; fi; \
	  [ $$code -eq 0 ] || status=1; \
	done; \
	exit $$status

slvt-share-bad hold-buffers-bad:
	@mkdir -p $(OWN_BUILD)/bad
	@python3 scripts/own/corrupt_netlist.py $(if $(filter slvt%,$@),slvt,hold) $(OWN_TILE_NETLIST) $(OWN_BUILD)/bad/xbar_tile_$@.v
	@$(call own_expect_failure,$(@:-bad=) OWN_LEVELS=xbar_tile OWN_TILE_NETLIST=$(OWN_BUILD)/bad/xbar_tile_$@.v,$(@:-bad=): FAIL xbar_tile,the faulty netlist)

# Flat timing of the top with every tile copy's netlist and parasitics
OWN_TOP_SPEF ?= $(BUILD)/xbar/results/final.spef
OWN_TILE_SPEF ?= $(BUILD)/xbar_tile/results/final.spef
FLAT_COMMAND ?= $(PNR_COMMAND)
own_cell_libs_SS := $(foreach vt,RVT LVT SLVT,$(call slow_libs,$(vt)))
own_libs_SS := $(own_cell_libs_SS) $(PLATFORM_LIB_DIR)/fakeregfile_128x64.lib
own_libs_FF := $(subst _SS_,_FF_,$(own_libs_SS))
own_lefs := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(own_cell_lefs) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

.PHONY: flat-timing flat-timing-bad

flat-timing:
	@mkdir -p $(OWN_BUILD)/flat
	@status=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    log=$(OWN_BUILD)/flat/$$mode.$$corner.log; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP=xbar FLAT_BLOCKS='$(foreach tile,0 1 2 3 4 5 6 7,u_tile$(tile))' \
	    FLAT_LIBS="$$(if [ $$corner = SS ]; then echo '$(own_libs_SS)'; else echo '$(own_libs_FF)'; fi)" \
	    FLAT_LEFS='$(own_lefs)' FLAT_NETLISTS='$(OWN_TILE_NETLIST) $(OWN_TOP_NETLIST)' \
	    FLAT_SPEF=$(OWN_TOP_SPEF) FLAT_BLOCK_SPEF=$(OWN_TILE_SPEF) FLAT_SDC=$(CONSTRAINTS)/xbar.$$mode.sdc \
	    FLAT_REPORT=$(OWN_BUILD)/flat/$$mode.$$corner \
	    $(FLAT_COMMAND) scripts/own/flat_timing.tcl > $$log 2>&1; code=$$?; \
	    grep '^flat:' $$log; \
	    if ! grep -q "^flat: $$mode" $$log; then grep -v "^flat:" $$log | tail -5; echo "flat-timing: $$mode $$corner not timed (exit $$code)"; status=1; \
	    elif [ $$code -ne 0 ]; then status=1; fi; \
	  done; \
	done; \
	if [ $$status -eq 0 ]; then echo "flat-timing: PASS, no negative slack in func and shift at SS and FF"; \
	else echo "flat-timing: FAIL"; fi; \
	exit $$status

# Show flat hold failing on tiles whose hold buffers are bypassed
flat-timing-bad:
	@mkdir -p $(OWN_BUILD)/bad
	@python3 scripts/own/corrupt_netlist.py unhold $(OWN_TILE_NETLIST) $(OWN_BUILD)/bad/xbar_tile_unhold.v
	@$(call own_expect_failure,flat-timing OWN_TILE_NETLIST=$(OWN_BUILD)/bad/xbar_tile_unhold.v,hold WNS *-,the tiles without hold buffers)

# Utilization, and clock arrivals per level, clock and corner, with the tiles' registers timed inside the top
OWN_TILE_VIEWS ?= $(BUILD)/xbar_tile/views
CLOCK_BLOCKS := $(foreach tile,0 1 2 3 4 5 6 7,u_tile$(tile))

# Measure the top's clocks on the core registers and on the AHB side apart
# The timer lists the AHB side's registers under clk as well, through the multiplexer whose select the case analysis
# holds, so the side is found by following its tree.
CLOCK_AHB_ROOT := u_test_clocks.u_ahb_mux.u_mux/Y
CLOCK_TOP_FUNC := clk/core hclk/ahb
CLOCK_TOP_SHIFT := shift_clk0/core shift_clk0/ahb shift_clk1 shift_clk2 shift_clk3

# Limits of the clock distribution (ps)
# The ports count their budgets from the mean arrival, so a later mean asks for more hold at FF on the ingress and
# reset ports, and 380 ps at SS leaves about 100 ps at SS for their hold cells.
CLOCK_TOP_MEAN_LIMIT := 380
# The row buses and the egress links run between the top's registers and the tiles' in one cycle, so an offset
# between the two is taken from setup at one end and from hold at the other.
CLOCK_TILE_BALANCE_LIMIT := 10
# A port register away from the mean arrival loses that much of its port budget.
CLOCK_TOP_PORT_LIMIT := 10
# The tile's ungated port registers sit above the tree levels below its clock gates (Design review, R8).
CLOCK_TILE_PORT_LIMIT := 30
# The derates act on the whole latency, so the ports' hold at FF in shift grows with the shift latency beyond the
# functional one that their paths are sized for.
CLOCK_SHIFT_LATENCY_LIMIT := 40

.PHONY: clock-figures clock-figures-bad

clock-figures:
	@mkdir -p $(OWN_BUILD)/clock
	@rm -f $(OWN_BUILD)/clock/*.log
	@status=0; \
	for level in $(OWN_LEVELS); do \
	  if [ $$level = xbar ]; then \
	    netlist=$(OWN_TOP_NETLIST); spef=$(OWN_TOP_SPEF); def=$(OWN_TOP_DEF); lefs="$(own_lefs) $(OWN_TILE_VIEWS)/xbar_tile.lef"; \
	    ahb_root=$(CLOCK_AHB_ROOT); \
	  else \
	    netlist=$(OWN_TILE_NETLIST); spef=$(OWN_TILE_SPEF); def=$(OWN_TILE_DEF); lefs="$(own_lefs)"; \
	    ahb_root=; \
	  fi; \
	  echo "clock-figures: $$level from $$netlist"; \
	  python3 scripts/own/utilization.py --def $$def --lef $$lefs || status=1; \
	  for corner in SS FF; do \
	    libs="$$(if [ $$corner = SS ]; then echo '$(own_libs_SS)'; else echo '$(own_libs_FF)'; fi)"; \
	    if [ $$level = xbar ]; then libs="$$libs $(OWN_TILE_VIEWS)/xbar_tile_$$corner.lib"; fi; \
	    for mode in func shift; do \
	      log=$(OWN_BUILD)/clock/$$level.$$mode.$$corner.log; \
	      CLOCK_NAMES="$$(case $$level.$$mode in xbar.func) echo $(CLOCK_TOP_FUNC);; xbar.shift) echo $(CLOCK_TOP_SHIFT);; *) echo clk;; esac)" \
	      CLOCK_LEVEL=$$level CLOCK_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_AHB_ROOT=$$ahb_root \
	      CLOCK_LIBS="$$libs" CLOCK_NETLIST=$$netlist CLOCK_SPEF=$$spef CLOCK_SDC=$(CONSTRAINTS)/$$level.$$mode.sdc \
	      $(FLAT_COMMAND) scripts/own/clock_figures.tcl > $$log 2>&1; code=$$?; \
	      grep '^clock:' $$log; \
	      if [ $$code -ne 0 ]; then grep -v '^clock:' $$log | tail -5; echo "clock-figures: $$level $$mode $$corner not measured (exit $$code)"; status=1; fi; \
	    done; \
	  done; \
	done; \
	if echo " $(OWN_LEVELS) " | grep -q ' xbar '; then \
	  for corner in SS FF; do \
	    echo "clock-figures: xbar at $$corner with the tile netlist $(OWN_TILE_NETLIST) in every copy"; \
	    log=$(OWN_BUILD)/clock/flat.func.$$corner.log; \
	    CLOCK_LEVEL=xbar CLOCK_CORNER=$$corner CLOCK_MODE=func CLOCK_BLOCKS='$(CLOCK_BLOCKS)' CLOCK_AHB_ROOT=$(CLOCK_AHB_ROOT) \
	    CLOCK_LIBS="$$(if [ $$corner = SS ]; then echo '$(own_libs_SS)'; else echo '$(own_libs_FF)'; fi)" \
	    CLOCK_LEFS='$(own_lefs)' CLOCK_NETLIST=$(OWN_TOP_NETLIST) CLOCK_SPEF=$(OWN_TOP_SPEF) \
	    CLOCK_BLOCK_NETLIST=$(OWN_TILE_NETLIST) CLOCK_BLOCK_SPEF=$(OWN_TILE_SPEF) CLOCK_SDC=$(CONSTRAINTS)/xbar.func.sdc \
	    $(FLAT_COMMAND) scripts/own/clock_figures.tcl > $$log 2>&1; code=$$?; \
	    grep '^clock:' $$log; \
	    if [ $$code -ne 0 ]; then grep -v '^clock:' $$log | tail -5; echo "clock-figures: xbar with tile netlists at $$corner not measured (exit $$code)"; status=1; fi; \
	  done; \
	fi; \
	python3 scripts/own/clock_verdict.py --folder $(OWN_BUILD)/clock --levels $(OWN_LEVELS) --blocks $(CLOCK_BLOCKS) \
	  --top-mean $(CLOCK_TOP_MEAN_LIMIT) --tile-balance $(CLOCK_TILE_BALANCE_LIMIT) --top-ports $(CLOCK_TOP_PORT_LIMIT) \
	  --tile-ports $(CLOCK_TILE_PORT_LIMIT) --shift-latency $(CLOCK_SHIFT_LATENCY_LIMIT); verdict=$$?; \
	if [ $$verdict -eq 0 ] && [ $$status -ne 0 ]; then echo "clock-figures: FAIL, an input above was not read"; fi; \
	[ $$verdict -eq 0 ] && [ $$status -eq 0 ]

# Show the tile's port registers failing on a tile netlist with a hold buffer on the egress valid register's leaf, and
# the tiles' registers failing inside the top on one with a hold buffer at its clock root
# The tile's timing view is left as it was, so only the registers timed through the tile netlist show the late root.
clock-figures-bad:
	@mkdir -p $(OWN_BUILD)/bad
	@python3 scripts/own/corrupt_netlist.py clock $(OWN_TILE_NETLIST) $(OWN_BUILD)/bad/xbar_tile_clock.v
	@$(call own_expect_failure,clock-figures OWN_LEVELS=xbar_tile OWN_TILE_NETLIST=$(OWN_BUILD)/bad/xbar_tile_clock.v,tile port registers.* ps from .*FAIL,the late egress leaf)
	@python3 scripts/own/corrupt_netlist.py root $(OWN_TILE_NETLIST) $(OWN_BUILD)/bad/xbar_tile_root.v
	@$(call own_expect_failure,clock-figures OWN_LEVELS=xbar OWN_TILE_NETLIST=$(OWN_BUILD)/bad/xbar_tile_root.v,tile u_tile[0-7] registers.* ps from .*FAIL,the tiles with a hold buffer at the clock root)

# Static drop in shift at each level, from the activity of a window of shifts
own_libs_TT := $(subst _SS_,_TT_,$(own_libs_SS))
SHIFT_IR_LIMIT_xbar_tile ?= 0.5
SHIFT_IR_LIMIT_xbar ?= 1.9
SHIFT_IR_VOLTS ?= 0.7
SHIFT_IR_TILE_SOURCES ?=

.PHONY: shift-ir shift-ir-bad

# The top is fed at the bump squares that the early drop analysis of its floorplan writes.
shift-ir:
	@$(MAKE) --no-print-directory shift-activity
	@if echo " $(OWN_LEVELS) " | grep -q ' xbar '; then $(MAKE) --no-print-directory LEVEL=xbar early-ir; fi
	@status=0; \
	for level in $(OWN_LEVELS); do \
	  dir=$(OWN_BUILD)/ir/$$level; \
	  if [ $$level = xbar ]; then \
	    def=$(OWN_TOP_DEF); spef=$(OWN_TOP_SPEF); lefs="$(own_lefs) $(OWN_TILE_VIEWS)/xbar_tile.lef"; \
	    libs="$(own_libs_TT) $(OWN_TILE_VIEWS)/xbar_tile_TT.lib"; sources="$(BUILD)/xbar/bumps/VDD.vsrc $(BUILD)/xbar/bumps/VSS.vsrc"; \
	    tile_mw=$$(sed -n 's/^shift_ir: xbar_tile shift power \([0-9.]*\) mW.*/\1/p' $(OWN_BUILD)/ir/xbar_tile/ir.log 2> /dev/null); \
	    [ -n "$$tile_mw" ] || { echo "shift-ir: the top needs the tile's shift power first"; status=1; continue; }; \
	    blocks="xbar_tile $$tile_mw"; \
	  else \
	    def=$(OWN_TILE_DEF); spef=$(OWN_TILE_SPEF); lefs="$(own_lefs)"; libs="$(own_libs_TT)"; sources="$(SHIFT_IR_TILE_SOURCES)"; blocks=; \
	  fi; \
	  IR_LEVEL=$$level IR_VOLTS=$(SHIFT_IR_VOLTS) IR_LIMIT_PCT=$$(if [ $$level = xbar ]; then echo $(SHIFT_IR_LIMIT_xbar); else echo $(SHIFT_IR_LIMIT_xbar_tile); fi) \
	  IR_DIR=$$dir IR_LEFS="$$lefs" IR_LIBS="$$libs" IR_DEF=$$def IR_SPEF=$$spef IR_SDC=$(CONSTRAINTS)/$$level.shift.sdc \
	  IR_VCD=$$dir/shift.vcd IR_WINDOW="$$(cat $$dir/window.txt)" IR_SCOPE=scan_tb/dut IR_SOURCES="$$sources" IR_BLOCK_MW="$$blocks" \
	  $(FLAT_COMMAND) scripts/own/shift_ir.tcl > $$dir/ir.log 2>&1; code=$$?; \
	  grep '^shift_ir:' $$dir/ir.log; \
	  if ! grep -q '^shift_ir: \(PASS\|FAIL\)' $$dir/ir.log; then tail -5 $$dir/ir.log; echo "shift-ir: $$level not judged (exit $$code)"; status=1; \
	  elif [ $$code -ne 0 ]; then status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "shift-ir: PASS"; else echo "shift-ir: FAIL"; fi; \
	exit $$status

# Show the limit failing on a tile fed at one corner of its top strap alone
own_corner_feed := tests/cases/tile_corner_feed/VDD.vsrc tests/cases/tile_corner_feed/VSS.vsrc

shift-ir-bad:
	@mkdir -p $(OWN_BUILD)/bad
	@$(call own_expect_failure,shift-ir OWN_LEVELS=xbar_tile SHIFT_IR_TILE_SOURCES="$(own_corner_feed)",shift_ir: FAIL xbar_tile,the corner feed)
