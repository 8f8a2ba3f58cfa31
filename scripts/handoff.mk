# Hand-off to chip integration

HANDOFF_LEVELS ?= xbar_tile xbar
HANDOFF_THREADS ?= 4
HANDOFF_DIR := $(BUILD)/handoff
HOLD_LIMIT_PS ?= 10
# A crossing into a later phase must hold by a quarter of the 5 ns shift period, since the phases follow each other
# 1250 ps apart and a path that holds by less races into the next phase's capture.
HOLD_PHASE_MARGIN_PS ?= 1250
HOLD_EXTRA_SDC ?=

.PHONY: handoff handoff-level hold-reports hold-reports-level hold-reports-bad pin-table

# Collect each level's views into its hand-off folder, then release 1.1's top and release 2.0's levels beside them
handoff:
	@for level in $(HANDOFF_LEVELS); do \
	  echo "handoff: $$level"; \
	  $(MAKE) --no-print-directory LEVEL=$$level NUM_CORES=$(HANDOFF_THREADS) handoff-level || exit 1; \
	done
	@echo "handoff: $(HANDOFF_LEVELS) in $(HANDOFF_DIR)"
	@$(MAKE) --no-print-directory drops-handoff
	@$(MAKE) --no-print-directory g1750-handoff

handoff_dir := $(HANDOFF_DIR)/$(LEVEL)
handoff_files := $(LEVEL_TOP).odb $(LEVEL_TOP).def $(LEVEL_TOP).gds $(LEVEL_TOP).lef $(LEVEL_TOP).v \
  $(foreach corner,SS TT FF,$(LEVEL_TOP)_$(corner).lib $(LEVEL_TOP)_$(corner).spef) \
  $(foreach mode,$(LEVEL_MODES),$(LEVEL_TOP).$(mode).sdc)

handoff-level: $(handoff_dir)/MANIFEST

# Write the manifest on every run, so that its source commit is the one the layouts were just checked against
$(handoff_dir)/MANIFEST: $(addprefix $(handoff_dir)/,$(handoff_files)) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --level $(LEVEL) --folder $(handoff_dir) --output $@ $(handoff_files)

$(handoff_dir)/$(LEVEL_TOP).odb: $(results)/final.def
	@mkdir -p $(handoff_dir)
	cp $(results)/final.odb $@

$(handoff_dir)/$(LEVEL_TOP).def: $(results)/final.def
	@mkdir -p $(handoff_dir)
	cp $< $@

$(handoff_dir)/$(LEVEL_TOP).gds: $(results)/final.def
	@mkdir -p $(handoff_dir)
	cp $(results)/final.gds $@

$(handoff_dir)/$(LEVEL_TOP).lef: $(views_dir)/$(LEVEL_TOP).lef
	@mkdir -p $(handoff_dir)
	cp $< $@

$(handoff_dir)/$(LEVEL_TOP)_%.lib: $(views_dir)/$(LEVEL_TOP)_%.lib
	@mkdir -p $(handoff_dir)
	cp $< $@

$(handoff_dir)/$(LEVEL_TOP).v: $(views_dir)/$(LEVEL_TOP).v
	@mkdir -p $(handoff_dir)
	cp $< $@

# Copy the one extraction under each corner's name
# The kit has a single rule set, so the wires are the same at every corner and only the cell views differ.
$(handoff_dir)/$(LEVEL_TOP)_%.spef: $(views_dir)/$(LEVEL_TOP).spef
	@mkdir -p $(handoff_dir)
	cp $< $@

$(handoff_dir)/$(LEVEL_TOP).%.sdc: $(CONSTRAINTS)/$(LEVEL).%.sdc
	@mkdir -p $(handoff_dir)
	cp $< $@

