# Column tile pins and scan flops

set block [ord::get_db_block]
set die [$block getDieArea]
set unit [$block getDbUnitsPerMicron]
set width [expr {double([$die dx]) / $unit}]
set height [expr {double([$die dy]) / $unit}]
set column_width [expr {$width / 8}]

# Snap a position to an M5 track
proc track_x {x} {
  expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}
}

# Place a list of ports along one edge, two tracks apart
proc place_row {ports centre y} {
  set pitch 0.096
  set first [expr {$centre - $pitch * ([llength $ports] - 1) / 2.0}]
  set index 0
  foreach port $ports {
    set x [track_x [expr {$first + $pitch * $index}]]
    place_pin -pin_name $port -layer M5 -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# Place each row bus in its own column on the spine edge
for {set input 0} {$input < 8} {incr input} {
  set ports {}
  for {set bit [expr {64 * $input}]} {$bit < 64 * $input + 64} {incr bit} {
    lappend ports "row_data\[$bit\]"
  }
  lappend ports "row_sop\[$input\]" "row_eop\[$input\]" "row_valid\[$input\]" "xp_credit\[$input\]"
  place_row $ports [expr {($input + 0.5) * $column_width}] 0
}

# Place clock, reset and configuration at the middle of the spine edge
set middle {}
foreach port [get_ports {rst_n cfg_* stat_cell_sent scan_en}] {
  lappend middle [get_name $port]
}
set half [expr {[llength $middle] / 2}]
place_row [concat [lrange $middle 0 [expr {$half - 1}]] clk [lrange $middle $half end]] [expr {$width / 2}] 0

# Find the free place on the spine edge nearest a point
# The middle of a chain's part can fall on a row bus or on the clock group, so the pair moves to the nearest
# track that keeps half a micron from every pin already on the edge.
proc free_centre {block centre span} {
  set unit [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die dx]) / $unit}]
  set taken {}
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$bterm getFirstPinPlacementStatus] ne "NONE" && [$box yMin] == [$die yMin]} {
      lappend taken [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    }
  }
  set reach [expr {$span / 2.0 + 0.5}]
  set centre [track_x $centre]
  for {set step 0} {$step * 0.048 < $width} {incr step} {
    foreach candidate [list [expr {$centre + 0.048 * $step}] [expr {$centre - 0.048 * $step}]] {
      if {$candidate < $reach || $candidate > $width - $reach} {
        continue
      }
      set clear 1
      foreach x $taken {
        if {abs($x - $candidate) < $reach} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  utl::error FLW 921 "floorplan: no free place on the spine edge near $centre um"
}

# Place each scan chain's ends near the middle of its part of the spine edge
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set centre [free_centre $block [expr {($chain + 0.5) * $width / $chains}] 0.096]
  place_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] $centre 0
}

# Spread the egress link over the outer edge
set egress {out_valid out_sop out_eop}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend egress "out_data\[$bit\]"
}
lappend egress out_credit
set pitch [expr {($width - 2.0) / [llength $egress]}]
set index 0
foreach port $egress {
  set x [track_x [expr {1.0 + $pitch * ($index + 0.5)}]]
  place_pin -pin_name $port -layer M5 -location [list $x $height] -force_to_die_boundary
  incr index
}

# Swap the registers for scan flops
source $::env(PROJECT_ROOT)/scripts/scan_swap.tcl
