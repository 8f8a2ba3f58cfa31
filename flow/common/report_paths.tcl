# Worst paths of a saved stage

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DATABASE)
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Report slack and the worst paths by endpoint
report_wns -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 1

# Report the fanout of the scan enable tree
set enable_loads 0
foreach pin [get_pins -of_objects [get_nets scan_en]] {
  incr enable_loads
}
puts "scan_en drives $enable_loads pins from its port"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
