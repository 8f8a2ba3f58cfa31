# Routed timing repair of the top

# Keep the repairs to the level's cells
# The routing stage does not apply the flow's list of barred cells, and its repairs had put delay cells and
# regular-threshold buffers on the ingress and row-bus paths.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PNR_HOOKS)/xbar/repair_price.tcl

# Read the functional constraints again on extracted wires
# The port budgets count from the register nearest the mean clock arrival, and the clock tree stage chose it on
# estimated wires. Timed from that register, the routed ingress paths missed hold by up to 26 ps.
set ::clock_tree_built 1
extract_parasitics -ext_model_file $::env(ROUTED_EXTRACTION_RULES) -for_timing
read_sdc $::env(XBAR_SDC_FILE)
set_propagated_clock [all_clocks]

# Repair the functional timing as every level does, and route once at the end
set ::route_again_later 1
source $::env(PNR_HOOKS)/routed_repair.tcl

# Repair hold with the two smallest low-threshold buffers, at the cost of setup
# They give the most FF delay for their area, and the larger ones took twice the area for each picosecond.
proc repair_hold {{margin {}}} {
  if {$margin eq {}} {
    set margin $::env(ROUTED_HOLD_MARGIN)
  }
  set large_buffers [get_lib_cells {BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}]
  set_dont_use $large_buffers
  repair_timing -hold -hold_margin $margin -allow_setup_violations
  unset_dont_use $large_buffers
}

# Leave the ports out of the shift hold repair, the scan ports and the ingress credits aside
# This session holds both corners, and there the latency of the divided and forwarded test clocks mixes them: the
# ingress and egress ports read up to 100 ps short of a hold that timing at one corner shows them to meet, and their
# repair cost 4,000 hold buffers and 100 ps of functional setup. Their hold in shift is judged at sign-off, one
# corner at a time, and the functional repair covers the same paths. The scan ports are trimmed on their own below.
# The ingress credits are timed in shift against test_phase[0], which leaves the top later than their registers
# clock, so they need more hold there than in function, and sign-off found three of them 1 ps short; padding their
# eight paths costs little.
proc leave_shift_ports {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_in* [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]] && ![string match in_credit* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set_false_path -hold -from $inputs
  set_false_path -hold -to $outputs
  set ::shift_ports [list $inputs $outputs]
}

# Repair hold in shift
# The phases reach the registers through the other inputs of the clock multiplexers and through trees of their
# own, and the top's chains hop between AHB and core registers, so the scan paths have hold checks that the
# functional constraints never time. Setup has most of the 5 ns shift period in hand, so only hold moves. A larger
# margin does not pay: with 9 or 20 ps in hand the egress ports, which shift also holds against phase 0, lost up to
# 30 ps of functional setup.
read_sdc $::env(XBAR_SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
leave_shift_ports
repair_routed_timing -setup_margin 0 -hold_margin $::env(ROUTED_SHIFT_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(ROUTED_EXTRACTION_RULES)] -route_args $::all_args

# Mend the last hold misses in shift on the full extraction, giving up setup
# The rounds above time only part of the coupling and took back rounds that traded setup for hold, so on the full
# extraction the ingress and credit ports still missed hold by up to 16 ps in either mode.
source $::env(XBAR_TRIM_TCL)
extract_parasitics -ext_model_file $::env(ROUTED_EXTRACTION_RULES) -for_timing
read_sdc $::env(XBAR_SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
leave_shift_ports
global_route -start_incremental
repair_hold $::env(ROUTED_SHIFT_HOLD_MARGIN)

# Find the inputs of the top's own chains in the stitch's list
set chain_inputs {}
set handle [open $::env(RESULTS_DIR)/scan_chains.tsv]
gets $handle
while {[gets $handle line] >= 0} {
  set port "scan_in\[[lindex [split $line "\t"] 0]\]"
  if {$port ni $chain_inputs} {
    lappend chain_inputs $port
  }
}
close $handle
if {[llength $chain_inputs] == 0} {
  utl::error FLW 843 "No chain in $::env(RESULTS_DIR)/scan_chains.tsv"
}

# Measure the hold of the top's scan inputs in shift
set scan_hold {}
foreach port $chain_inputs {
  dict set scan_hold $port shift [scan_input_hold $port 1]
}

# Go back to the functional constraints, which the later stages take from this one
# Reading a file over another keeps its exceptions, so the shift one on the scan flops' data pins is removed first.
set unselected_data [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == D"]
unset_path_exceptions -hold -from [all_registers] -to $unselected_data
unset_path_exceptions -hold -from [lindex $::shift_ports 0]
unset_path_exceptions -hold -to [lindex $::shift_ports 1]
read_sdc $::env(XBAR_SDC_FILE)
set_propagated_clock [all_clocks]

# Mend the last functional hold misses the same way
repair_hold

# Mend the slew limits, the scan enable and test mode nets included, then hold once more
# Sign-off times the slew of the scan enable tree as if scan_en switched, and found 45 of its pins up to 37% over
# the limit at SS behind delay cells that hold repair had put in; the test mode net into the 64 gates of the tile
# chain ends later read 0.46 ns the same way. This timer gives a net held by case analysis no slew, so the case
# analysis is lifted for the repair.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_hold

# Trim the scan inputs' hold buffers to what both modes need
foreach port $chain_inputs {
  dict set scan_hold $port func [scan_input_hold $port 0]
}
trim_scan_inputs $scan_hold

# Mend the last setup misses by larger repeaters on their paths
source $::env(XBAR_UPSIZE_TCL)
global_route -end_incremental

# Route once more, since extraction drops the router's patches from the database
detailed_route {*}$::all_args

# Record the stage on the extracted wires
extract_parasitics -ext_model_file $::env(ROUTED_EXTRACTION_RULES) -for_timing
source $::env(RECORD_STAGE_TCL)
record_stage route 5_2_route.def extracted
