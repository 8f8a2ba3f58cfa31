# Floorplan record

source $::env(RECORD_STAGE_TCL)
record_stage floorplan 2_floorplan.def
