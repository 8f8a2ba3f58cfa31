# Repair of the new logic in a functional ECO on extracted wires

# The caller holds every released cell and net dont-touch, so only the new logic is sized, swapped and buffered, and
# only its nets are routed again. Placement wires left the drop counters' carry 60 ps short of setup at SS once
# routed.
set_propagated_clock [all_clocks]
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin 0 \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer M2 -top_routing_layer M7 {*}$::env(ECO_ROUTE_ARGS)]
