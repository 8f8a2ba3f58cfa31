# Crossbar top scan chains

# Stitch the top's own flops into chains 56, 57 and 58 in placement order
# The spine is wide and low, so the chains run in rows, west from the test pins on the east edge and back.
# No chain may end on a synchronizer's first stage or on a register of the AHB clock, since the scan outputs are
# timed against the core clock and either would make its scan output a crossing.
set ::scan_chains {56 57 58}
set ::scan_strips rows
set ::scan_not_last {\.u_[a-z_]+_sync\.meta|^u_regs\.(state|request|address_word|access_write|access_data|ahb_hrdata|u_core_ready_sync|u_acknowledge_sync)[^a-z_]}
source $::env(PROJECT_ROOT)/scripts/scan_stitch.tcl

# Buffer the scan enable
source $::env(PNR_HOOKS)/scan_enable_tree.tcl

# Buffer every bare port, the scan ports among them
source $::env(PROJECT_ROOT)/scripts/port_buffers.tcl

# Record the stage
source $::env(RECORD_STAGE_TCL)
record_stage global_place 3_3_place_gp.def
