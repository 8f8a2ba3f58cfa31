# Floorplan and scan targets

set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)
set def $::env(CHECK_DEF)
set config $::env(CHECK_CONFIG)
set chains_file $::env(CHECK_CHAINS)
set failures 0
set checks 0

proc verdict {ok what} {
  global failures checks
  incr checks
  if {$ok} {
    puts "  pass  $what"
  } else {
    puts "  FAIL  $what"
    incr failures
  }
}

proc require_file {path} {
  if {![file exists $path]} {
    puts "check_floorplan: missing $path"
    exit 2
  }
}

foreach path [list $def $config {*}$::env(CHECK_LEFS)] {
  require_file $path
}

# Read the flow settings
set settings [dict create]
set handle [open $config]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $handle

proc setting {key} {
  global settings config
  if {![dict exists $settings $key]} {
    puts "check_floorplan: $config does not set $key"
    exit 2
  }
  dict get $settings $key
}

# Read the views and the layout
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
  global unit
  expr {$value / $unit}
}

proc is_filler {master} {
  set class [$master getType]
  expr {$class eq "CORE_WELLTAP" || $class eq "CORE_SPACER" || [string match "FILLER*" [$master getName]] || [string match "TAPCELL*" [$master getName]]}
}

# Measure the starting utilization on the floorplan
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![is_filler $master]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts "check_floorplan: $level $stage, [format %.1f $cell_area] um2 of cells, [format %.1f $utilization]% of the free core"

set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
puts "check_floorplan: die [format %.2f $die_width] x [format %.2f $die_height] um"

# Find the edge that a port lies on
proc pin_edge {bterm} {
  global die unit
  set box [$bterm getBBox]
  set tolerance [expr {0.5 * $unit}]
  if {abs([$box yMin] - [$die yMin]) < $tolerance} { return south }
  if {abs([$box yMax] - [$die yMax]) < $tolerance} { return north }
  if {abs([$box xMin] - [$die xMin]) < $tolerance} { return west }
  if {abs([$box xMax] - [$die xMax]) < $tolerance} { return east }
  return inside
}

proc pin_centre {bterm} {
  set box [$bterm getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Check every signal port against its edge rule
proc check_sides {rules} {
  global block
  set wrong {}
  set unmatched {}
  set placed 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set expected ""
    foreach {pattern edge} $rules {
      if {[string match $pattern $name]} {
        set expected $edge
        break
      }
    }
    if {$expected eq ""} {
      lappend unmatched $name
      continue
    }
    set edge [pin_edge $bterm]
    if {$expected ne "any" && $edge ne $expected} {
      lappend wrong "$name on $edge, not $expected"
    }
    incr placed
  }
  verdict [expr {[llength $unmatched] == 0}] "every signal port has an edge rule ([llength $unmatched] without: [lrange $unmatched 0 4])"
  verdict [expr {[llength $wrong] == 0}] "$placed signal ports on their edges ([llength $wrong] wrong: [lrange $wrong 0 4])"
}

# Check the routing layers in the settings and on the ports
proc check_layers {top_layer supply_layer} {
  global block
  verdict [expr {[setting MAX_ROUTING_LAYER] eq $top_layer}] "signal routing stops at $top_layer ([setting MAX_ROUTING_LAYER] set)"
  set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
  set high {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] > $top_level} {
          lappend high "[$bterm getName] on [$layer getName]"
        }
      }
    }
  }
  verdict [expr {[llength $high] == 0}] "no signal port above $top_layer ([llength $high] above: [lrange $high 0 3])"
  set supply_layers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          dict set supply_layers [[$wire getTechLayer] getName] 1
        }
      }
    }
  }
  set highest ""
  set highest_level 0
  foreach name [dict keys $supply_layers] {
    set routing_level [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
    if {$routing_level > $highest_level} {
      set highest $name
      set highest_level $routing_level
    }
  }
  verdict [expr {$highest eq $supply_layer}] "supply straps reach $supply_layer and no higher (highest $highest)"
}

