# Tile and memory placement

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $unit}]
set die_height [expr {double([$die dy]) / $unit}]
set band $::env(XBAR_EDGE_BAND)
set margin $::env(XBAR_SIDE_MARGIN)

# Take the port or input number from an instance name
proc name_index {inst} {
  if {![regexp {(\d+)} [$inst getName] -> index]} {
    utl::error FLW 801 "No index in the name of [$inst getName]"
  }
  return $index
}

# Find the tiles and memories by their masters
set tiles {}
set memories {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    xbar_tile {lappend tiles $inst}
    fakeregfile_128x64 {lappend memories $inst}
  }
}
if {[llength $tiles] != 8 || [llength $memories] != 8} {
  utl::error FLW 802 "Expected 8 tiles and 8 memories, found [llength $tiles] and [llength $memories]"
}

# Size the channels and the spine from the tile
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [expr {double([$tile_master getWidth]) / $unit}]
set tile_height [expr {double([$tile_master getHeight]) / $unit}]
set channel [expr {($die_width - 2 * $margin - 4 * $tile_width) / 3}]
set spine_bottom [expr {$band + $tile_height}]
set spine_top [expr {$die_height - $band - $tile_height}]
if {$channel < 4.0 || $channel > 12.0} {
  utl::error FLW 803 "Channel of [format %.2f $channel] um between tiles: resize the die"
}
puts [format "Tiles %.2f x %.2f um, channels %.2f um, spine %.2f to %.2f um" \
  $tile_width $tile_height $channel $spine_bottom $spine_top]

# Place tiles 0 to 3 north facing down, 4 to 7 south mirrored to face up
foreach tile $tiles {
  set index [name_index $tile]
  # Step by a pitch snapped down to the 48 nm grid that place_macro rounds to, so no channel grows past 12 um
  set pitch [expr {0.048 * floor(($tile_width + $channel) / 0.048 + 1e-6)}]
  set x [expr {0.048 * floor($margin / 0.048 + 1e-6) + ($index % 4) * $pitch}]
  if {$index < 4} {
    place_macro -macro_name [$tile getName] -location [list $x $spine_top] -orientation R0
  } else {
    place_macro -macro_name [$tile getName] -location [list $x $band] -orientation MX
  }
  $tile setPlacementStatus LOCKED
}

# Place memories in four columns about the die centre, north and south of the spine centre line
# Each input's queue and scheduler settle between its ingress at the west edge and its memory, so every memory keeps
# its pins on the west edge, facing them.
set memory_master [[lindex $memories 0] getMaster]
set memory_width [expr {double([$memory_master getWidth]) / $unit}]
set memory_height [expr {double([$memory_master getHeight]) / $unit}]
set memory_gap 6.0

# Step the columns by a whole number of 1.728 um, the period at which the tracks of every layer and the sites meet
# again, so that each memory's pins meet the tracks as the others' do. At an even 60 um, column 1 came 24 nm off
# the others and the router left end-of-line faults on most of its pins.
set track_period 1.728
set column_pitch [expr {$track_period * round(60.0 / $track_period)}]
set anchor [expr {$die_width / 2 + 0.5 * 60.0 - $memory_width / 2}]
foreach memory $memories {
  set index [name_index $memory]
  set column [expr {$index / 2}]
  set x [expr {$anchor + ($column - 2) * $column_pitch}]
  if {$index % 2 == 0} {
    set y [expr {$spine_top - $memory_gap - $memory_height}]
  } else {
    set y [expr {$spine_bottom + $memory_gap}]
  }
  place_macro -macro_name [$memory getName] -location [list $x $y] -orientation R0
  $memory setPlacementStatus LOCKED
}

# Report where everything went
foreach inst [concat $tiles $memories] {
  set box [$inst getBBox]
  puts [format "%-40s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $unit}] [expr {double([$box yMin]) / $unit}] \
    [expr {double([$box xMax]) / $unit}] [expr {double([$box yMax]) / $unit}]]
}

# Keep the first ingress registers in the west 20 um of the spine
# An ingress input has 224 ps after its 416 ps budget, so its first register must sit at the pin. Left free, the
# registers of the eastern queues drift up to 100 um towards them.
set core [$block getCoreArea]
set region [odb::dbRegion_create $block ingress_edge]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [expr {round(($spine_bottom + 1.0) * $unit)}] \
  [expr {[$core xMin] + round(20.0 * $unit)}] [expr {round(($spine_top - 1.0) * $unit)}]
set group [odb::dbGroup_create $region ingress_edge]
set count 0
foreach inst [$block getInsts] {
  if {[regexp {^gen_input\[\d+\]\.u_ingress\.beat_} [string map {\\ {}} [$inst getName]]]} {
    $group addInst $inst
    incr count
  }
}
puts "Kept $count first ingress registers at the west edge"

