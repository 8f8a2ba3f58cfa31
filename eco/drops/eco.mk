# Release 1.1: drop counters, as a functional ECO on the released top

DROPS_BUILD := $(BUILD)/eco/drops
DROPS_SRC := $(DROPS_BUILD)/src
drops_stamps := $(DROPS_BUILD)/stamps
drops_patches := eco/drops/rtl.patch $(wildcard eco/drops/tb.patch)
drops_released := $(sort $(shell git ls-files rtl tb models 2>/dev/null)) design.json

.PHONY: drops-sources drops-synth

# Copy the released sources and apply the patches
drops-sources: $(DROPS_SRC)/design.json

$(drops_stamps)/sources.sha: FORCE
	@flow/common/stamp.sh $@ $(drops_released) $(drops_patches) eco/drops/design_file.py

$(DROPS_SRC)/design.json: $(drops_stamps)/sources.sha
	@echo "drops: sources of release 1.1 under $(DROPS_SRC)"
	@rm -rf $(DROPS_SRC) && mkdir -p $(DROPS_SRC)
	@cp -r rtl tb models $(DROPS_SRC)/
	@for patch in $(drops_patches); do \
	  patch -p1 -s -d $(DROPS_SRC) < $$patch || { echo "drops: $$patch does not apply"; exit 1; }; \
	done
	python3 eco/drops/design_file.py design.json $(DROPS_SRC) $@

# Synthesize the patched top as the top's synthesis does
drops-synth: $(DROPS_BUILD)/synth/xbar.v

$(DROPS_BUILD)/synth/xbar.v: $(DROPS_SRC)/design.json tools/synth.tcl tools/tools.mk eco/drops/synth_extra.sdc
	@$(MAKE) --no-print-directory LEVEL=xbar tile-views
	@echo "drops: synthesis of the patched top"
	@mkdir -p $(DROPS_BUILD)/synth
	$(MAKE) --no-print-directory LEVEL=xbar drops-synth-level

.PHONY: drops-synth-level
drops-synth-level:
	@cat $(LEVEL_SDC) eco/drops/synth_extra.sdc > $(DROPS_BUILD)/synth/synth.sdc
	SYNTH_TOP=xbar SYNTH_FILES='$(patsubst rtl/%,$(DROPS_SRC)/rtl/%,$(LEVEL_FILES))' SYNTH_SDC='$(DROPS_BUILD)/synth/synth.sdc' \
	SYNTH_BLACKBOXES='$(LEVEL_BLACKBOXES)' SYNTH_LIBS='$(PLATFORM_SLOW_LIBS) $(LEVEL_LIBS)' \
	SYNTH_LEFS='$(PLATFORM_LEFS) $(LEVEL_LEFS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_EFFORT='$(or $(LEVEL_SYNTH_EFFORT),medium)' SYNTH_THREADS='$(NUM_CORES)' SYNTH_OUT='$(DROPS_BUILD)/synth' \
	$(SYNTH_COMMAND) > $(DROPS_BUILD)/synth/synth.log 2>&1 || { tail -30 $(DROPS_BUILD)/synth/synth.log; exit 1; }
	@grep -h -E '^(cells|registers|area|worst slack)' $(DROPS_BUILD)/synth/results.txt

-include eco/drops/bench.mk

# Registers of release 1.0 whose next state the change alters: the read value of IN_DROPS, and the AHB state bit
# that tells a mapped address from an unmapped one
DROPS_CHANGED := u_regs\.state\[1\] u_regs\.serve_data\[([0-9]|1[0-5])\]

# Find what the change adds to the released top, and write it as a patch of its routed database
.PHONY: drops-patch
drops-patch: $(DROPS_BUILD)/patch/patch.tcl

$(DROPS_BUILD)/patch/patch.tcl: $(DROPS_BUILD)/synth/xbar.v flow/common/functional_patch.py scripts/own/netlist.py
	@$(MAKE) --no-print-directory LEVEL=xbar final
	@mkdir -p $(dir $@)
	$(MAKE) --no-print-directory LEVEL=xbar drops-patch-level

