# Column tile, functional mode

# Take the period and port budgets of release 1.x unless a speed grade set them first
if {![info exists ::core_period]} {
  set ::core_period 640
  set ::spine_budget 420
  set ::egress_budget 390
  set ::scan_budget 320
}

# Define the core clock
create_clock -name clk -period $::core_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold shift off
# Shift has its own constraints, so the scan enable is held low here and every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# Model drivers and loads
# The top drives every tile pin from a buffer, and each tile output sees one buffer input and a few microns of channel wire.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Count budgets from the mean arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budget the row buses and configuration
set spine_inputs [get_ports {row_valid[*] row_sop[*] row_eop[*] row_data[*] cfg_* rst_n}]
set_input_delay {*}$outside -max $::spine_budget $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# Budget credits and status
set spine_outputs [get_ports {xp_credit[*] stat_cell_sent}]
set_output_delay {*}$outside -max $::spine_budget $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Budget the egress link
set egress_outputs [get_ports {out_valid out_sop out_eop out_data[*]}]
set_output_delay {*}$outside -max $::egress_budget $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs
set_input_delay {*}$outside -max $::egress_budget [get_ports out_credit]
set_input_delay {*}$outside -min 0 [get_ports out_credit]

# Budget the scan ports
# The chain ends are plain register pins in this mode too, so they keep half a period outside the tile.
set_input_delay {*}$outside -max $::scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $::scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
