# Stage record

proc record_stage {stage def_name} {
  set block [ord::get_db_block]

  # Count cells, registers and their area
  set cells 0
  set registers 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      incr registers
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set unit [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set utilization [expr {100.0 * $area / $core_area}]
  set area [expr {$area / $unit / $unit}]

  # Time the stage
  if {[$block getInsts] ne "" && [[lindex [$block getInsts] 0] isPlaced]} {
    estimate_parasitics -placement
  }
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set wns [format %.1f [sta::time_sta_ui $wns]]
  set tns [format %.1f [sta::time_sta_ui $tns]]

  # Append the row
  set table $::env(REPORTS_DIR)/stages.tsv
  if {![file exists $table]} {
    set channel [open $table w]
    puts $channel "stage\tcells\tregisters\tcell_area_um2\tutilization_pct\twns_ps\ttns_ps"
  } else {
    set channel [open $table a]
  }
  set row [format "%s\t%d\t%d\t%.1f\t%.1f\t%s\t%s" $stage $cells $registers $area $utilization $wns $tns]
  puts $channel $row
  close $channel
  puts "stage record: $row"

  # Save a copy that other tools can read
  write_def $::env(RESULTS_DIR)/$def_name
}
