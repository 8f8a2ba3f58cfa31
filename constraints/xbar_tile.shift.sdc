# Column tile, scan shift

# Take the period and port budgets of release 1.x unless a speed grade set them first
if {![info exists ::core_period]} {
  set ::core_period 640
  set ::spine_budget 420
  set ::egress_budget 390
}

# Define the shift clock
# In shift the top drives the tile clock pin with one 200 MHz shift phase.
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold shift on
# The scan enable stays high for the whole shift, so every flop loads its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Model drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Count budgets from the mean arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budget the scan chains
# 2000 ps outside, 40% of the shift period, covers the top's wire from its test pins and the tester's own skew.
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Budget the functional ports
# They keep their functional budgets, so that no port is left open; with the scan enable high their paths end on unselected data pins.
set spine_inputs [get_ports {row_valid[*] row_sop[*] row_eop[*] row_data[*] cfg_* rst_n}]
set_input_delay {*}$outside -max $::spine_budget $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

set spine_outputs [get_ports {xp_credit[*] stat_cell_sent}]
set_output_delay {*}$outside -max $::spine_budget $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

set egress_outputs [get_ports {out_valid out_sop out_eop out_data[*]}]
set_output_delay {*}$outside -max $::egress_budget $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs
set_input_delay {*}$outside -max $::egress_budget [get_ports out_credit]
set_input_delay {*}$outside -min 0 [get_ports out_credit]
