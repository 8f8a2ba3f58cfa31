# Crossbar top, scan shift

# Take the period and port budgets of release 1.x unless a speed grade set them first
if {![info exists ::core_period]} {
  set ::core_period 640
  set ::ingress_budget 416
  set ::egress_budget 290
}

# Define the test clock and its four shift phases
# Each phase is the test clock gated by one divider bit, so it follows every fourth high pulse of the test clock,
# 1250 ps after the phase before it. Each phase is also forwarded on its test_phase port, and the tester times the
# chains against those pins.
create_clock -name test_clk -period 1250 [get_ports test_clk]
for {set phase 0} {$phase < 4} {incr phase} {
  set edges [list [expr {1 + 2 * $phase}] [expr {2 + 2 * $phase}] [expr {9 + 2 * $phase}]]
  create_generated_clock -name shift_clk$phase -source [get_ports test_clk] -edges $edges \
    [get_pins u_test_clocks.gen_phase?$phase?.u_gate.u_icg/GCLK]
  create_generated_clock -name shift_clk${phase}_out -source [get_pins u_test_clocks.gen_phase?$phase?.u_gate.u_icg/GCLK] \
    -divide_by 1 [get_ports "test_phase\[$phase\]"]
}

# Keep the functional clocks on their pins
# The clock multiplexers pass the phases in shift, so these reach no register.
create_clock -name clk -period $::core_period [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]

# Set margins on every clock
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the memory's typical view
# The kit's DFFHQNx1 clock-to-output is 1.46 times slower at SS and 0.72 times as long at FF as at TT, so those
# ratios, with the 5% on top, stand in for the missing corners.
set_timing_derate -late 1.53 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.53 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.68 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Hold shift on
# Test mode and scan enable stay high for the whole shift, so the clock multiplexers pass the phases, every flop loads
# its scan input and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Model drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Count budgets from the mean arrival
source /opt/signoff/sdc.tcl
set phase_zero [at_mean_arrival shift_clk0]

# Bound the forwarded phases
# The tester times the chains against these pins, so they only need to leave within the shift period.
for {set phase 0} {$phase < 4} {incr phase} {
  set_output_delay -clock shift_clk$phase 0 [get_ports "test_phase\[$phase\]"]
}

# Budget each chain against its own forwarded phase
# Tiles 2j and 2j+1 shift on phase j and the top's own chains on phase 0. 2000 ps outside, 40% of the shift period,
# covers the tester's skew and wire.
for {set phase 0} {$phase < 4} {incr phase} {
  set inputs {}
  set outputs {}
  for {set bit [expr {14 * $phase}]} {$bit < 14 * $phase + 14} {incr bit} {
    lappend inputs "scan_in\[$bit\]"
    lappend outputs "scan_out\[$bit\]"
  }
  if {$phase == 0} {
    lappend inputs {scan_in[56]} {scan_in[57]} {scan_in[58]}
    lappend outputs {scan_out[56]} {scan_out[57]} {scan_out[58]}
  }
  set_input_delay -clock shift_clk${phase}_out -max 2000 [get_ports $inputs]
  set_input_delay -clock shift_clk${phase}_out -min 0 [get_ports $inputs]
  set_output_delay -clock shift_clk${phase}_out -max 2000 [get_ports $outputs]
  set_output_delay -clock shift_clk${phase}_out -min 0 [get_ports $outputs]
}

# Budget the top's own ports against the forwarded phase 0
# The registers behind them shift on phase 0, and test_phase[0] leaves the top's tree beside them, so the tester times
# them against that pin as it does the chains. They keep their functional budgets, so that no port is left open.
# With the scan enable high their paths end on unselected data pins.
set core_inputs [get_ports {in_valid[*] in_sop[*] in_eop[*] in_dest[*] in_data[*] rst_n}]
set_input_delay -clock shift_clk0_out -max $::ingress_budget $core_inputs
set_input_delay -clock shift_clk0_out -min 0 $core_inputs
set_output_delay -clock shift_clk0_out -max $::ingress_budget [get_ports {in_credit[*]}]
set_output_delay -clock shift_clk0_out -min 0 [get_ports {in_credit[*]}]

set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay -clock shift_clk0_out -max 1000 $ahb_inputs
set_input_delay -clock shift_clk0_out -min 0 $ahb_inputs
set_output_delay -clock shift_clk0_out -max 1000 $ahb_outputs
set_output_delay -clock shift_clk0_out -min 0 $ahb_outputs

# Budget the egress links against the mean arrival of phase 0
# The tiles behind them shift on all four phases, so they keep their functional budgets on the phase of the top.
set egress_outputs [get_ports {out_valid[*] out_sop[*] out_eop[*] out_data[*]}]
set_output_delay {*}$phase_zero -max $::egress_budget $egress_outputs
set_output_delay {*}$phase_zero -min 0 $egress_outputs
set_input_delay {*}$phase_zero -max $::egress_budget [get_ports {out_credit[*]}]
set_input_delay {*}$phase_zero -min 0 [get_ports {out_credit[*]}]

# Leave out hold between registers at the data pins of the scan flops
# The case analysis holds scan_en high, so each scan flop loads its scan input and its data pin cannot change what it
# stores. Only flops whose scan enable the timer sees at 1 are listed, and paths from the ports keep their checks.
# Proof: the kit's SDFH stores SE ? SI : D, and the list holds only flops whose SE the timer's own constant
# propagation evaluates to 1, so D is not in the function of any listed flop in this mode. The scan shift
# simulation of the netlists checks the same in operation.
set unselected_data {}
foreach enable [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"] {
  if {[sta::pin_sim_logic_value $enable] eq "1"} {
    lappend unselected_data [get_pins -of_objects [$enable instance] -filter "name == D"]
  }
}
if {![llength $unselected_data]} {
  error "no scan flop has its scan enable held at 1"
}
set_false_path -hold -from [all_registers] -to $unselected_data
