# Bump array

# List the bump sites as {x y net}, 50 um apart and centred on the die, VDD and VSS alternating
proc bump_sites {} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die dx]) / $unit}]
  set height [expr {double([$die dy]) / $unit}]
  set pitch 50.0
  set pad 20.0
  set columns [expr {int(($width - $pad) / $pitch) + 1}]
  set rows [expr {int(($height - $pad) / $pitch) + 1}]
  set x0 [expr {($width - ($columns - 1) * $pitch) / 2}]
  set y0 [expr {($height - ($rows - 1) * $pitch) / 2}]
  set sites {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
      lappend sites [list [expr {$x0 + $column * $pitch}] [expr {$y0 + $row * $pitch}] $net]
    }
  }
  return $sites
}

# List the M9 straps of a supply net as {x_centre y_low y_high half_width} in um
proc top_straps {net_name} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 821 "No supply net $net_name"
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] \
        [expr {double([$box yMin]) / $unit}] [expr {double([$box yMax]) / $unit}] \
        [expr {([$box xMax] - [$box xMin]) / 2.0 / $unit}]]
    }
  }
  return $straps
}
