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

$(DROPS_BUILD)/synth/xbar.v: $(DROPS_SRC)/design.json tools/synth.tcl tools/tools.mk
	@$(MAKE) --no-print-directory LEVEL=xbar tile-views
	@echo "drops: synthesis of the patched top"
	@mkdir -p $(DROPS_BUILD)/synth
	$(MAKE) --no-print-directory LEVEL=xbar drops-synth-level

.PHONY: drops-synth-level
drops-synth-level:
	SYNTH_TOP=xbar SYNTH_FILES='$(patsubst rtl/%,$(DROPS_SRC)/rtl/%,$(LEVEL_FILES))' SYNTH_SDC='$(LEVEL_SDC)' \
	SYNTH_BLACKBOXES='$(LEVEL_BLACKBOXES)' SYNTH_LIBS='$(PLATFORM_SLOW_LIBS) $(LEVEL_LIBS)' \
	SYNTH_LEFS='$(PLATFORM_LEFS) $(LEVEL_LEFS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_EFFORT='$(or $(LEVEL_SYNTH_EFFORT),medium)' SYNTH_THREADS='$(NUM_CORES)' SYNTH_OUT='$(DROPS_BUILD)/synth' \
	$(SYNTH_COMMAND) > $(DROPS_BUILD)/synth/synth.log 2>&1 || { tail -30 $(DROPS_BUILD)/synth/synth.log; exit 1; }
	@grep -h -E '^(cells|registers|area|worst slack)' $(DROPS_BUILD)/synth/results.txt

-include eco/drops/bench.mk
