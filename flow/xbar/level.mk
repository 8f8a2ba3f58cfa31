# Crossbar top

LEVEL_TOP := xbar
LEVEL_FILES := $(addprefix $(LEVEL_RTL)/,xbar_pkg.sv xbar_clock_gate.sv xbar_clock_mux.sv xbar_sync.sv xbar_sram_128x64.sv) \
               $(sort $(wildcard $(LEVEL_RTL)/top/*.sv))
LEVEL_SDC := $(CONSTRAINTS)/xbar.func.sdc
LEVEL_MODES := func shift
LEVEL_BLACKBOXES := xbar_tile fakeregfile_128x64
LEVEL_SYNTH_EXTRA := $(XBAR_SYNTH_EXTRA)
LEVEL_CI_DATABASE := final.odb
LEVEL_IMAGE_GROUPS := $(foreach input,0 1 2 3 4 5 6 7,^gen_input.$(input).)
LEVEL_IMAGE_RESOLUTION := 0.4

# Take the tile views from the routed tile
# The memory has a typical view only, which serves both corners under the derates of the constraints.
TILE_VIEWS ?= $(PROJECT_BUILD)/xbar_tile/views
MEMORY_VIEWS := $(FLOW_HOME)/platforms/asap7
LEVEL_LEFS := $(MEMORY_VIEWS)/lef/fakeregfile_128x64.lef $(TILE_VIEWS)/xbar_tile.lef
LEVEL_LIBS := $(MEMORY_VIEWS)/lib/NLDM/fakeregfile_128x64.lib $(TILE_VIEWS)/xbar_tile_SS.lib
LEVEL_FAST_LIBS := $(MEMORY_VIEWS)/lib/NLDM/fakeregfile_128x64.lib $(TILE_VIEWS)/xbar_tile_FF.lib
LEVEL_GDS := $(PROJECT_BUILD)/xbar_tile/results/final.gds

# Bring the tile and its views up to date first
.PHONY: tile-views
tile-views:
	@$(MAKE) --no-print-directory LEVEL=xbar_tile views

$(BUILD)/xbar/stamps/synth.sha: tile-views

# Early IR drop on the floorplan grid
# The spine is planned at 1.8 W/mm2 with its memories at 3 mW each, and each tile at the same density until its own
# run gives a figure. The drop is judged at TT (0.7 V), fed at the bumps alone.
XBAR_SPINE_MW_PER_MM2 ?= 1800
XBAR_MEMORY_MW ?= 3.0
XBAR_TILE_MW ?= 11.8
XBAR_IR_LIMIT_PCT ?= 1.9

.PHONY: early-ir
early-ir: $(BUILD)/xbar/results/2_floorplan.odb
	@echo "early IR: xbar floorplan"
	@mkdir -p $(BUILD)/xbar/ir
	XBAR_FLOORPLAN_DB=$(abspath $<) XBAR_BUMP_DIR=$(abspath $(BUILD)/xbar/bumps) XBAR_IR_DIR=$(abspath $(BUILD)/xbar/ir) \
	XBAR_SUPPLY_VOLTS=0.7 XBAR_SPINE_MW_PER_MM2=$(XBAR_SPINE_MW_PER_MM2) XBAR_MEMORY_MW=$(XBAR_MEMORY_MW) \
	XBAR_TILE_MW=$(XBAR_TILE_MW) XBAR_IR_LIMIT_PCT=$(XBAR_IR_LIMIT_PCT) PROJECT_ROOT=$(PROJECT_ROOT) \
	$(PNR_COMMAND) flow/xbar/early_ir.tcl > $(BUILD)/xbar/ir/early_ir.log 2>&1 || { tail -20 $(BUILD)/xbar/ir/early_ir.log; exit 1; }
	@grep '^early_ir:' $(BUILD)/xbar/ir/early_ir.log

# Repair with low-threshold buffers alone
# Hold on the ingress and reset ports has a window of about 100 ps at SS for about 40 ps at FF. A low-threshold
# buffer gives 1.9 ps at SS for each picosecond at FF against 2.1 for the regular one, so hold cells eat less of it.
LEVEL_DONT_USE := BUF*_ASAP7_75t_R

# Timing ECO settings, which only the ECO stage reads
include $(dir $(lastword $(MAKEFILE_LIST)))eco.mk