.PHONY: drops-patch-level
drops-patch-level:
	python3 flow/common/functional_patch.py --new $(DROPS_BUILD)/synth/xbar.v --placed $(results)/final.v --top xbar \
	  $(addprefix --lib ,$(PLATFORM_ECO_SLOW_LIBS) $(LEVEL_LIBS)) --constant scan_en=0 --constant test_mode=0 \
	  --clock clk --clock hclk --clock test_clk $(foreach pattern,$(DROPS_CHANGED),--changed '$(pattern)') --released-next 'u_regs\.serve_next\[[0-9]+\]' --ignore-port scan_out \
	  --prefix eco_drops_ --out $(DROPS_BUILD)/patch/patch.tcl --report $(DROPS_BUILD)/patch/report.tsv

# Apply the patch to the released top's final database, and route the changed nets
DROPS_CLOCK_CLUSTER ?= 20
DROPS_CLOCK_DIRECT ?= 8
DROPS_CHAIN_SLACK ?= 4
DROPS_MAX_DISPLACEMENT ?= 80
DROPS_PADDING ?= 2
DROPS_GATHER ?= 190 112 290 170 195 88 265 112
DROPS_REPAIR ?= 1
DROPS_SETUP_MARGIN ?= 20
DROPS_SCAN_DELAY ?= BUFx2_ASAP7_75t_R
DROPS_ISOLATION_CELL ?= BUFx4f_ASAP7_75t_R
DROPS_ISOLATION_LOADS ?= 2
# Registers placed in the unit that feeds them, off: with the drop counts' ingress stage (u_ingress.drop_count) in
# the ingress the layout signs off, but the top's clock comes 7 ps later and the tiles 13.5 ps from its mean
DROPS_INPUT_SIDE ?=
DROPS_INPUT_SIDE_LEAF ?= BUFx4f_ASAP7_75t_L
# Box around the clock root that new cells and copied leaves keep out of, in microns, off: with 176 120 200 140 tile 3
# came 8.2 ps from the top's mean instead of 9.8, but that layout is not signed off
DROPS_KEEPOUT ?=
DROPS_ROUTE_CALLS ?= 2
DROPS_ROUTE_ALL ?= 0

.PHONY: drops-place drops-route drops-place-level drops-route-level
drops-place: $(DROPS_BUILD)/patch/patch.tcl
	$(MAKE) --no-print-directory LEVEL=xbar drops-place-level

drops-place-level:
	@mkdir -p $(DROPS_BUILD)/apply
	ECO_DATABASE=$(results)/final.odb ECO_LEFS='$(PLATFORM_ECO_LEFS)' ECO_PREFIX=eco_drops_ ECO_OUT=$(DROPS_BUILD)/apply \
	ECO_PATCH=$(DROPS_BUILD)/patch/patch.tcl ECO_CLOCK_CLUSTER=$(DROPS_CLOCK_CLUSTER) ECO_CLOCK_DIRECT=$(DROPS_CLOCK_DIRECT) ECO_CHAINS=$(results)/scan_chains.tsv \
	ECO_CHAIN_SLACK=$(DROPS_CHAIN_SLACK) ECO_MAX_DISPLACEMENT=$(DROPS_MAX_DISPLACEMENT) ECO_PADDING=$(DROPS_PADDING) \
	ECO_GATHER='$(DROPS_GATHER)' ECO_REPAIR=$(DROPS_REPAIR) ECO_LIBS='$(check_libs_SS)' ECO_SDC=$(results)/6_final.sdc \
	ECO_SETUP_MARGIN=$(DROPS_SETUP_MARGIN) PLATFORM_DIR=$(PLATFORM_DIR) ECO_ROUTING_LAYERS=M2-M7 \
	ECO_REPAIR_SCRIPT=tools/functional_repair.tcl ECO_SCAN_DELAY=$(DROPS_SCAN_DELAY) ECO_DONT_USE='$(FLOW_DONT_USE)' \
	ECO_ISOLATION_CELL=$(DROPS_ISOLATION_CELL) ECO_ISOLATION_LOADS=$(DROPS_ISOLATION_LOADS) \
	ECO_INPUT_SIDE='$(DROPS_INPUT_SIDE)' ECO_INPUT_SIDE_LEAF=$(DROPS_INPUT_SIDE_LEAF) ECO_KEEPOUT='$(DROPS_KEEPOUT)' \
	$(PNR_COMMAND) flow/common/functional_eco.tcl > $(DROPS_BUILD)/apply/apply.log 2>&1 || { tail -20 $(DROPS_BUILD)/apply/apply.log; exit 1; }
	@grep '^functional eco:' $(DROPS_BUILD)/apply/apply.log

