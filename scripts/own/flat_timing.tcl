# Flat timing across the hierarchy

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set blocks $::env(FLAT_BLOCKS)

# Stop on any input that is missing
foreach path [concat $::env(FLAT_LIBS) $::env(FLAT_LEFS) $::env(FLAT_NETLISTS) $::env(FLAT_SPEF) $::env(FLAT_BLOCK_SPEF) $::env(FLAT_SDC)] {
  if {![file exists $path]} {
    puts "flat: missing $path"
    exit 2
  }
}

# Read the cells, then both netlists, and link the top with every block copy inside it
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(FLAT_TOP)
puts "flat: $::env(FLAT_TOP) linked with [llength [get_cells -hierarchical *]] instances"

# Read the top's parasitics, then each block copy's under its own instance
read_spef $::env(FLAT_SPEF)
foreach block $blocks {
  read_spef -path $block $::env(FLAT_BLOCK_SPEF)
}
# Count the drivers without parasitics whose nets have loads; a driver of nothing needs none
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> drivers]} {
  puts "flat: parasitic annotation report not read"
  puts $annotation
  exit 2
}
set unannotated 0
set listing 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found} $name]} {
    set listing [regexp {unannotated drivers} $name]
    continue
  }
  if {!$listing || $name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    incr unannotated
    puts "flat: no parasitics on $name, which is not found"
    continue
  }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  set ports [get_ports -quiet -of_objects [get_nets -of_objects $pin]]
  if {[llength $loads] + [llength $ports] > 0} {
    incr unannotated
    puts "flat: no parasitics on the loaded net of $name"
  }
}
puts "flat: $unannotated loaded nets without parasitics, [expr {$drivers - $unannotated}] unloaded drivers left out"

# Time the mode with the clock tree as built
set clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Report worst and total slack for setup and hold
set setup_worst [sta::worst_slack_cmd max]
set setup_total [sta::total_negative_slack_cmd max]
set hold_worst [sta::worst_slack_cmd min]
set hold_total [sta::total_negative_slack_cmd min]
set unit 1e-12
puts [format "flat: %-5s %-2s setup WNS %8.1f ps TNS %10.1f ps  hold WNS %8.1f ps TNS %10.1f ps" $mode $corner \
  [expr {$setup_worst / $unit}] [expr {$setup_total / $unit}] [expr {$hold_worst / $unit}] [expr {$hold_total / $unit}]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(FLAT_REPORT).setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(FLAT_REPORT).hold.txt
report_check_types -violators -digits 1 > $::env(FLAT_REPORT).violators.txt
if {$unannotated > 0} {
  exit 3
}
if {$setup_worst < 0 || $hold_worst < 0} {
  exit 1
}
