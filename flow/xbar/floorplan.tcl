# Crossbar top scan flops

# Keep the phase ring out of the chains
# Its four registers make the shift clocks from test_clk, so they must go on rotating while the chains shift.
set ::scan_keep_out {^u_test_clocks\.ring}
source $::env(PROJECT_ROOT)/scripts/scan_swap.tcl