# Report hold at each level, mode and corner, one corner a session
hold-reports:
	@status=0; \
	for level in $(HANDOFF_LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level NUM_CORES=$(HANDOFF_THREADS) hold-reports-level || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "hold-reports: PASS"; else echo "hold-reports: FAIL"; fi; \
	exit $$status

HOLD_DIR ?= $(reports)/hold
HOLD_MODES ?= $(LEVEL_MODES)
HOLD_CORNERS ?= SS FF

hold-reports-level:
	@mkdir -p $(HOLD_DIR)
	@status=0; \
	for mode in $(HOLD_MODES); do \
	  for corner in $(HOLD_CORNERS); do \
	    echo "hold-reports: $(LEVEL) in $$mode at $$corner"; \
	    report=$(HOLD_DIR)/$$mode.$$corner; \
	    rm -f $$report.rpt $$report.crossings.tsv; \
	    if [ $$corner = SS ]; then libs='$(check_libs_SS)'; else libs='$(check_libs_FF)'; fi; \
	    HOLD_LEVEL=$(LEVEL) HOLD_MODE=$$mode HOLD_CORNER=$$corner HOLD_LIBS="$$libs" \
	    HOLD_DATABASE=$(results)/final.odb HOLD_SPEF=$(results)/final.spef HOLD_SDC=$(CONSTRAINTS)/$(LEVEL).$$mode.sdc \
	    HOLD_EXTRA_SDC='$(HOLD_EXTRA_SDC)' HOLD_LIMIT_PS=$(HOLD_LIMIT_PS) HOLD_PHASE_MARGIN_PS=$(HOLD_PHASE_MARGIN_PS) \
	    HOLD_REPORT=$$report.rpt HOLD_CROSSINGS=$$report.crossings.tsv PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_COMMAND) scripts/hold_report.tcl > $$report.log 2>&1; code=$$?; \
	    grep '^hold:' $$report.log; \
	    if ! grep -q "^hold: \(PASS\|FAIL\) $(LEVEL) $$mode $$corner" $$report.log; then \
	      grep -v '^hold:' $$report.log | tail -5; echo "hold-reports: $(LEVEL) $$mode $$corner not reported (exit $$code)"; status=1; \
	    elif [ $$code -ne 0 ]; then status=1; fi; \
	  done; \
	done; \
	exit $$status

# Show the report failing on a phase 3 that arrives a quarter shift late
hold-reports-bad:
	@mkdir -p $(HANDOFF_DIR)/bad
	@log=$(HANDOFF_DIR)/bad/hold_late_phase.log; \
	if $(MAKE) --no-print-directory LEVEL=xbar NUM_CORES=$(HANDOFF_THREADS) HOLD_MODES=shift HOLD_CORNERS=SS HOLD_DIR=$(HANDOFF_DIR)/bad \
	  HOLD_EXTRA_SDC=tests/cases/shift_phase3_late.sdc hold-reports-level > $$log 2>&1; then \
	  cat $$log; echo "hold-reports-bad: FAIL, the late phase passed"; exit 1; fi; \
	grep '^hold:' $$log; \
	if grep -q '^hold: FAIL .*shift_clk0 into shift_clk3' $$log; then echo "hold-reports-bad: PASS, the late phase failed, as it must"; \
	else echo "hold-reports-bad: FAIL, the late phase failed for another reason"; exit 1; fi

# Write the top's pin and clock tables into the integration notes
PIN_TABLE_DEF ?= $(BUILD)/xbar/results/3_place.def
PIN_TABLE_FINAL_DEF ?= $(BUILD)/xbar/results/final.def

pin-table:
	python3 scripts/pin_table.py --def $(PIN_TABLE_DEF) --final-def $(PIN_TABLE_FINAL_DEF) \
	  --top-libs $(foreach corner,SS TT FF,$(BUILD)/xbar/views/xbar_$(corner).lib) \
	  --tile-libs $(foreach corner,SS TT FF,$(BUILD)/xbar_tile/views/xbar_tile_$(corner).lib) \
	  --tile-lef $(BUILD)/xbar_tile/views/xbar_tile.lef \
	  --doc doc/integration.rst
