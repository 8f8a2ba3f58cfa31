# Crossbar top scan chains

# Stitch the top's own flops into chains 32 and 33 in placement order
# The spine is wide and low, so the chains run in rows, west from the test pins on the east edge and back.
# No chain may end on a synchronizer's first stage, which would make its scan output a crossing.
set ::scan_chains {32 33}
set ::scan_strips rows
set ::scan_not_last {\.u_[a-z_]+_sync\.meta}
source $::env(PROJECT_ROOT)/scripts/scan_stitch.tcl

# Buffer the scan enable
source $::env(PNR_HOOKS)/scan_enable_tree.tcl

# Buffer every bare port, the scan ports among them
source $::env(PROJECT_ROOT)/scripts/port_buffers.tcl

# Record the stage
source $::env(RECORD_STAGE_TCL)
record_stage global_place 3_3_place_gp.def
