# Column tile scan chains

# Stitch the chains in placement order
source $::env(PROJECT_ROOT)/scripts/scan_stitch.tcl

# Buffer the scan enable
source $::env(PNR_HOOKS)/scan_enable_tree.tcl

# Buffer every bare port, the scan ports among them
source $::env(PROJECT_ROOT)/scripts/port_buffers.tcl

# Record the stage
source $::env(RECORD_STAGE_TCL)
record_stage global_place 3_3_place_gp.def
