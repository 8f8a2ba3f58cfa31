# Hand-off to chip integration

HANDOFF_LEVELS ?= xbar_tile xbar
HANDOFF_THREADS ?= 4
HANDOFF_DIR := $(BUILD)/handoff

.PHONY: handoff handoff-level

# Collect each level's views into its hand-off folder
handoff:
	@for level in $(HANDOFF_LEVELS); do \
	  echo "handoff: $$level"; \
	  $(MAKE) --no-print-directory LEVEL=$$level NUM_CORES=$(HANDOFF_THREADS) handoff-level || exit 1; \
	done
	@echo "handoff: $(HANDOFF_LEVELS) in $(HANDOFF_DIR)"

handoff_dir := $(HANDOFF_DIR)/$(LEVEL)
handoff_files := $(LEVEL_TOP).odb $(LEVEL_TOP).def $(LEVEL_TOP).gds $(LEVEL_TOP).lef $(LEVEL_TOP).v \
  $(foreach corner,SS TT FF,$(LEVEL_TOP)_$(corner).lib $(LEVEL_TOP)_$(corner).spef) \
  $(foreach mode,$(LEVEL_MODES),$(LEVEL_TOP).$(mode).sdc)

handoff-level: $(handoff_dir)/MANIFEST

# Write the manifest on every run, so that its source commit is the one the layouts were just checked against
$(handoff_dir)/MANIFEST: $(addprefix $(handoff_dir)/,$(handoff_files)) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --level $(LEVEL) --folder $(handoff_dir) --output $@ $(handoff_files)

$(handoff_dir)/$(LEVEL_TOP).odb: $(results)/6_final.odb
	@mkdir -p $(handoff_dir)
	cp $< $@

$(handoff_dir)/$(LEVEL_TOP).def: $(results)/6_final.odb
	@mkdir -p $(handoff_dir)
	cp $(results)/6_final.def $@

$(handoff_dir)/$(LEVEL_TOP).gds: $(results)/6_final.odb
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

$(handoff_dir)/$(LEVEL_TOP).%.sdc: constraints/$(LEVEL).%.sdc
	@mkdir -p $(handoff_dir)
	cp $< $@
