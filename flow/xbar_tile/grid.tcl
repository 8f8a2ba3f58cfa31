# Column tile power grid

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the core grid with its pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins M6

# Add the rails on M1 and M2
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Add the straps
# M6 straps at 10.8 um dropped 0.33 mV per mW of tile power, too close to the 3.5 mV limit, so M6 stays at 5.4 um.
# With M5 also at 5.4 um the burst of the functional workload (11 mW) dropped 0.62%, mostly along the M1 and M2
# rails between M5 straps, so M5 runs at half that pitch.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(TILE_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Join the layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