drops-route: drops-place
	$(MAKE) --no-print-directory LEVEL=xbar drops-route-level

drops-route-level:
	ECO_OUT=$(DROPS_BUILD)/apply PLATFORM_DIR=$(PLATFORM_DIR) ECO_ROUTING_LAYERS=M2-M7 ECO_ROUTING_ADJUSTMENT=flow/xbar/global_route.tcl \
	ECO_LIBS='$(check_libs_SS)' ECO_LEFS='$(PLATFORM_ECO_LEFS)' ECO_SDC=$(results)/6_final.sdc \
	ECO_ROUTED_REPAIR=tools/functional_routed_repair.tcl ECO_SETUP_MARGIN=$(DROPS_SETUP_MARGIN) ECO_DONT_USE='$(FLOW_DONT_USE)' \
	ECO_ROUTE_ARGS='-droute_end_iter 64' ECO_ROUTE_CALLS=$(DROPS_ROUTE_CALLS) ECO_ROUTE_ALL=$(DROPS_ROUTE_ALL) \
	$(PNR_COMMAND) flow/common/functional_route.tcl > $(DROPS_BUILD)/apply/route.log 2>&1 || { tail -20 $(DROPS_BUILD)/apply/route.log; exit 1; }
	@grep '^functional route:' $(DROPS_BUILD)/apply/route.log

# Check the patched netlist against the new one by the same simulation, and show the check failing on the released one
.PHONY: drops-place-check drops-place-check-bad
drops_check = python3 flow/common/functional_patch.py --check --new $(DROPS_BUILD)/synth/xbar.v --top xbar \
  $(addprefix --lib ,$(PLATFORM_ECO_SLOW_LIBS) $(LEVEL_LIBS)) --constant scan_en=0 --constant test_mode=0 \
  --clock clk --clock hclk --clock test_clk --ignore-port scan_out

drops-place-check: drops-place
	$(MAKE) --no-print-directory LEVEL=xbar drops-place-check-level

.PHONY: drops-place-check-level
drops-place-check-level:
	$(drops_check) --placed $(DROPS_BUILD)/apply/patched.v
	@if $(drops_check) --placed $(results)/final.v > $(DROPS_BUILD)/apply/check_bad.log 2>&1; then \
	  echo "drops-place-check: the check passed the released netlist, which lacks the counters"; exit 1; fi
	@grep 'FAIL' $(DROPS_BUILD)/apply/check_bad.log | cut -c1-160
	@echo "drops-place-check: the check failed on the released netlist, as it must"

# Extract the routed ECO as sign-off extracts it, run the release's threshold-swap passes (clock balance, shift
# latency, hold, setup) on that extraction, write the layout, and extract it once more
DROPS_ECO := $(DROPS_BUILD)/eco
DROPS_RESULTS := $(DROPS_BUILD)/results

.PHONY: drops-final drops-final-level
drops-final: drops-route
	$(MAKE) --no-print-directory LEVEL=xbar drops-final-level

