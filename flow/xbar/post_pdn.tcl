# Bump pins

source $::env(PROJECT_ROOT)/flow/xbar/bump_array.tcl

# Give each supply net one pin at each of its bumps, on its M9 straps under the 20 um pad
# The grid is fed at the bumps alone, so these are its only terminals.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set m9 [[ord::get_db_tech] findLayer M9]
set half_pad 10.0
foreach net_name {VDD VSS} {
  set bterm [odb::dbBTerm_create [$block findNet $net_name] $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  set straps [top_straps $net_name]
  foreach site [bump_sites] {
    lassign $site x y net
    if {$net ne $net_name} {
      continue
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach strap $straps {
      lassign $strap strap_x low high half_width
      if {abs($strap_x - $x) + $half_width > $half_pad || $low > $y - $half_pad || $high < $y + $half_pad} {
        continue
      }
      odb::dbBox_create $bpin $m9 [expr {round(($strap_x - $half_width) * $unit)}] \
        [expr {round(($y - $half_pad) * $unit)}] [expr {round(($strap_x + $half_width) * $unit)}] \
        [expr {round(($y + $half_pad) * $unit)}]
    }
    $bpin setPlacementStatus FIRM
  }
  puts "Bump pins: [llength [$bterm getBPins]] on $net_name"
}

source $::env(PROJECT_ROOT)/flow/common/post_pdn.tcl
