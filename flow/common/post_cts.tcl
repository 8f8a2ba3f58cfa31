# Clock tree repair

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose

# Record the stage
source $::env(RECORD_STAGE_TCL)
record_stage clock_tree 4_cts.def