drops-final-level:
	@rm -rf $(DROPS_ECO) $(DROPS_RESULTS)
	@mkdir -p $(DROPS_ECO)/logs $(DROPS_ECO)/objects $(DROPS_RESULTS)
	$(call extract,$(DROPS_BUILD)/apply/routed.def,$(DROPS_ECO)/routed.spef)
	ECO_DIR=$(DROPS_ECO) ECO_LEVEL=xbar ECO_CONSTRAINTS=$(CONSTRAINTS) ECO_MODES='$(LEVEL_MODES)' ECO_COMMAND='$(PNR_COMMAND)' ECO_SPENT_GROUPS=end \
	ECO_DATABASE=$(DROPS_BUILD)/apply/routed.odb ECO_SPEF=$(DROPS_ECO)/routed.spef ECO_LEFS='$(PLATFORM_ECO_LEFS)' \
	ECO_LIBS_SS='$(check_libs_SS)' ECO_LIBS_FF='$(check_libs_FF)' \
	ECO_HOLD_TARGET=$(LEVEL_ECO_HOLD_TARGET) ECO_HOLD_FLOOR=$(LEVEL_ECO_SETUP_FLOOR) ECO_HOLD_COST_RATIO=$(LEVEL_ECO_SS_PER_FF) \
	ECO_SETUP_TARGET=$(LEVEL_ECO_SETUP_TARGET) ECO_SETUP_FLOOR=$(LEVEL_ECO_HOLD_TARGET) ECO_SETUP_COST_RATIO=$(LEVEL_ECO_FF_PER_SS) \
	ECO_BALANCE_GROUPS='$(LEVEL_ECO_BALANCE_GROUPS)' ECO_SHIFT_GROUPS='$(LEVEL_ECO_SHIFT_GROUPS)' \
	ECO_FUNCTION_GROUPS='$(LEVEL_ECO_FUNCTION_GROUPS)' ECO_SHIFT_LATENCY_TARGET=$(LEVEL_ECO_SHIFT_LATENCY_TARGET) \
	flow/common/eco_swap.sh
	ECO_DIR=$(DROPS_ECO) ECO_DATABASE=$(DROPS_BUILD)/apply/routed.odb ECO_SWAPS=$(DROPS_ECO)/swaps.tsv ECO_LEFS='$(PLATFORM_ECO_LEFS)' \
	  $(PNR_COMMAND) flow/common/eco_apply.tcl > $(DROPS_ECO)/apply.log 2>&1 || { tail -20 $(DROPS_ECO)/apply.log; exit 1; }
	@grep '^eco apply:' $(DROPS_ECO)/apply.log
	$(orfs) RESULTS_DIR=$(abspath $(DROPS_ECO)) OBJECTS_DIR=$(abspath $(DROPS_ECO))/objects LOG_DIR=$(abspath $(DROPS_ECO))/logs \
	  ASAP7_USE_VT='$(ECO_VT)' do-gds > $(DROPS_ECO)/gds.log 2>&1 || { tail -20 $(DROPS_ECO)/gds.log; exit 1; }
	$(call extract,$(DROPS_ECO)/6_final.def,$(DROPS_RESULTS)/final.spef)
	cp $(DROPS_ECO)/6_final.odb $(DROPS_RESULTS)/final.odb
	cp $(DROPS_ECO)/6_final.v $(DROPS_RESULTS)/final.v
	python3 scripts/gds_pins.py $(DROPS_ECO)/6_final.gds --output $(DROPS_RESULTS)/final.gds
	cp $(DROPS_ECO)/6_final.def $(DROPS_RESULTS)/final.def
	cp $(DROPS_BUILD)/apply/scan_chains.tsv $(DROPS_RESULTS)/scan_chains.tsv
	@python3 -c "import sys, tomllib; listed = set(tomllib.load(open('signoff/xbar_drops.toml', 'rb'))['frozen'].get('except', [])); \
	  removed = {line.split()[0] for line in open('$(DROPS_BUILD)/apply/removed.tsv') if line.strip()}; \
	  sys.exit(0 if listed == removed else print('drops-final: the removed cells and the except list of signoff/xbar_drops.toml differ:', sorted(listed ^ removed)) or 1)"
	@echo "drops-final: the $$(wc -l < $(DROPS_BUILD)/apply/removed.tsv) removed cells are the ones listed in signoff/xbar_drops.toml"

# The project's own checks on the ECO's top, with the release's tile: scan shift through every chain, four-state
# reset, flat timing, threshold and hold-buffer shares, chains, clock figures and the drop in shift
# The proof of the top's netlist is drops-equivalence. The drop in shift of the top needs the tile's shift power,
# which the release's tile gives first.
drops_own = OWN_LEVELS=xbar OWN_BUILD=$(DROPS_BUILD)/checks OWN_TOP_NETLIST=$(DROPS_RESULTS)/final.v \
  OWN_TOP_CHAINS=$(DROPS_RESULTS)/scan_chains.tsv OWN_TOP_DEF=$(DROPS_RESULTS)/final.def OWN_TOP_SPEF=$(DROPS_RESULTS)/final.spef

