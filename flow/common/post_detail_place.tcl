# Placement record

source $::env(RECORD_STAGE_TCL)
record_stage place 3_place.def
