# Column tile

LEVEL_TOP := xbar_tile
LEVEL_FILES := $(LEVEL_RTL)/xbar_pkg.sv $(LEVEL_RTL)/xbar_clock_gate.sv $(sort $(wildcard $(LEVEL_RTL)/tile/*.sv))
LEVEL_SDC := $(CONSTRAINTS)/xbar_tile.func.sdc
LEVEL_MODES := func shift
LEVEL_CI_DATABASE := 5_route.odb

# Picture groups: the eight crosspoints, west to east in the plan
LEVEL_IMAGE_GROUPS := $(foreach input,0 1 2 3 4 5 6 7,^gen_crosspoint.$(input).)
LEVEL_IMAGE_RESOLUTION := 0.25