.PHONY: drops-own-checks
drops-own-checks:
	@$(MAKE) --no-print-directory shift-ir $(drops_own) OWN_LEVELS=xbar_tile > /dev/null
	@$(MAKE) --no-print-directory own-checks $(drops_own) \
	  own_check_targets='scan-sim four-state flat-timing slvt-share hold-buffers chains clock-figures shift-ir'

# Picture of the ECO's top with the added cells coloured: the patch's logic, isolation buffers, scan delay cells and
# clock leaves, named with the ECO's prefix, in one colour, and the new registers in another (the repairs' own few
# buffers are not coloured)
.PHONY: drops-image drops-image-level
drops-image:
	$(MAKE) --no-print-directory LEVEL=xbar drops-image-level

drops-image-level: $(DROPS_RESULTS)/final.def
	IMAGE_LEFS='$(PLATFORM_LEFS) $(PLATFORM_ECO_LEFS) $(LEVEL_LEFS)' IMAGE_DEF=$(DROPS_RESULTS)/final.def \
	IMAGE_FILE=$(DROPS_BUILD)/xbar_drops_routed.png IMAGE_ROUTING=0 IMAGE_GROUPS='^eco_drops_ (in_drops|drop_pulse|drop_count|access_data.(1[6-9]|2[0-3]).)' IMAGE_RESOLUTION=0.4 \
	QT_QPA_PLATFORM=offscreen openroad -no_init -gui scripts/layout_image.tcl < /dev/null > $(DROPS_BUILD)/image.log 2>&1 \
	  || { tail -20 $(DROPS_BUILD)/image.log; exit 1; }
	@grep '^picture' $(DROPS_BUILD)/image.log

# Hand-off of release 1.1: the ECO's top in a folder of its own beside release 1.0's, with its views, manifest, hold
# reports and drop maps
# The top's own rules serve with the level's build folder set to the ECO's; -o keeps make from building the ECO's
# final views again by the release's rules, since drops-final writes them.
DROPS_HANDOFF := $(HANDOFF_DIR)/xbar_drops
drops_level = LEVEL=xbar level_build=$(DROPS_BUILD) handoff_dir=$(DROPS_HANDOFF) NUM_CORES=$(HANDOFF_THREADS) \
  $(foreach file,def odb v spef gds,-o $(DROPS_RESULTS)/final.$(file))
DROPS_IR_FUNC ?= $(BUILD)/signoff/xbar_drops

.PHONY: drops-handoff
drops-handoff:
	@test -f $(DROPS_RESULTS)/final.def || { echo "drops-handoff: no final views, run make drops-final first"; exit 1; }
	@$(MAKE) --no-print-directory $(drops_level) views handoff-level
	@$(MAKE) --no-print-directory $(drops_level) hold-reports-level HOLD_DIR=$(DROPS_HANDOFF)/hold
	@mkdir -p $(DROPS_HANDOFF)/maps
	python3 scripts/ir_map.py --vdd $(DROPS_IR_FUNC)/ir/VDD.voltage.csv --vss $(DROPS_IR_FUNC)/ir/VSS.voltage.csv \
	  --def $(DROPS_RESULTS)/final.def --volts $(IR_MAP_VOLTS) --share-pct $(SHIFT_IR_LIMIT_xbar) --power $(DROPS_IR_FUNC)/report.json \
	  --width $(IR_MAP_WIDTH_xbar) --name "xbar_drops func" --output $(DROPS_HANDOFF)/maps/ir_xbar_drops_func.png
	python3 scripts/ir_map.py --vdd $(DROPS_BUILD)/checks/ir/xbar/VDD.voltage.csv --vss $(DROPS_BUILD)/checks/ir/xbar/VSS.voltage.csv \
	  --def $(DROPS_RESULTS)/final.def --volts $(IR_MAP_VOLTS) --share-pct $(SHIFT_IR_LIMIT_xbar) --power $(DROPS_BUILD)/checks/ir/xbar/ir.log \
	  --width $(IR_MAP_WIDTH_xbar) --name "xbar_drops shift" --output $(DROPS_HANDOFF)/maps/ir_xbar_drops_shift.png
	@echo "drops-handoff: release 1.1 top in $(DROPS_HANDOFF)"