# Count the scan chain inputs of the level or of a block
proc scan_inputs {terms} {
  set count 0
  foreach term $terms {
    if {[string match {scan_in\[*\]} [$term getName]]} {
      incr count
    }
  }
  return $count
}

# Check the scan chains written by the stitch step
# Plain flops whose names match kept stay out of the chains, and the balance also takes in the lengths given as
# others, the chains of the blocks.
proc check_chains {expected_chains {kept {}} {others {}}} {
  global block chains_file
  if {![file exists $chains_file]} {
    verdict 0 "scan chain list $chains_file exists"
    return
  }
  set handle [open $chains_file]
  gets $handle header
  set lengths [dict create]
  set members [dict create]
  set hops [dict create]
  set last [dict create]
  set bad_lines 0
  while {[gets $handle line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 3} {
      incr bad_lines
      continue
    }
    lassign $fields chain position instance
    dict incr lengths $chain
    dict set members [string map {\\ {}} $instance] 1
    set inst [$block findInst [string map {\\ {}} $instance]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $instance]
    }
    if {$inst eq "NULL"} {
      incr bad_lines
      continue
    }
    lassign [$inst getLocation] x y
    if {[dict exists $last $chain]} {
      lassign [dict get $last $chain] last_x last_y
      dict set hops $chain [expr {[dict get $hops $chain] + [um [expr {abs($x - $last_x) + abs($y - $last_y)}]]}]
    } else {
      dict set hops $chain 0.0
    }
    dict set last $chain [list $x $y]
  }
  close $handle
  verdict [expr {$bad_lines == 0}] "chain list parsed ($bad_lines lines unread or naming no instance)"
  verdict [expr {[dict size $lengths] == $expected_chains}] "$expected_chains scan chains ([dict size $lengths] found)"
  set ports [scan_inputs [$block getBTerms]]
  set numbers [lsort -integer [dict keys $lengths]]
  set wanted {}
  for {set chain [expr {$ports - $expected_chains}]} {$chain < $ports} {incr chain} {
    lappend wanted $chain
  }
  verdict [expr {$numbers eq $wanted}] "chains on the last $expected_chains of $ports scan ports ([lindex $numbers 0] to [lindex $numbers end])"
  if {[dict size $lengths] == 0} {
    return
  }
  set values [concat [dict values $lengths] $others]
  set shortest [tcl::mathfunc::min {*}$values]
  set longest [tcl::mathfunc::max {*}$values]
  verdict [expr {$longest <= 1.1 * $shortest}] "[llength $values] chain lengths within 10% ($shortest to $longest)"

  # Every scan flop is in a chain
  set loose 0
  set scan_flops 0
  set plain_flops 0
  set kept_flops 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "SDF*" $master]} {
      incr scan_flops
      if {![dict exists $members [string map {\\ {}} [$inst getName]]]} {
        incr loose
      }
    } elseif {[string match "DFF*" $master]} {
      if {$kept ne {} && [string match $kept [string map {\\ {}} [$inst getName]]]} {
        incr kept_flops
      } else {
        incr plain_flops
      }
    }
  }
  verdict [expr {$loose == 0 && $scan_flops > 0}] "every one of $scan_flops scan flops is in a chain ($loose outside)"
  verdict [expr {$plain_flops == 0}] "no flop left without scan ($plain_flops, $kept_flops kept out)"

  # Placement order keeps the hops near the mean flop spacing
  set core [$block getCoreArea]
  set spacing [expr {sqrt([um [$core dx]] * [um [$core dy]] / double($scan_flops))}]
  set total 0.0
  foreach chain [dict keys $hops] {
    set total [expr {$total + [dict get $hops $chain]}]
  }
  set mean_hop [expr {$total / double($scan_flops)}]
  verdict [expr {$mean_hop <= 2.0 * $spacing}] "chains in placement order (mean hop [format %.2f $mean_hop] um, flop spacing [format %.2f $spacing] um)"
}

# Starting utilization of the tile
if {$level eq "xbar_tile" && $stage eq "floorplan"} {
  verdict [expr {$utilization >= 66.0 && $utilization <= 70.0}] "starting utilization near 68% ([format %.1f $utilization]%)"
}

