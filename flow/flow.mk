# Implementation flow

LEVEL ?= xbar_tile
FLOW_LEVELS ?= xbar_tile xbar
NUM_CORES ?= $(THREADS)
PROJECT_ROOT := $(CURDIR)
PROJECT_BUILD := $(abspath $(BUILD))
export CONSTRAINTS ?= constraints
export LEVEL_RTL ?= rtl

include flow/common/platform.mk
include flow/$(LEVEL)/level.mk
-include $(if $(GRADE_DIR),$(GRADE_DIR)/$(LEVEL).mk)
grade_settings := $(if $(GRADE_DIR),$(wildcard $(GRADE_DIR)/$(LEVEL).mk))

level_build := $(BUILD)/$(LEVEL)
results := $(level_build)/results
reports := $(level_build)/reports
stamps := $(level_build)/stamps
ci_database := $(or $(LEVEL_CI_DATABASE),3_place.odb)

# List the files that every layout stage reads
layout_inputs := $(sort flow/common/config.mk flow/common/platform.mk flow/common/record_stage.tcl $(wildcard flow/common/post_*.tcl) \
                   $(wildcard flow/$(LEVEL)/*.tcl $(filter-out flow/$(LEVEL)/eco.mk,$(wildcard flow/$(LEVEL)/*.mk)) tools/routed_repair.tcl tools/scan_enable_tree.tcl $(wildcard tools/$(LEVEL)/*.tcl)) scripts/scan_swap.tcl scripts/scan_stitch.tcl scripts/port_buffers.tcl $(grade_settings))

# Run the flow scripts on the level's configuration
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(LEVEL)/config.mk \
  PROJECT_ROOT=$(PROJECT_ROOT) \
  PROJECT_BUILD=$(PROJECT_BUILD) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(NUM_CORES) \
  WORK_HOME=$(abspath $(level_build)) \
  RESULTS_DIR=$(abspath $(results)) \
  LOG_DIR=$(abspath $(level_build)/logs) \
  REPORTS_DIR=$(abspath $(reports)) \
  OBJECTS_DIR=$(abspath $(level_build)/objects) \
  DONT_USE_CELLS='$(FLOW_DONT_USE) $(LEVEL_DONT_USE)' \
  ASAP7_USE_VT='$(LAYOUT_VT)'

.PHONY: synth floorplan place cts route final layout-image paths views flow-check flow-check-bad ci-flow FORCE

FORCE:

# Synthesize the level
synth: $(results)/1_synth.odb

$(stamps)/synth.sha: FORCE
	@flow/common/stamp.sh $@ $(LEVEL_FILES) $(LEVEL_SDC) $(LEVEL_SYNTH_EXTRA) $(LEVEL_LIBS) tools/synth.tcl tools/tools.mk flow/common/platform.mk flow/$(LEVEL)/level.mk

$(results)/1_synth.v: $(stamps)/synth.sha
	@echo "synthesis: $(LEVEL_TOP) from $(words $(LEVEL_FILES)) files"
	@mkdir -p $(results) $(level_build)/synth
	cat $(LEVEL_SDC) $(LEVEL_SYNTH_EXTRA) > $(level_build)/synth/synth.sdc
	SYNTH_TOP='$(LEVEL_TOP)' \
	SYNTH_FILES='$(LEVEL_FILES)' \
	SYNTH_SDC='$(level_build)/synth/synth.sdc' \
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
final: $(results)/final.def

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

# Extract the final wires as sign-off does
# The router's own extraction reads about 13% more capacitance than OpenROAD's, which sign-off runs, so the ECO and
# every check after the final stage read parasitics that OpenROAD extracts from the DEF.
EXTRACT_COMMAND ?= openroad -no_init -threads $(NUM_CORES) -exit
extract_scripts := flow/common/extract.tcl flow/common/via_resistance.tcl
extract = EXTRACT_LEFS='$(PLATFORM_LEFS) $(PLATFORM_ECO_LEFS) $(LEVEL_LEFS)' EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(EXTRACT_COMMAND) flow/common/extract.tcl > $(2:.spef=.extract.log) 2>&1 || { tail -20 $(2:.spef=.extract.log); exit 1; }

# Mend the last timing misses by an ECO on the routed database, at the levels that ask for one
eco_dir := $(level_build)/eco
eco_inputs := $(extract_scripts) $(grade_settings) $(if $(LEVEL_ECO),flow/common/eco_swap.sh flow/common/eco_swap.tcl flow/common/eco_apply.tcl \
              $(wildcard flow/$(LEVEL)/eco.mk) $(foreach mode,$(LEVEL_MODES),$(CONSTRAINTS)/$(LEVEL).$(mode).sdc) $(LEVEL_ECO_EXTRA_SDC))

$(stamps)/eco.sha: $(results)/6_final.odb FORCE
	@flow/common/stamp.sh $@ $(results)/6_final.odb $(eco_inputs)

$(results)/final.odb $(results)/final.v $(results)/final.spef $(results)/final.gds: $(results)/final.def

ifeq ($(LEVEL_ECO),swap)
$(results)/final.def: $(stamps)/eco.sha
	@echo "eco: $(LEVEL), threshold swaps on the routed database"
	@mkdir -p $(eco_dir)/logs $(eco_dir)/objects
	$(call extract,$(results)/6_final.def,$(eco_dir)/routed.spef)
	ECO_DIR=$(eco_dir) ECO_LEVEL=$(LEVEL) ECO_CONSTRAINTS=$(CONSTRAINTS) ECO_MODES='$(LEVEL_MODES)' ECO_COMMAND='$(PNR_COMMAND)' \
	ECO_DATABASE=$(results)/6_final.odb ECO_SPEF=$(eco_dir)/routed.spef ECO_LEFS='$(PLATFORM_ECO_LEFS)' \
	ECO_LIBS_SS='$(check_libs_SS)' ECO_LIBS_FF='$(check_libs_FF)' \
	ECO_HOLD_TARGET=$(LEVEL_ECO_HOLD_TARGET) ECO_HOLD_FLOOR=$(LEVEL_ECO_SETUP_FLOOR) ECO_HOLD_COST_RATIO=$(LEVEL_ECO_SS_PER_FF) \
	ECO_SETUP_TARGET=$(LEVEL_ECO_SETUP_TARGET) ECO_SETUP_FLOOR=$(LEVEL_ECO_HOLD_TARGET) ECO_SETUP_COST_RATIO=$(LEVEL_ECO_FF_PER_SS) \
	ECO_BALANCE_GROUPS='$(LEVEL_ECO_BALANCE_GROUPS)' ECO_SHIFT_GROUPS='$(LEVEL_ECO_SHIFT_GROUPS)' \
	ECO_FUNCTION_GROUPS='$(LEVEL_ECO_FUNCTION_GROUPS)' \
	ECO_SHIFT_LATENCY_TARGET=$(LEVEL_ECO_SHIFT_LATENCY_TARGET) ECO_EXTRA_SDC='$(LEVEL_ECO_EXTRA_SDC)' \
	flow/common/eco_swap.sh
	ECO_DIR=$(eco_dir) ECO_DATABASE=$(results)/6_final.odb ECO_SWAPS=$(eco_dir)/swaps.tsv ECO_LEFS='$(PLATFORM_ECO_LEFS)' \
	  $(PNR_COMMAND) flow/common/eco_apply.tcl > $(eco_dir)/apply.log 2>&1 || { tail -20 $(eco_dir)/apply.log; exit 1; }
	@grep '^eco apply:' $(eco_dir)/apply.log
	$(orfs) RESULTS_DIR=$(abspath $(eco_dir)) OBJECTS_DIR=$(abspath $(eco_dir))/objects LOG_DIR=$(abspath $(eco_dir))/logs \
	  ASAP7_USE_VT='$(ECO_VT)' do-gds > $(eco_dir)/gds.log 2>&1 || { tail -20 $(eco_dir)/gds.log; exit 1; }
	cp $(eco_dir)/6_final.odb $(results)/final.odb
	cp $(eco_dir)/6_final.v $(results)/final.v
	cp $(eco_dir)/routed.spef $(results)/final.spef
	python3 scripts/gds_pins.py $(eco_dir)/6_final.gds --output $(results)/final.gds
	cp $(eco_dir)/6_final.def $@
else
$(results)/final.def: $(stamps)/eco.sha
	cp $(results)/6_final.odb $(results)/final.odb
	cp $(results)/6_final.v $(results)/final.v
	python3 scripts/gds_pins.py $(results)/6_final.gds --output $(results)/final.gds
	$(call extract,$(results)/6_final.def,$(results)/final.spef)
	cp $(results)/6_final.def $@
endif

# Draw the placed and the routed level
layout-image: $(reports)/$(LEVEL)_place.png $(reports)/$(LEVEL)_routed.png

$(reports)/$(LEVEL)_routed.png: $(results)/final.def scripts/layout_image.tcl flow/$(LEVEL)/level.mk
	@echo "picture: $(LEVEL) routed"
	IMAGE_LEFS='$(PLATFORM_LEFS) $(PLATFORM_ECO_LEFS) $(LEVEL_LEFS)' IMAGE_DEF=$(results)/final.def IMAGE_FILE=$@ IMAGE_ROUTING=1 \
	IMAGE_GROUPS='$(LEVEL_IMAGE_GROUPS)' IMAGE_RESOLUTION=$(or $(LEVEL_IMAGE_RESOLUTION),0.2) \
	QT_QPA_PLATFORM=offscreen openroad -no_init -gui scripts/layout_image.tcl < /dev/null > $(reports)/layout_image_routed.log 2>&1 \
	  || { tail -20 $(reports)/layout_image_routed.log; exit 1; }

$(reports)/$(LEVEL)_place.png: $(results)/3_place.odb scripts/layout_image.tcl flow/$(LEVEL)/level.mk
	@echo "picture: $(LEVEL) placed"
	IMAGE_LEFS='$(PLATFORM_LEFS) $(PLATFORM_ECO_LEFS) $(LEVEL_LEFS)' IMAGE_DEF=$(results)/3_place.def IMAGE_FILE=$@ \
	IMAGE_GROUPS='$(LEVEL_IMAGE_GROUPS)' IMAGE_RESOLUTION=$(or $(LEVEL_IMAGE_RESOLUTION),0.2) \
	QT_QPA_PLATFORM=offscreen openroad -no_init -gui scripts/layout_image.tcl < /dev/null > $(reports)/layout_image.log 2>&1 \
	  || { tail -20 $(reports)/layout_image.log; exit 1; }

# Check the CI stage of one level in every mode, one corner at a time
check_libs_SS = $(PLATFORM_ECO_SLOW_LIBS) $(LEVEL_LIBS)
check_libs_FF = $(PLATFORM_ECO_FAST_LIBS) $(LEVEL_FAST_LIBS)

# Extract the routed stage's wires for the check, as sign-off extracts them
check_spef := $(level_build)/objects/check_flow.spef
check_inputs := $(results)/$(ci_database) $(if $(filter 5_% 6_% final.odb,$(ci_database)),$(check_spef))

$(check_spef): $(results)/$(ci_database) $(extract_scripts)
	@mkdir -p $(dir $@)
	$(call extract,$(results)/$(if $(filter final.odb,$(ci_database)),final.def,5_2_route.def),$@)

flow-check: $(check_inputs)
	@status=0; \
	for mode in $(LEVEL_MODES); do \
	  for corner in SS FF; do \
	    echo "flow check: $(LEVEL) at $(ci_database) in $$mode at $$corner"; \
	    if [ $$corner = SS ]; then libs='$(check_libs_SS)'; else libs='$(check_libs_FF)'; fi; \
	    CHECK_LEVEL=$(LEVEL) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_DATABASE=$(results)/$(ci_database) \
	    CHECK_STAGE=$(if $(filter 5_% 6_% final.odb,$(ci_database)),route,place) CHECK_DRC_REPORT=$(reports)/5_route_drc.rpt \
	    CHECK_SPEF=$(check_spef) \
	    CHECK_SDC=$(CONSTRAINTS)/$(LEVEL).$$mode.sdc CHECK_LIBS="$$libs" \
	    CHECK_PENDING=signoff/pending PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_COMMAND) flow/common/check_flow.tcl > $(reports)/check_flow_$${mode}_$$corner.log 2>&1; \
	    grep '^flow check:' $(reports)/check_flow_$${mode}_$$corner.log; \
	    grep -q '^flow check: PASS' $(reports)/check_flow_$${mode}_$$corner.log || status=1; \
	  done; \
	done; \
	exit $$status

# Show the check failing on a router report with one violation and on a net that carries a port's name
flow-check-bad: $(check_inputs)
	@echo "flow check: $(LEVEL) against tests/cases/router_violation.rpt, with a loose net named as a port"
	CHECK_LEVEL=$(LEVEL) CHECK_MODE=func CHECK_CORNER=SS CHECK_DATABASE=$(results)/$(ci_database) \
	CHECK_STAGE=route CHECK_DRC_REPORT=tests/cases/router_violation.rpt CHECK_SPEF=$(check_spef) \
	CHECK_SDC=$(LEVEL_SDC) CHECK_LIBS='$(check_libs_SS)' CHECK_PENDING=signoff/pending PLATFORM_DIR=$(PLATFORM_DIR) \
	CHECK_PLANT_PORT_NET=1 $(PNR_COMMAND) flow/common/check_flow.tcl > $(reports)/check_flow_bad.log 2>&1; \
	status=$$?; grep '^flow check:' $(reports)/check_flow_bad.log; \
	if [ $$status -eq 0 ]; then echo "flow-check-bad: the check passed a bad layout"; exit 1; fi; \
	for expected in 'router DRC violations' "carry a port's name"; do \
	  grep -q "^flow check: FAIL .*$$expected" $(reports)/check_flow_bad.log \
	    || { echo "flow-check-bad: no failure for: $$expected"; exit 1; }; \
	done
	@echo "flow-check-bad: the check failed on the violation and on the loose net, as it must"

# Check every level as far as its CI stage
ci-flow:
	@status=0; \
	for level in $(FLOW_LEVELS); do \
	  if [ ! -f flow/$$level/config.mk ]; then echo "ci-flow: $$level has no flow yet"; status=1; continue; fi; \
	  $(MAKE) --no-print-directory LEVEL=$$level flow-check || status=1; \
	done; \
	exit $$status

# Report the worst paths of the placed level
paths: $(reports)/3_place_paths.txt

$(reports)/3_place_paths.txt: $(results)/3_place.odb flow/common/report_paths.tcl
	CHECK_DATABASE=$(results)/3_place.odb CHECK_SDC=$(LEVEL_SDC) CHECK_LIBS='$(PLATFORM_SLOW_LIBS) $(LEVEL_LIBS)' \
	PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_COMMAND) flow/common/report_paths.tcl > $@ 2>&1 || { tail -20 $@; exit 1; }
	@grep -E '^(wns|tns)' $@

# Write the views of a hardened level for the level above, one session a corner
views_database := $(or $(LEVEL_VIEWS_DATABASE),final.odb)
views_dir := $(level_build)/views
# The top reads the memory's typical view and the tile's view of the same corner, at every corner.
view_libs_SS = $(PLATFORM_ECO_SLOW_LIBS) $(LEVEL_LIBS)
view_libs_TT = $(PLATFORM_ECO_TYPICAL_LIBS) $(subst _SS.lib,_TT.lib,$(LEVEL_LIBS))
view_libs_FF = $(PLATFORM_ECO_FAST_LIBS) $(LEVEL_FAST_LIBS)
view_level_libs = $(sort $(LEVEL_LIBS) $(LEVEL_FAST_LIBS) $(subst _SS.lib,_TT.lib,$(LEVEL_LIBS)))
view_files := $(LEVEL_TOP).lef $(foreach corner,SS TT FF,$(LEVEL_TOP)_$(corner).lib) \
              $(if $(filter final.odb,$(views_database)),$(LEVEL_TOP).v $(LEVEL_TOP).spef) $(LEVEL_TOP).sdc
view_settings = VIEW_DATABASE=$(results)/$(views_database) VIEW_DIR=$(views_dir) VIEW_SDC=$(views_dir)/$(LEVEL).views.sdc \
  VIEW_TREE_BUILT=$(if $(filter 3_%,$(views_database)),0,1) \
  VIEW_SPEF=$(if $(filter final.odb,$(views_database)),$(results)/final.spef) PLATFORM_DIR=$(PLATFORM_DIR)

views: $(addprefix $(views_dir)/,$(view_files))

# Time the views without the driving cell, which a timing model would count into every arc
$(views_dir)/$(LEVEL).views.sdc: $(LEVEL_SDC)
	@mkdir -p $(views_dir)
	grep -v set_driving_cell $< > $@

$(views_dir)/$(LEVEL_TOP)_%.lib: $(results)/$(views_database) $(views_dir)/$(LEVEL).views.sdc scripts/write_views.tcl $(view_level_libs)
	@echo "views: $(LEVEL) $* timing from $(views_database)"
	$(view_settings) VIEW_CORNER=$* VIEW_LIBS='$(view_libs_$*)' \
	  $(PNR_COMMAND) scripts/write_views.tcl > $(views_dir)/views_$*.log 2>&1 || { tail -20 $(views_dir)/views_$*.log; exit 1; }
	@grep '^views:' $(views_dir)/views_$*.log

$(views_dir)/$(LEVEL_TOP).lef: $(results)/$(views_database) $(views_dir)/$(LEVEL).views.sdc scripts/write_views.tcl
	@echo "views: $(LEVEL) abstract from $(views_database)"
	$(view_settings) VIEW_CORNER=abstract \
	  $(PNR_COMMAND) scripts/write_views.tcl > $(views_dir)/views_abstract.log 2>&1 || { tail -20 $(views_dir)/views_abstract.log; exit 1; }
	@grep '^views:' $(views_dir)/views_abstract.log

$(views_dir)/$(LEVEL_TOP).v: $(results)/final.def
	cp $(results)/final.v $@

$(views_dir)/$(LEVEL_TOP).spef: $(results)/final.def
	cp $(results)/final.spef $@

$(views_dir)/$(LEVEL_TOP).sdc: $(LEVEL_SDC)
	@mkdir -p $(views_dir)
	cp $< $@
