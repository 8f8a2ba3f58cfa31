# Repair record

source $::env(RECORD_STAGE_TCL)
record_stage repair 3_4_place_resized.def
