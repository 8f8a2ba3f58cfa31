# Flow settings shared by every level

export PLATFORM = asap7
export CORNER = WC

# Synthesis
# The netlist comes from the project's own synthesis step, so the flow starts from 1_2_yosys.v.
export SYNTH_HIERARCHICAL = 0

# Floorplan
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree
# The trees take low-threshold cells unless a speed grade names another flavour.
export CLOCK_VT ?= L
# Port budgets count from the mean clock arrival once the tree exists, so the hook reads the constraints again
# before it repairs timing. The flow unsets SDC_FILE by then, hence a name of its own.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/post_cts.tcl
export LEVEL_SDC_FILE = $(PROJECT_ROOT)/$(LEVEL_SDC)

# Repair
# Repairs keep the buffers at the ports, which sign-off asks for. Hold keeps 3 ps in hand, since the routed
# tile read 1.9 ps worse at sign-off than in the flow, and 10 ps took the hold buffers to 8.3% of the area.
export SKIP_BUFFER_REMOVAL = 1
export HOLD_SLACK_MARGIN = 3

# Routing
# After detailed routing, timing is repaired on extracted wires by a hook in the tool layer. The routing stage
# drops the flow's own names for margins and rules, so the hook gets them under names of its own.
include $(PROJECT_ROOT)/tools/tools.mk
export PNR_HOOKS
export POST_DETAIL_ROUTE_TCL = $(PNR_HOOKS)/routed_repair.tcl
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export ROUTED_EXTRACTION_RULES = $(RCX_RULES)

# Reports
# The flow's own metrics are skipped, since each stage writes its row of reports/stages.tsv and a DEF.
export SKIP_REPORT_METRICS = 1
export RECORD_STAGE_TCL = $(PROJECT_ROOT)/flow/common/record_stage.tcl
export PROJECT_ROOT
