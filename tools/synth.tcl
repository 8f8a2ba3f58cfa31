# Synthesis script

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# Set the threads
set_thread_count $::env(SYNTH_THREADS)

# Read the slow libraries
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the source
# Registers that are constant or equal from reset stay, so the register check can pair each one with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design, with hardened blocks and memories as boxes
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build the netlist
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Write the results
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist -flat $out/$top.v
