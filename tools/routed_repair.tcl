# Routed timing repair

# Repair setup and hold on extracted wires, and route each round again
# Timing after global routing estimates the wires, and the routed top still missed hold at the egress ports by up
# to 12 ps at the fast corner. Rounds that lose are taken back.
set setup_margin 0
if {[info exists ::env(ROUTED_SETUP_MARGIN)]} {
  set setup_margin $::env(ROUTED_SETUP_MARGIN)
}
if {[info exists ::routed_setup_margin]} {
  set setup_margin $::routed_setup_margin
}
set_propagated_clock [all_clocks]
repair_routed_timing -setup_margin $setup_margin -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(ROUTED_EXTRACTION_RULES)] -route_args $::all_args

# Record the stage on the extracted wires, and route once more
# Extraction drops the router's patches from the database. A level that repairs further does both at its end.
if {![info exists ::route_again_later]} {
  source $::env(RECORD_STAGE_TCL)
  record_stage route 5_2_route.def extracted
  detailed_route {*}$::all_args
}
