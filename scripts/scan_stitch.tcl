# Scan chain stitching

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Count the chains from the scan ports
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0} {
  utl::error FLW 911 "scan stitch: the design has no scan_in ports"
}

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    utl::error FLW 912 "scan stitch: [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 913 "scan stitch: $count scan flops for $chains chains"
}

# Order one half strip in bands, upwards or downwards
# Bands of ten rows keep each hop short while the band is crossed only once.
proc band_order {flops upwards unit} {
  set band [expr {round(2.7 * $unit)}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    if {!$upwards} {
      set row [expr {-$row}]
    }
    set along [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $along $flop]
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

# Split the flops into strips of equal count, west to east
set by_x [lsort -integer -index 1 $flops]
set report [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $report "chain\tposition\tinstance"
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set strip [lrange $by_x $first $last]

  # Go up the west half and come down the east half
  set middle [expr {[llength $strip] / 2}]
  set order [concat [band_order [lrange $strip 0 [expr {$middle - 1}]] 1 $unit] \
                    [band_order [lrange $strip $middle end] 0 $unit]]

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
    remove_dead_driver $old_net
  }
  $port connect $net
  puts "scan stitch: chain $chain holds [llength $order] flops"
}
close $report
puts "scan stitch: $count flops in $chains chains; every flop inverts, since SDFH has only QN"
