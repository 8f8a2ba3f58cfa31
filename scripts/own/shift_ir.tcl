# Static IR drop at the shift peak

set level $::env(IR_LEVEL)
set volts $::env(IR_VOLTS)
set limit $::env(IR_LIMIT_PCT)
set out $::env(IR_DIR)

foreach path [concat $::env(IR_LEFS) $::env(IR_LIBS) $::env(IR_DEF) $::env(IR_SPEF) $::env(IR_SDC) $::env(IR_VCD) $::env(IR_SOURCES)] {
  if {![file exists $path]} {
    puts "shift_ir: missing $path"
    exit 2
  }
}

# Read the routed level at the typical corner
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_def $::env(IR_DEF)
read_spef $::env(IR_SPEF)
set clock_tree_built 1
read_sdc $::env(IR_SDC)
set_propagated_clock [all_clocks]

# Take the activity of the shift window from the simulation
lassign $::env(IR_WINDOW) begin end
read_vcd -scope $::env(IR_SCOPE) -begin_time $begin -end_time $end $::env(IR_VCD)
tee -variable activity {report_activity_annotation}
if {![regexp -line {^vcd\s+(\d+)} $activity -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $activity -> unannotated]} {
  puts "shift_ir: activity annotation not read"
  exit 2
}
puts "shift_ir: activity of $annotated pins read over $begin to $end ps, $unannotated pins without it"
if {$unannotated > 0.05 * ($annotated + $unannotated)} {
  puts "shift_ir: FAIL $level, over 5% of the pins have no activity"
  exit 1
}

# Give each hardened block its own shift power
foreach {master milliwatts} $::env(IR_BLOCK_MW) {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts * 1e-3}]
    }
  }
}

# Report the power of the window
tee -variable power {report_power -digits 4}
if {![regexp {Total\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)} $power -> internal switching leakage total]} {
  puts "shift_ir: power report not read"
  exit 2
}
puts [format "shift_ir: %s shift power %.3f mW from the views (internal %.3f, switching %.3f, leakage %.4f)" $level \
  [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]

# Solve each rail with the kit's resistances
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
# The technology gives M8 and M9 no resistance, and the solver stops on such a layer, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
set worst 0.0
foreach net {VDD VSS} {
  if {$::env(IR_SOURCES) ne ""} {
    # Hold each net's sources at its own level, because the bump files give the VSS squares the supply voltage too,
    # which leaves the drop right but writes every VSS node near 0.7 V.
    set rail_volts [expr {$net eq "VDD" ? $volts : 0.0}]
    set given [open [file join [file dirname [lindex $::env(IR_SOURCES) 0]] $net.vsrc]]
    set held [open $out/$net.vsrc w]
    foreach line [split [string trim [read $given]] "\n"] {
      if {[llength [set fields [split $line ,]]] != 4} {
        puts "shift_ir: source line not read: $line"
        exit 2
      }
      puts $held [join [list {*}[lrange $fields 0 2] $rail_volts] ,]
    }
    close $given
    close $held
    set feed [list -vsrc $out/$net.vsrc]
  } else {
    set feed [list -source_type STRAPS]
  }
  tee -variable report [list analyze_power_grid -net $net {*}$feed -voltage_file $out/$net.voltage.csv]
  if {![regexp {Worstcase IR drop: *([0-9.eE+-]+)} $report -> drop]} {
    puts "shift_ir: no drop in the report of $net"
    exit 2
  }
  if {[regexp {Total power *: *([0-9.eE+-]+)} $report -> solved]} {
    puts [format "shift_ir: %s %s carries %.3f mW, blocks at their own runs' power" $level $net [expr {$solved * 1e3}]]
  }
  set percent [expr {100.0 * $drop / $volts}]
  puts [format "shift_ir: %s %s drops %.2f mV, %.3f%%" $level $net [expr {$drop * 1e3}] $percent]
  set worst [expr {max($worst, $percent)}]
}

if {$worst > $limit} {
  puts [format "shift_ir: FAIL %s %.3f%% over the %s%% limit" $level $worst $limit]
  exit 1
}
puts [format "shift_ir: PASS %s %.3f%% within the %s%% limit" $level $worst $limit]
