# Scan chain stitching

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Take the chains from the level, or one for each scan_in port
if {[info exists ::scan_chains]} {
  set chains $::scan_chains
} else {
  set chains {}
  while {[$block findBTerm "scan_in\[[llength $chains]\]"] ne "NULL"} {
    lappend chains [llength $chains]
  }
}
if {[llength $chains] == 0} {
  utl::error FLW 911 "scan stitch: the design has no scan_in ports"
}
foreach chain $chains {
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    if {[$block findBTerm $port] eq "NULL"} {
      utl::error FLW 914 "scan stitch: no port $port"
    }
  }
}

# Choose the strip direction
# Columns split the flops west to east and run each chain up from the south edge and back. Rows split them south
# to north and run each chain west from the east edge and back.
set strips columns
if {[info exists ::scan_strips]} {
  set strips $::scan_strips
}
if {$strips ni {columns rows}} {
  utl::error FLW 915 "scan stitch: strips must be columns or rows, not $strips"
}

# Collect the scan flops as {instance across along}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    utl::error FLW 912 "scan stitch: [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$strips eq "columns"} {
    lappend flops [list $inst $x $y]
  } else {
    lappend flops [list $inst $y [expr {-$x}]]
  }
}
set count [llength $flops]
if {$count < [llength $chains]} {
  utl::error FLW 913 "scan stitch: $count scan flops for [llength $chains] chains"
}

# Order one half strip in bands, outwards or back
# Bands of 2.7 um (ten rows in a tile) keep each hop short while the band is crossed only once.
proc band_order {flops outwards unit} {
  set band [expr {round(2.7 * $unit)}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst across along
    set row [expr {$along / $band}]
    if {!$outwards} {
      set row [expr {-$row}]
    }
    set key [expr {($row % 2) ? -$across : $across}]
    lappend keyed [list $row $key $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Find or make the net of a flop's output
proc output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

# Find or make the net of a port
proc port_net {block name} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $port connect $net
  }
  return $net
}

# Remove cells left driving only a dropped output net
proc remove_dead_driver {net} {
  if {$net eq "NULL"} {
    return
  }
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_driver $input
    }
  }
  odb::dbNet_destroy $net
}

# Move a synchronizer's first stage off the end of a chain
# A scan output that such a flop drives would be a crossing of its own.
proc keep_off_end {order} {
  if {![info exists ::scan_not_last]} {
    return $order
  }
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    if {![regexp $::scan_not_last [string map {\\ {}} [[lindex $order $index 0] getName]]]} {
      break
    }
  }
  if {$index == $last} {
    return $order
  }
  set flop [lindex $order $index]
  return [concat [lreplace $order $index $index] [list $flop]]
}

# Split the flops into strips of equal count
set by_across [lsort -integer -index 1 $flops]
set report [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $report "chain\tposition\tinstance"
set strip_count [llength $chains]
set lengths {}
for {set strip 0} {$strip < $strip_count} {incr strip} {
  set chain [lindex $chains $strip]
  set first [expr {$strip * $count / $strip_count}]
  set last [expr {($strip + 1) * $count / $strip_count - 1}]
  set members [lrange $by_across $first $last]

  # Go out along the first half and come back along the second
  set middle [expr {[llength $members] / 2}]
  set order [concat [band_order [lrange $members 0 [expr {$middle - 1}]] 1 $unit] \
                    [band_order [lrange $members $middle end] 0 $unit]]
  set order [keep_off_end $order]

  # Connect each scan input to the output before it
  set net [port_net $block "scan_in\[$chain\]"]
  set position 0
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst]
    puts $report "$chain\t$position\t[$inst getName]"
    incr position
  }

  # Drive the scan output from the last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  if {$old_net ne "NULL"} {
    $port disconnect
    # A net that kept the port's name without the port would merge with it when the layout is read back by name
    if {[$old_net getName] eq [$port getName]} {
      $old_net rename "[string map {[ _ ] {}} [$port getName]]_unstitched"
    }
    remove_dead_driver $old_net
  }
  $port connect $net
  lappend lengths [llength $order]
  puts "scan stitch: chain $chain holds [llength $order] flops"
}
close $report
puts "scan stitch: $count flops in $strip_count chains of [tcl::mathfunc::min {*}$lengths] to\
  [tcl::mathfunc::max {*}$lengths]; every flop inverts, since SDFH has only QN"
