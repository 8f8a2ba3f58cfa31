# Parasitics of the final layout

# Read the layout from its DEF
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Extract with the platform's rules and via resistance
source [file dirname [info script]]/via_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: $::env(EXTRACT_SPEF) from $::env(EXTRACT_DEF)"
