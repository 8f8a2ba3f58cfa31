# Crossbar top flow settings

include $(PROJECT_ROOT)/flow/common/config.mk
include $(PROJECT_ROOT)/flow/xbar/level.mk

export DESIGN_NAME = $(LEVEL_TOP)
export DESIGN_NICKNAME = $(LEVEL_TOP)
export SDC_FILE = $(PROJECT_ROOT)/$(LEVEL_SDC)

# Corners
# Setup is repaired at the slow corner and hold, from the clock tree on, at both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LEVEL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LEVEL_FAST_LIBS)

# Macros
export ADDITIONAL_LEFS = $(LEVEL_LEFS)
export ADDITIONAL_LIBS = $(LEVEL_LIBS)
export ADDITIONAL_GDS = $(LEVEL_GDS)
# The memory has no layout of its own, so the merge keeps it as an empty cell.
export GDS_ALLOW_EMPTY = fakeregfile_128x64

# Floorplan
# Four 81 um tiles with 12 um channels and 6 um side margins give 372 um. Two tile rows, the 86 um spine
# and two 4 um edge bands give 256 um. The core keeps 0.54 um for the pins.
export DIE_AREA = 0 0 372.0 256.0
export CORE_AREA = 0.54 0.54 371.46 255.46
export XBAR_EDGE_BAND = 4.0
export XBAR_SIDE_MARGIN = 6.0
export MAX_ROUTING_LAYER = M7
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/xbar/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/xbar/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/flow/xbar/pins.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/xbar/tapcell.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 1.0
# Keep the placement halo as small as the row halo, because the edge bands are only 4 um deep and carry the out_* buffers.
export MACRO_PLACE_HALO = 2 1

# Power grid
export PDN_TCL = $(PROJECT_ROOT)/flow/xbar/grid.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/xbar/post_pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/xbar/place.tcl
# A speed grade may give the first ingress and reset registers one flop master of its own.
export XBAR_PORT_REGISTER ?=
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/common/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/post_detail_place.tcl

# Clock tree
# The constraints are read again after the tree, and timing is repaired there, so the tree stage skips its own repair.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/xbar/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/xbar/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Setup is repaired on the tree with 20 ps in hand, since routing took up to 45 ps from the row buses to the far tiles.
export SETUP_SLACK_MARGIN = 20
# The top's tree takes BUFx4 to BUFx24, a wider set than the tile's BUFx6f, BUFx12f, BUFx16f and BUFx24, since
# release 1.x met its clock targets with it; a narrower set has not been tried here.
export CTS_BUF_LIST = $(foreach size,4 6f 8 10 12f 16f 24,BUFx$(size)_ASAP7_75t_$(CLOCK_VT))
# Leaf clusters of the top's tree span at most this many microns, and the register clock pins see at most this slew (ps).
export XBAR_CLOCK_CLUSTER_DIAMETER ?= 20
export XBAR_CLOCK_SINK_SLEW ?= 40
# Routing adds this much to the top's tree and not to the tiles' branch, in ps at SS and at FF.
export XBAR_CLOCK_ROUTE_ALLOWANCE ?= 0 0
export XBAR_SDC_FILE = $(PROJECT_ROOT)/$(LEVEL_SDC)

# Routing
# Repair after global routing is left to the routed repair, because on global routes it buffered 9,900 nets over
# and into the tiles against crosstalk that no limit asks for, and grew the top by 12,000 cells.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/xbar/global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_DETAIL_ROUTE_TCL = $(PNR_HOOKS)/xbar/routed_repair.tcl
export XBAR_SHIFT_SDC_FILE = $(PROJECT_ROOT)/$(CONSTRAINTS)/xbar.shift.sdc
export XBAR_TRIM_TCL = $(PROJECT_ROOT)/flow/xbar/trim_scan_inputs.tcl
export XBAR_UPSIZE_TCL = $(PROJECT_ROOT)/flow/xbar/upsize_repeaters.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/xbar/final_report.tcl

# Routed repair margins
# Functional hold is mended on routed wires without a margin. With one, the repair padded every end that met hold
# narrowly, against crosstalk that no limit asks for: 1,600 buffers, and hold cells at 9.3% of the top's area. The
# chain hops in shift keep 3 ps, since sign-off read one of them 3.4 ps worse than the flow did. Setup keeps 5 ps,
# as the tile's does.
export ROUTED_HOLD_MARGIN = -0.1
export ROUTED_SHIFT_HOLD_MARGIN = 3
export ROUTED_SETUP_MARGIN = 5

# Settings of a speed grade
-include $(if $(GRADE_DIR),$(PROJECT_ROOT)/$(GRADE_DIR)/$(LEVEL_TOP).mk)
