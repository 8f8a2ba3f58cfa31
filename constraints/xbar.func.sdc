# Crossbar top, functional mode

# Take the period and port budgets of release 1.x unless a speed grade set them first
if {![info exists ::core_period]} {
  set ::core_period 640
  set ::ingress_budget 416
  set ::egress_budget 290
}

# Define the core and AHB clocks
create_clock -name clk -period $::core_period [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]

# Define the test clock and its four shift phases
# Each phase is the test clock gated by one divider bit, so it follows every fourth high pulse of the test clock,
# 1250 ps after the phase before it. The phases stay defined here, held still by the test mode.
create_clock -name test_clk -period 1250 [get_ports test_clk]
for {set phase 0} {$phase < 4} {incr phase} {
  set edges [list [expr {1 + 2 * $phase}] [expr {2 + 2 * $phase}] [expr {9 + 2 * $phase}]]
  create_generated_clock -name shift_clk$phase -source [get_ports test_clk] -edges $edges \
    [get_pins u_test_clocks.gen_phase?$phase?.u_gate.u_icg/GCLK]
  create_generated_clock -name shift_clk${phase}_out -source [get_pins u_test_clocks.gen_phase?$phase?.u_gate.u_icg/GCLK] \
    -divide_by 1 [get_ports "test_phase\[$phase\]"]
}

# Set margins on every clock
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the memory's typical view
# The view has typical delays only. The kit's DFFHQNx1 clock-to-output is 1.46 times slower at SS and 0.72 times
# as long at FF as at TT (94.5, 64.7 and 46.7 ps at 20 ps slew and 2.9 fF), so those ratios, with the 5% on top,
# stand in for the missing corners.
set_timing_derate -late 1.53 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.53 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.68 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Hold test off
# The test mode and scan enable are static pins that stay low in functional operation, so the clock multiplexers pass
# the core and AHB clocks and every scan flop and clock gate follows its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Bound the AHB crossings
# Every path between clk and hclk crosses through the request and acknowledge handshake. The synchronizers have no
# timing relation, and the access and read data are held steady for at least two cycles of the receiving clock before
# they are used, so two core periods, AHB input budget included, are allowed with no latency credit, and hold is not
# checked. The two clocks get no asynchronous clock group, because a group would drop this bound.
set_max_delay [expr {2 * $::core_period}] -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay [expr {2 * $::core_period}] -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Bound the AHB reset into the core
# hresetn enters the core only through its synchronizer and is held for four AHB cycles. Its input delay carries
# its 1 ns AHB budget and the latency of the AHB tree, which the bound of the handshake has no room for, so its
# wire into the synchronizer gets one AHB period instead.
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]

# Model drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Count budgets from the mean arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set host [at_mean_arrival hclk]

# Budget the ingress links and the core reset
set ingress_inputs [get_ports {in_valid[*] in_sop[*] in_eop[*] in_dest[*] in_data[*] rst_n}]
set_input_delay {*}$core -max $::ingress_budget $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max $::ingress_budget [get_ports {in_credit[*]}]
set_output_delay {*}$core -min 0 [get_ports {in_credit[*]}]

# Budget the egress links
set egress_outputs [get_ports {out_valid[*] out_sop[*] out_eop[*] out_data[*]}]
set_output_delay {*}$core -max $::egress_budget $egress_outputs
set_output_delay {*}$core -min 0 $egress_outputs
set_input_delay {*}$core -max $::egress_budget [get_ports {out_credit[*]}]
set_input_delay {*}$core -min 0 [get_ports {out_credit[*]}]

# Budget the AHB port and its reset
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$host -max 1000 $ahb_inputs
set_input_delay {*}$host -min 0 $ahb_inputs
set_output_delay {*}$host -max 1000 $ahb_outputs
set_output_delay {*}$host -min 0 $ahb_outputs

# Bound the forwarded phases
# The tester times the chains against these pins, so they only need to leave within the shift period.
for {set phase 0} {$phase < 4} {incr phase} {
  set_output_delay -clock shift_clk$phase 0 [get_ports "test_phase\[$phase\]"]
}

# Budget the scan ports
# The chain ends are timed as plain register pins here too, across the die to the far tiles, in one cycle.
set_input_delay {*}$core -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
