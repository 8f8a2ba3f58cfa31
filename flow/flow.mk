# Implementation flow

LEVEL ?= xbar_tile
FLOW_LEVELS ?= xbar_tile xbar
NUM_CORES ?= $(THREADS)
PROJECT_ROOT := $(CURDIR)

include flow/common/platform.mk
include flow/$(LEVEL)/level.mk

level_build := $(BUILD)/$(LEVEL)
results := $(level_build)/results
reports := $(level_build)/reports
stamps := $(level_build)/stamps
ci_database := $(or $(LEVEL_CI_DATABASE),3_place.odb)

# List the files that every layout stage reads
layout_inputs := $(sort flow/common/config.mk flow/common/platform.mk flow/common/record_stage.tcl $(wildcard flow/common/post_*.tcl) \
                   $(wildcard flow/$(LEVEL)/*) scripts/scan_swap.tcl scripts/scan_stitch.tcl scripts/port_buffers.tcl)

# Run the flow scripts on the level's configuration
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(LEVEL)/config.mk \
  PROJECT_ROOT=$(PROJECT_ROOT) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(NUM_CORES) \
  WORK_HOME=$(abspath $(level_build)) \
  RESULTS_DIR=$(abspath $(results)) \
  LOG_DIR=$(abspath $(level_build)/logs) \
  REPORTS_DIR=$(abspath $(reports)) \
  OBJECTS_DIR=$(abspath $(level_build)/objects) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  ASAP7_USE_VT='$(FLOW_VT)'

.PHONY: synth floorplan place cts route final layout-image paths views flow-check ci-flow FORCE

FORCE:

# Synthesize the level
synth: $(results)/1_synth.odb

$(stamps)/synth.sha: FORCE
	@flow/common/stamp.sh $@ $(LEVEL_FILES) $(LEVEL_SDC) $(LEVEL_LIBS) tools/synth.tcl tools/tools.mk flow/common/platform.mk flow/$(LEVEL)/level.mk

$(results)/1_synth.v: $(stamps)/synth.sha
	@echo "synthesis: $(LEVEL_TOP) from $(words $(LEVEL_FILES)) files"
	@mkdir -p $(results) $(level_build)/synth
	SYNTH_TOP='$(LEVEL_TOP)' \
	SYNTH_FILES='$(LEVEL_FILES)' \
	SYNTH_SDC='$(LEVEL_SDC)' \
	SYNTH_BLACKBOXES='$(LEVEL_BLACKBOXES)' \
	SYNTH_LIBS='$(PLATFORM_SLOW_LIBS) $(LEVEL_LIBS)' \
	SYNTH_LEFS='$(PLATFORM_LEFS) $(LEVEL_LEFS)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_EFFORT='$(or $(LEVEL_SYNTH_EFFORT),medium)' \
	SYNTH_THREADS='$(NUM_CORES)' \
	SYNTH_OUT='$(level_build)/synth' \
	$(SYNTH_COMMAND) > $(level_build)/synth/synth.log 2>&1 || { tail -30 $(level_build)/synth/synth.log; exit 1; }
	@grep -h -E '^(cells|registers|area|worst slack)' $(level_build)/synth/results.txt
	cp $(level_build)/synth/$(LEVEL_TOP).v $@

$(results)/1_synth.odb: $(results)/1_synth.v
	cp $< $(results)/1_2_yosys.v
	cp $(LEVEL_SDC) $(results)/1_2_yosys.sdc
	$(orfs) do-1_synth

# Run the layout stages, each from the saved database of the one before
floorplan: $(results)/2_floorplan.odb
place: $(results)/3_place.odb
cts: $(results)/4_cts.odb
route: $(results)/5_route.odb
final: $(results)/6_final.odb

$(stamps)/floorplan.sha: $(results)/1_synth.odb FORCE
	@flow/common/stamp.sh $@ $(results)/1_synth.v $(results)/1_2_yosys.sdc $(layout_inputs)

$(results)/2_floorplan.odb: $(stamps)/floorplan.sha
	@echo "floorplan: $(LEVEL)"
	$(orfs) do-floorplan

$(stamps)/place.sha: $(results)/2_floorplan.odb FORCE
	@flow/common/stamp.sh $@ $(results)/2_floorplan.odb $(layout_inputs)

$(results)/3_place.odb: $(stamps)/place.sha
	@echo "placement: $(LEVEL)"
	$(orfs) do-place

$(stamps)/cts.sha: $(results)/3_place.odb FORCE
	@flow/common/stamp.sh $@ $(results)/3_place.odb $(layout_inputs)

$(results)/4_cts.odb: $(stamps)/cts.sha
	@echo "clock tree: $(LEVEL)"
	$(orfs) do-cts

$(stamps)/route.sha: $(results)/4_cts.odb FORCE
	@flow/common/stamp.sh $@ $(results)/4_cts.odb $(layout_inputs)

$(results)/5_route.odb: $(stamps)/route.sha
	@echo "routing: $(LEVEL)"
	$(orfs) do-route

$(stamps)/final.sha: $(results)/5_route.odb FORCE
	@flow/common/stamp.sh $@ $(results)/5_route.odb $(layout_inputs)

$(results)/6_final.odb: $(stamps)/final.sha
	@echo "final: $(LEVEL)"
	$(orfs) do-finish do-gds
	cp $(results)/6_final.def $(results)/final.def
	cp $(results)/6_final.gds $(results)/final.gds

# Draw the placed level
layout-image: $(reports)/$(LEVEL)_place.png

$(reports)/$(LEVEL)_place.png: $(results)/3_place.odb scripts/layout_image.tcl flow/$(LEVEL)/level.mk
	@echo "picture: $(LEVEL) placed"
	IMAGE_LEFS='$(PLATFORM_LEFS) $(LEVEL_LEFS)' IMAGE_DEF=$(results)/3_place.def IMAGE_FILE=$@ \
	IMAGE_GROUPS='$(LEVEL_IMAGE_GROUPS)' IMAGE_RESOLUTION=$(or $(LEVEL_IMAGE_RESOLUTION),0.2) \
	QT_QPA_PLATFORM=offscreen openroad -no_init -gui scripts/layout_image.tcl < /dev/null > $(reports)/layout_image.log 2>&1 \
	  || { tail -20 $(reports)/layout_image.log; exit 1; }

# Check the CI stage of one level in every mode
flow-check: $(results)/$(ci_database)
	@status=0; \
	for mode in $(LEVEL_MODES); do \
	  echo "flow check: $(LEVEL) at $(ci_database) in $$mode"; \
	  CHECK_LEVEL=$(LEVEL) CHECK_MODE=$$mode CHECK_DATABASE=$(results)/$(ci_database) \
	  CHECK_SDC=constraints/$(LEVEL).$$mode.sdc CHECK_LIBS='$(PLATFORM_SLOW_LIBS) $(LEVEL_LIBS)' \
	  CHECK_PENDING=signoff/pending PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_COMMAND) flow/common/check_flow.tcl > $(reports)/check_flow_$$mode.log 2>&1; \
	  grep '^flow check:' $(reports)/check_flow_$$mode.log; \
	  grep -q '^flow check: PASS' $(reports)/check_flow_$$mode.log || status=1; \
	done; \
	exit $$status

# Check every level as far as its CI stage
ci-flow:
	@status=0; \
	for level in $(FLOW_LEVELS); do \
	  if [ ! -f flow/$$level/config.mk ]; then echo "ci-flow: $$level has no flow yet"; status=1; continue; fi; \
	  $(MAKE) --no-print-directory LEVEL=$$level flow-check || status=1; \
	done; \
	exit $$status

# Report the worst paths of the CI stage
paths: $(reports)/$(basename $(ci_database))_paths.txt

$(reports)/$(basename $(ci_database))_paths.txt: $(results)/$(ci_database) flow/common/report_paths.tcl
	CHECK_DATABASE=$(results)/$(ci_database) CHECK_SDC=$(LEVEL_SDC) CHECK_LIBS='$(PLATFORM_SLOW_LIBS) $(LEVEL_LIBS)' \
	PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_COMMAND) flow/common/report_paths.tcl > $@ 2>&1 || { tail -20 $@; exit 1; }
	@grep -E '^(wns|tns)' $@

# Write the views of a hardened level for the level above, one session a corner
views_database := $(or $(LEVEL_VIEWS_DATABASE),6_final.odb)

views: $(level_build)/views/$(LEVEL_TOP).lef

$(level_build)/views/$(LEVEL_TOP).lef: $(results)/$(views_database) scripts/write_views.tcl
	@echo "views: $(LEVEL) from $(views_database)"
	@mkdir -p $(level_build)/views
	grep -v set_driving_cell $(LEVEL_SDC) > $(level_build)/views/$(LEVEL).views.sdc
	for corner in SS FF; do \
	  VIEW_CORNER=$$corner VIEW_DATABASE=$(results)/$(views_database) VIEW_DIR=$(level_build)/views \
	  VIEW_SDC=$(level_build)/views/$(LEVEL).views.sdc VIEW_TREE_BUILT=$(if $(filter 3_%,$(views_database)),0,1) \
	  VIEW_SPEF=$(if $(filter 6_final.odb,$(views_database)),$(results)/6_final.spef) \
	  VIEW_LIBS="$$(if [ $$corner = SS ]; then echo '$(PLATFORM_SLOW_LIBS)'; else echo '$(PLATFORM_FAST_LIBS)'; fi)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_COMMAND) scripts/write_views.tcl > $(level_build)/views/views_$$corner.log 2>&1 \
	    || { tail -20 $(level_build)/views/views_$$corner.log; exit 1; }; \
	  grep '^views:' $(level_build)/views/views_$$corner.log; \
	done
