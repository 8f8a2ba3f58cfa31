# Column tile

LEVEL_TOP := xbar_tile
LEVEL_FILES := rtl/xbar_pkg.sv rtl/xbar_clock_gate.sv $(sort $(wildcard rtl/tile/*.sv))
LEVEL_SDC := constraints/xbar_tile.func.sdc
LEVEL_MODES := func shift
LEVEL_CI_DATABASE := 5_route.odb

# Picture groups: the eight crosspoints, west to east in the plan
LEVEL_IMAGE_GROUPS := $(foreach input,0 1 2 3 4 5 6 7,^gen_crosspoint.$(input).)
LEVEL_IMAGE_RESOLUTION := 0.25
