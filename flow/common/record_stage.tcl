# Stage record

proc record_stage {stage def_name {parasitics estimate}} {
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

  # Time the stage, on extracted wires where the caller has them
  if {$parasitics eq "estimate" && [$block getInsts] ne "" && [[lindex [$block getInsts] 0] isPlaced]} {
    estimate_parasitics -placement
  }
  set wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  set tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  set whs [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]

  # Append the row, to a new table from the floorplan on
  set table $::env(REPORTS_DIR)/stages.tsv
  if {![file exists $table] || $stage eq "floorplan"} {
    set channel [open $table w]
    puts $channel "stage\tcells\tregisters\tcell_area_um2\tutilization_pct\twns_ps\ttns_ps\twhs_ps"
  } else {
    set channel [open $table a]
  }
  set row [format "%s\t%d\t%d\t%.1f\t%.1f\t%s\t%s\t%s" $stage $cells $registers $area $utilization $wns $tns $whs]
  puts $channel $row
  close $channel
  puts "stage record: $row"

  # Save a copy that other tools can read
  write_def $::env(RESULTS_DIR)/$def_name
}
