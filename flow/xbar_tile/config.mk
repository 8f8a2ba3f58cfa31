# Column tile flow settings

include $(PROJECT_ROOT)/flow/common/config.mk
include $(PROJECT_ROOT)/flow/xbar_tile/level.mk

export DESIGN_NAME = $(LEVEL_TOP)
export DESIGN_NICKNAME = $(LEVEL_TOP)
export SDC_FILE = $(PROJECT_ROOT)/$(LEVEL_SDC)

# Corners
# Setup is repaired at the slow corner and hold, from the clock tree on, at both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Floorplan
# Square core for 4,220 um2 of scan netlist at 68%, on whole rows and sites, with 1.08 um of margin for the pins.
export DIE_AREA = 0 0 81.0 81.0
export CORE_AREA = 1.08 1.08 79.92 79.92
export MAX_ROUTING_LAYER = M6
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/xbar_tile/floorplan.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/xbar_tile/grid.tcl
export TILE_M5_PITCH ?= 2.7
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/common/post_pdn.tcl

# Placement
export PLACE_DENSITY = 0.72
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/xbar_tile/place.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/common/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/post_detail_place.tcl

# Clock tree
# Every picosecond of insertion is clock latency at the top, where the derates take 10% of it from the port
# budgets. The hook gives each beat register the strong LVT gate, which drives its leaves without a buffer between.
# The tree takes only the LVT buffers with the strong input stage, since BUFx4, BUFx8 and BUFx10 are 5 to 15 ps
# slower at the loads of this tree. A BUFx16f at every leaf took another 3 ps and 2 ps of skew off the built tree.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/xbar_tile/clock_tree.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_buffer BUFx16f_ASAP7_75t_$(CLOCK_VT) \
  -buf_list {$(foreach size,6f 12f 16f 24,BUFx$(size)_ASAP7_75t_$(CLOCK_VT))}

# Routed repair
# Setup keeps 5 ps in hand after routing, since sign-off read the routed tile's worst setup path 1.8 ps worse than
# the flow did (-1.2 ps against +0.6 ps, on the row-bus input registers).
export ROUTED_SETUP_MARGIN = 5

# Settings of a speed grade
-include $(if $(GRADE_DIR),$(PROJECT_ROOT)/$(GRADE_DIR)/$(LEVEL_TOP).mk)
