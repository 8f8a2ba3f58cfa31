# Crossbar top scan chains

# Stitch the top's own flops into chains 56, 57 and 58 in placement order
# The spine is wide and low, so the chains run in rows, west from the test pins on the east edge and back.
# No chain may end on a synchronizer's first stage or on a register of the AHB clock, since the scan outputs are
# timed against the core clock and either would make its scan output a crossing.
set ::scan_chains {56 57 58}
set ::scan_strips rows
set ::scan_not_last {\.u_[a-z_]+_sync\.meta|^u_regs\.(state|request|address_word|access_write|access_data|ahb_hrdata|u_core_ready_sync|u_acknowledge_sync)[^a-z_]}
source $::env(PROJECT_ROOT)/scripts/scan_stitch.tcl

# Give the first registers of the ingress links and of rst_n the low-threshold scan flop
# Their paths have a 416 ps budget on each side, and the low-threshold flop's setup time at SS is about 10 ps shorter
# for a hold time at FF within 1 ps of the regular one's.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(gen_input\[\d+\]\.u_ingress\.beat_|reset_first)} [string map {\\ {}} [$inst getName]]] &&
      [string match SDFH*_ASAP7_75t_R $master]} {
    $inst swapMaster [[ord::get_db] findMaster [string map {_R _L} $master]]
    incr swapped
  }
}
puts "port registers: $swapped first registers of the ingress and reset on low-threshold flops"

# Give them and the ingress credit registers one flop master, where a speed grade names it
# The low-threshold SDFHx1 has the shortest setup of the scan flops and a short clock-to-output.
if {$::env(XBAR_PORT_REGISTER) ne ""} {
  set port_master [[ord::get_db] findMaster $::env(XBAR_PORT_REGISTER)]
  if {$port_master eq "NULL"} {
    utl::error FLW 881 "port registers: $::env(XBAR_PORT_REGISTER) is not in the libraries"
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(gen_input\[\d+\]\.u_ingress\.(beat_|in_credit)|reset_first)} [string map {\\ {}} [$inst getName]]]} {
      $inst swapMaster $port_master
    }
  }
  puts "port registers: first registers of the ingress and reset, and the credit registers, on $::env(XBAR_PORT_REGISTER)"
}

# Buffer the scan enable
source $::env(PNR_HOOKS)/scan_enable_tree.tcl

# Buffer every bare port, the scan ports among them
source $::env(PROJECT_ROOT)/scripts/port_buffers.tcl

# Record the stage
source $::env(RECORD_STAGE_TCL)
record_stage global_place 3_3_place_gp.def
