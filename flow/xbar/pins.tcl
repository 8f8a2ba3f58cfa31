# Port placement

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $unit}]
set die_height [expr {double([$die dy]) / $unit}]

# Snap a coordinate to a routing track of the layer
proc on_track {layer value} {
  set grid [dict get {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064}} $layer]
  lassign $grid offset pitch
  expr {$offset + $pitch * round(($value - $offset) / $pitch)}
}

# Spread ports evenly over a stretch of the west or east edge, alternating M4 and M6
proc place_side {ports x low high} {
  set step [expr {($high - $low) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set layer [lindex {M4 M6} [expr {$index % 2}]]
    set y [on_track $layer [expr {$high - ($index + 0.5) * $step}]]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# List the port bits whose names match a pattern
proc ports_like {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Expand bus names into bit names
proc bits {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Find the spine from the tiles
set spine_bottom 0.0
set spine_top $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "xbar_tile"} {
    continue
  }
  set box [$inst getBBox]
  set low [expr {double([$box yMin]) / $unit}]
  set high [expr {double([$box yMax]) / $unit}]
  if {$low < $die_height / 2} {
    set spine_bottom [expr {max($spine_bottom, $high)}]
  } else {
    set spine_top [expr {min($spine_top, $low)}]
  }
}
set spine_centre [expr {($spine_bottom + $spine_top) / 2}]
set spine_margin 4.0

# Place each ingress link in its own slot on the west edge, even inputs north of the centre line
set order {0 2 4 6 7 5 3 1}
set slot [expr {($spine_top - $spine_bottom - 2 * $spine_margin) / 8}]
set slot_top [expr {$spine_top - $spine_margin}]
foreach input $order {
  set ports [list "in_valid\[$input\]" "in_sop\[$input\]" "in_eop\[$input\]"]
  set ports [concat $ports [bits in_dest [expr {8 * $input}] [expr {8 * $input + 7}]]]
  set ports [concat $ports [bits in_data [expr {64 * $input}] [expr {64 * $input + 63}]]]
  lappend ports "in_credit\[$input\]"
  place_side $ports 0 [expr {$slot_top - $slot}] $slot_top
  set slot_top [expr {$slot_top - $slot}]
}

# Place each egress port straight above or below the tile pin that it joins
set egress_count 0
foreach name [ports_like out_*] {
  set bterm [$block findBTerm $name]
  set tile_pin {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "xbar_tile"} {
      set tile_pin $iterm
    }
  }
  if {$tile_pin eq {}} {
    utl::error FLW 811 "Port $name does not reach a tile pin"
  }
  set box [$tile_pin getBBox]
  set x [on_track M5 [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]]
  set y [expr {[$box yMin] > [$die yCenter] ? $die_height : 0}]
  place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
  incr egress_count
}
puts "Placed $egress_count egress ports over their tiles"

# Place the core clock on the north edge, in the channel between tiles 1 and 2
# The trunk runs down that channel to the clock root at the die centre.
set channel_west [expr {double([[[$block findInst u_tile1] getBBox] xMax]) / $unit}]
set channel_east [expr {double([[[$block findInst u_tile2] getBBox] xMin]) / $unit}]
set clock_x [on_track M5 [expr {($channel_west + $channel_east) / 2}]]
place_pin -pin_name clk -layer M5 -location [list $clock_x $die_height] -force_to_die_boundary
puts [format "Placed clk on the north edge at %.3f um, between tiles 1 and 2" $clock_x]

# Place the AHB port north of it and test and reset south of it
set ahb [concat hclk hresetn [ports_like ahb_*]]
place_side $ahb $die_width [expr {$spine_centre + 1.0}] [expr {$spine_top - $spine_margin}]
set test [concat rst_n test_clk test_mode scan_en [ports_like scan_in*] [ports_like scan_out*] [ports_like test_phase*]]
place_side $test $die_width [expr {$spine_bottom + $spine_margin}] [expr {$spine_centre - 1.0}]

# Stop on any port left out
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 812 "Port [$bterm getName] has no place"
  }
}