# Column tile
if {$level eq "xbar_tile" && $stage eq "placed"} {
  verdict [expr {abs($die_width - $die_height) < 0.5}] "square tile"
  check_sides {
    out_* north
    row_* south xp_credit* south cfg_* south stat_* south clk south rst_n south scan_* south
  }

  # Each row bus sits in its own eighth of the spine edge
  set outside {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set input -1
    if {[regexp {^row_data\[(\d+)\]$} $name -> bit]} {
      set input [expr {$bit / 64}]
    } elseif {[regexp {^(?:row_sop|row_eop|row_valid|xp_credit)\[(\d+)\]$} $name -> bit]} {
      set input $bit
    }
    if {$input < 0} {
      continue
    }
    lassign [pin_centre $bterm] x y
    set left [expr {$die_width * $input / 8.0}]
    set right [expr {$die_width * ($input + 1) / 8.0}]
    if {$x < $left || $x > $right} {
      lappend outside $name
    }
  }
  verdict [expr {[llength $outside] == 0}] "row bus i and credit i in column i of the spine edge ([llength $outside] outside: [lrange $outside 0 3])"
  check_layers M6 M6
  check_chains [scan_inputs [$block getBTerms]]
}

# Crossbar top
if {$level eq "xbar" && $stage eq "floorplan"} {
  verdict [expr {$utilization < 100.0}] "cells fit the free core"
}
if {$level eq "xbar" && $stage eq "placed"} {
  set ratio [expr {$die_width / $die_height}]
  verdict [expr {$ratio >= 1.35 && $ratio <= 1.65}] "die about 3:2 ([format %.2f $ratio])"

  # Tiles in two rows, west to east
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "xbar_tile"} {
      lappend tiles $inst
    }
  }
  verdict [expr {[llength $tiles] == 8}] "eight tiles ([llength $tiles])"
  set boxes [dict create]
  foreach inst $tiles {
    if {![regexp {(\d+)$} [$inst getName] -> index]} {
      verdict 0 "tile [$inst getName] has an index"
      continue
    }
    set box [$inst getBBox]
    dict set boxes $index [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    set wanted [expr {$index < 4 ? "R0" : "MX"}]
    verdict [expr {[$inst getOrient] eq $wanted && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
      "tile $index fixed in $wanted ([$inst getOrient], [$inst getPlacementStatus])"
  }
  if {[dict size $boxes] == 8} {
    set north_bottom [lindex [dict get $boxes 0] 1]
    set south_top [lindex [dict get $boxes 4] 3]
    for {set index 0} {$index < 8} {incr index} {
      lassign [dict get $boxes $index] x0 y0 x1 y1
      if {$index % 4 != 0} {
        set previous [dict get $boxes [expr {$index - 1}]]
        set channel [expr {$x0 - [lindex $previous 2]}]
        verdict [expr {$channel > 0 && $channel <= 12.0}] "channel west of tile $index at most 12 um ([format %.2f $channel])"
      }
      if {$index < 4} {
        verdict [expr {abs($y0 - $north_bottom) < 0.01 && $die_height - $y1 >= 0.81}] "tile $index in the north row with an edge band ([format %.2f [expr {$die_height - $y1}]] um)"
      } else {
        verdict [expr {abs($y1 - $south_top) < 0.01 && $y0 >= 0.81}] "tile $index in the south row with an edge band ([format %.2f $y0] um)"
      }
    }
    set spine [expr {$north_bottom - $south_top}]
    puts "check_floorplan: spine [format %.2f $spine] um"

    # Memories in the spine, four columns of two
    set columns [dict create]
    set memories 0
    set misplaced {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
      }
      incr memories
      set box [$inst getBBox]
      if {[um [$box yMin]] < $south_top || [um [$box yMax]] > $north_bottom || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend misplaced [$inst getName]
      }
      dict lappend columns [format %.2f [um [$box xMin]]] [$inst getOrient]
    }
    verdict [expr {$memories == 8 && [llength $misplaced] == 0}] "eight memories fixed in the spine ([llength $misplaced] outside)"
    set xs [lsort -real [dict keys $columns]]
    set pairs 1
    foreach x $xs {
      if {[llength [dict get $columns $x]] != 2 || [llength [lsort -unique [dict get $columns $x]]] != 1} {
        set pairs 0
      }
    }
    verdict [expr {[llength $xs] == 4 && $pairs}] "memories in four columns of two with one orientation each"
    set gaps {}
    foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] {
      lappend gaps [expr {$b - $a}]
    }
    verdict [expr {[llength $gaps] == 3 && [tcl::mathfunc::min {*}$gaps] >= 50.0}] "memory columns at least 50 um apart ($gaps)"

    # Keep standard-cell rows at least 1 um clear of every macro's sides
    set crowded {}
    set keep_out [expr {round(1.0 * $unit)}]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] > [$box yMin] && [$row_box yMin] < [$box yMax]
            && [$row_box xMax] > [$box xMin] - $keep_out && [$row_box xMin] < [$box xMax] + $keep_out} {
          lappend crowded [$inst getName]
          break
        }
      }
    }
    verdict [expr {[llength $crowded] == 0}] "rows keep 1 um clear of every macro ([llength $crowded] crowded: [lrange $crowded 0 2])"
  }

  # Ports by edge, the egress of each output next to its tile
  check_sides {
    in_* west
    out_* any
    ahb_* east hclk east hresetn east test_* east scan_* east clk north rst_n east
  }
  lassign [pin_centre [$block findBTerm clk]] clock_x
  set channel_west [lindex [dict get $boxes 1] 2]
  set channel_east [lindex [dict get $boxes 2] 0]
  verdict [expr {$clock_x > $channel_west && $clock_x < $channel_east}] \
    "clk in the channel between tiles 1 and 2 ([format %.2f $clock_x] um, channel [format {%.2f to %.2f} $channel_west $channel_east] um)"

  set far {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    lassign [pin_centre $bterm] x y
    if {[string match "in_*" $name] && ($y < $south_top || $y > $north_bottom)} {
      lappend far $name
    }
    set output -1
    if {[regexp {^out_data\[(\d+)\]$} $name -> bit]} {
      set output [expr {$bit / 64}]
    } elseif {[regexp {^out_(?:valid|sop|eop|credit)\[(\d+)\]$} $name -> bit]} {
      set output $bit
    }
    if {$output >= 0 && [dict exists $boxes $output]} {
      lassign [dict get $boxes $output] x0 y0 x1 y1
      set edge [pin_edge $bterm]
      set wanted [expr {$output < 4 ? "north" : "south"}]
      if {$edge ne $wanted || $x < $x0 || $x > $x1} {
        lappend far "$name ($edge)"
      }
    }
  }
  verdict [expr {[llength $far] == 0}] "ingress ports within the spine, egress ports above or below their tile ([llength $far] not: [lrange $far 0 3])"
  check_layers M7 M9

  # Chains of the top's own flops, balanced against every tile chain
  # The phase ring makes the shift clocks, so its registers keep their plain flops.
  set tile_chains [scan_inputs [[[ord::get_db] findMaster xbar_tile] getMTerms]]
  set tile_lengths [dict create]
  set tile_file $::env(CHECK_TILE_CHAINS)
  if {[file exists $tile_file]} {
    set handle [open $tile_file]
    gets $handle
    while {[gets $handle line] >= 0} {
      dict incr tile_lengths [lindex [split $line "\t"] 0]
    }
    close $handle
  }
  verdict [expr {[dict size $tile_lengths] == $tile_chains}] "tile chain list $tile_file holds $tile_chains chains ([dict size $tile_lengths])"
  set others {}
  foreach inst $tiles {
    lappend others {*}[dict values $tile_lengths]
  }
  check_chains [expr {[scan_inputs [$block getBTerms]] - [llength $tiles] * $tile_chains}] {u_test_clocks.ring*} $others
}

if {$checks == 0} {
  puts "check_floorplan: unknown level $level or stage $stage"
  exit 2
}
puts "check_floorplan: $level $stage, $checks checks, $failures failed"
exit [expr {$failures == 0 ? 0 : 1}]
