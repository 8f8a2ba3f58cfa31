# Early IR drop on the floorplan grid

foreach name {PROJECT_ROOT XBAR_FLOORPLAN_DB XBAR_BUMP_DIR XBAR_IR_DIR XBAR_SUPPLY_VOLTS XBAR_SPINE_MW_PER_MM2 XBAR_MEMORY_MW
  XBAR_TILE_MW XBAR_IR_LIMIT_PCT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "early_ir: $name is not set"
    exit 1
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(XBAR_IR_DIR)
file mkdir $out

# Read the floorplan
if {![file exists $::env(XBAR_FLOORPLAN_DB)]} {
  puts "early_ir: no floorplan $::env(XBAR_FLOORPLAN_DB)"
  exit 1
}
read_db $::env(XBAR_FLOORPLAN_DB)

# Write the bump feed points
source $::env(PROJECT_ROOT)/flow/xbar/bumps.tcl

# Read the typical libraries
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_nldm_2*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
set volts $::env(XBAR_SUPPLY_VOLTS)
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# Use the kit's layer resistances, and give M8 and M9 the M7 value per square
# The technology has no resistance for M8 and M9, and the analysis stops on a layer without one.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Find the macros
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {double([$die dy]) / $unit}]
set tiles {}
set memories {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    xbar_tile {lappend tiles $inst}
    fakeregfile_128x64 {lappend memories $inst}
  }
}

# Spread the planned power of the spine and edge bands over their tap cells
# Before placement the taps are the only cells on the rails, 25 um apart in every row, so they carry the load.
# The end caps are left out, because they line every macro edge and would pile the load up there.
# The spine density includes its memories, so their share is taken off the standard cells.
set density $::env(XBAR_SPINE_MW_PER_MM2)
set die_width [expr {double([$die dx]) / $unit}]
set tile_height [expr {double([[[lindex $tiles 0] getMaster] getHeight]) / $unit}]
set cell_area [expr {$die_width * ($die_height - 2 * $tile_height)}]
set memory_mw $::env(XBAR_MEMORY_MW)
set cell_mw [expr {$density * $cell_area * 1e-6 - [llength $memories] * $memory_mw}]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [string match TAP_* [$inst getName]]} {
    lappend taps $inst
  }
}
if {[llength $taps] == 0 || $cell_mw <= 0} {
  puts "early_ir: no taps or no standard-cell power"
  exit 1
}
set tap_watts [expr {$cell_mw * 1e-3 / [llength $taps]}]
foreach tap $taps {
  set_pdnsim_inst_power -inst [$tap getName] -power $tap_watts
}
foreach memory $memories {
  set_pdnsim_inst_power -inst [$memory getName] -power [expr {$memory_mw * 1e-3}]
}
set tile_mw $::env(XBAR_TILE_MW)
foreach tile $tiles {
  set_pdnsim_inst_power -inst [$tile getName] -power [expr {$tile_mw * 1e-3}]
}
set total_mw [expr {$cell_mw + [llength $memories] * $memory_mw + [llength $tiles] * $tile_mw}]
puts [format "early_ir: %.1f mW in %d taps, %d memories at %.1f mW, %d tiles at %.1f mW, %.1f mW in all" \
  $cell_mw [llength $taps] [llength $memories] $memory_mw [llength $tiles] $tile_mw $total_mw]

# Feed each net at its own bumps only
set worst 0.0
foreach net_name {VDD VSS} {
  set source $::env(XBAR_BUMP_DIR)/$net_name.vsrc
  check_power_grid -net $net_name -floorplanning -dont_require_terminals
  tee -variable report [list analyze_power_grid -net $net_name -vsrc $source -source_type BUMPS \
    -voltage_file $out/$net_name.voltage.csv -error_file $out/$net_name.errors.rpt]
  if {![regexp {Worstcase IR drop: *([0-9.eE+-]+)} $report -> drop]} {
    puts "early_ir: no drop in the report of $net_name"
    exit 1
  }
  set percent [expr {100.0 * $drop / $volts}]
  puts [format "early_ir: %s drops %.2f mV, %.2f%%" $net_name [expr {$drop * 1000}] $percent]
  set worst [expr {max($worst, $percent)}]
}

# Judge the worse rail against the limit
set channel [open $out/summary.txt w]
puts $channel [format "worst_drop_pct %.3f\nlimit_pct %s\ntotal_power_mw %.1f" $worst $::env(XBAR_IR_LIMIT_PCT) $total_mw]
close $channel
if {$worst > $::env(XBAR_IR_LIMIT_PCT)} {
  puts [format "early_ir: FAIL, %.2f%% is over the %s%% limit" $worst $::env(XBAR_IR_LIMIT_PCT)]
  exit 1
}
puts [format "early_ir: PASS, %.2f%% against the %s%% limit" $worst $::env(XBAR_IR_LIMIT_PCT)]
