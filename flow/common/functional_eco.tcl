# Functional ECO on a routed database

# Libraries for the repair of the new logic, which the flow's constraints time
set repair [expr {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR)}]
if {$repair} {
  foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(ECO_DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]
foreach lef $::env(ECO_LEFS) {
  if {[$db findLib [file rootname [file tail $lef]]] eq "NULL"} {
    read_lef -library $lef
  }
}
set prefix $::env(ECO_PREFIX)
set out $::env(ECO_OUT)
file mkdir $out

# Note where every released cell stands
set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}

# Take the fillers out, keeping their masters for later
set filler_masters {}
set fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    if {[lsearch -exact $filler_masters [$master getName]] < 0} {
      lappend filler_masters [$master getName]
    }
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "functional eco: $fillers fillers taken out"

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 860 "functional eco: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 861 "functional eco: no net $name"
  }
  return $net
}

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 862 "functional eco: no master $name"
  }
  return $master
}

# Procedures that the patch calls
set added {}
set new_nets {}
set touched {}
set old_nets {}
set registers {}
set clock_groups {}
set clock_of {}

proc patch_cell {name master} {
  set inst [odb::dbInst_create $::block [find_master $master] $name]
  lappend ::added $inst
}

# A new register takes its scan twin, as the released ones did
# Brackets in its name are escaped, as in the released names, so that the DEF keeps them as part of the name
proc patch_register {name master} {
  regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour
  set inst [odb::dbInst_create $::block [find_master SDFHx1_ASAP7_75t_$flavour] [string map {[ \\[ ] \\]} $name]]
  lappend ::added $inst
  lappend ::registers $inst
}

proc patch_output {name pin reference} {
  # Nets take a name of their own, since a net and a cell of one name cannot stand in one Verilog module
  set net [odb::dbNet_create $::block "${::prefix}net_[dict size $::new_nets]"]
  dict set ::new_nets $reference $net
  [[find_inst $name] findITerm $pin] connect $net
}

proc patch_clock_group {group peers} {
  dict set ::clock_groups $group $peers
}

proc patch_clock {name group} {
  dict set ::clock_of $name $group
}

# Take a port's buffered copy where the port feeds one buffer
proc port_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 863 "functional eco: no port $port"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

proc patch_connect {name pin kind args} {
  switch $kind {
    port { set net [port_net [lindex $args 0]] }
    pin { set net [[[find_inst [lindex $args 0]] findITerm [lindex $args 1]] getNet] }
    net { set net [find_net [lindex $args 0]] }
    new { set net [dict get $::new_nets [lindex $args 0]] }
  }
  if {$net eq "NULL"} {
    utl::error FLW 864 "functional eco: $kind $args has no net"
  }
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::old_nets [$old getName] $old
    dict set ::touched [$old getName] 1
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

source $::env(ECO_PATCH)
puts "functional eco: [llength $added] cells added by the patch, [llength $registers] of them registers"

# Remove the released cells that drive nothing any more
proc holds_state {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|TIE)} [$master getName]]}]
}

set removed {}
set queue [dict keys $old_nets]
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "NULL" || [holds_state $driver]} {
    continue
  }
  set busy 0
  set inputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$other getITerms] {
        if {![$load isOutputSignal]} {
          set busy 1
        }
      }
      if {[llength [$other getBTerms]] > 0} {
        set busy 1
      }
    } else {
      lappend inputs $other
    }
  }
  if {$busy} {
    continue
  }
  set outputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  lappend removed [list [$driver getName] [[$driver getMaster] getName]]
  odb::dbInst_destroy $driver
  foreach output $outputs {
    dict unset touched [$output getName]
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  foreach input $inputs {
    dict set touched [$input getName] 1
    lappend queue [$input getName]
  }
}
puts "functional eco: [llength $removed] released cells removed, driving nothing after the change"

proc position {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Give each released net that new cells read one buffer of its own, which drives those cells
# The released driver then sees one more input, not the new loads and their wire: the counters' resets, read on
# released reset nets, had slowed the released registers on those nets by up to 46 ps at SS.
set isolated 0
set isolation_places {}
if {$::env(ECO_ISOLATION_CELL) ne ""} {
  set added_names {}
  foreach inst $added {
    dict set added_names [$inst getName] 1
  }
  set readers {}
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      dict lappend readers [$net getName] $iterm
    }
  }
  dict for {name iterms} $readers {
    set net [$block findNet $name]
    set released_driver 0
    set driver_place {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![dict exists $added_names [[$iterm getInst] getName]]} {
        set released_driver 1
        set driver_place [position [$iterm getInst]]
      }
      if {[[$iterm getMTerm] getName] in {CLK GCLK clk}} {
        set released_driver 0
        break
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set released_driver 1
        set box [$bterm getBBox]
        set driver_place [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      }
    }
    if {!$released_driver || [llength $iterms] < $::env(ECO_ISOLATION_LOADS)} {
      continue
    }
    set buffer [odb::dbInst_create $block [find_master $::env(ECO_ISOLATION_CELL)] "${prefix}isolation_$isolated"]
    set buffer_net [odb::dbNet_create $block "${prefix}isolation_${isolated}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $buffer_net
    }
    lappend added $buffer
    dict set isolation_places [$buffer getName] $driver_place
    dict set touched [$buffer_net getName] 1
    dict set touched $name 1
    incr isolated
  }
}
puts "functional eco: $isolated released nets read through a buffer of their own"

# Place each new cell at the mean of what it connects to, released cells first
# Registers that ECO_INPUT_SIDE names stand at the mean of the released cells of their own module instance, so that
# a register meant to sit in the unit that feeds it is not pulled towards its far loads (the drop counts' ingress
# stage had landed 100 um east of its ingress).

set die [$block getDieArea]
set centre [list [expr {([$die xMin] + [$die xMax]) / 2.0}] [expr {([$die yMin] + [$die yMax]) / 2.0}]]
set is_new {}
foreach inst $added {
  dict set is_new [$inst getName] 1
}
set place {}
set input_unit {}
foreach inst $added {
  dict set place [$inst getName] $centre
  if {[info exists ::env(ECO_INPUT_SIDE)] && $::env(ECO_INPUT_SIDE) ne "" && [regexp $::env(ECO_INPUT_SIDE) [$inst getName]]} {
    dict set input_unit [$inst getName] [string range [$inst getName] 0 [string last . [$inst getName]]]
  }
}

# Find the mean of each unit's released cells
set unit_sums {}
foreach inst [$block getInsts] {
  if {[dict exists $is_new [$inst getName]]} {
    continue
  }
  set dot [string last . [$inst getName]]
  if {$dot < 0} {
    continue
  }
  set unit [string range [$inst getName] 0 $dot]
  lassign [position $inst] x y
  if {[dict exists $unit_sums $unit]} {
    lassign [dict get $unit_sums $unit] sum_x sum_y count
    dict set unit_sums $unit [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
  } else {
    dict set unit_sums $unit [list $x $y 1]
  }
}
set input_place {}
dict for {name unit} $input_unit {
  if {![dict exists $unit_sums $unit]} {
    utl::error FLW 871 "functional eco: no released cell in $unit for $name"
  }
  lassign [dict get $unit_sums $unit] sum_x sum_y count
  dict set input_place $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
puts "functional eco: [dict size $input_place] registers placed in the unit that feeds them"

for {set round 0} {$round < 40} {incr round} {
  set next {}
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] eq "CLK" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pins [$net getITerms]
      if {[llength $pins] > 40} {
        continue
      }
      foreach other $pins {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $is_new [$neighbour getName]]} {
          if {$round == 0} {
            continue
          }
          lassign [dict get $place [$neighbour getName]] x y
        } else {
          lassign [position $neighbour] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
    if {[dict exists $input_place [$inst getName]]} {
      dict set next [$inst getName] [dict get $input_place [$inst getName]]
    } elseif {$count > 0} {
      dict set next [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    } else {
      dict set next [$inst getName] [dict get $place [$inst getName]]
    }
  }
  set place $next
}
# Each isolation buffer stands beside the released driver, so that the released net gains no wire
dict for {name driver_place} $isolation_places {
  dict set place $name $driver_place
}

# Cells that drive a released input stay beside it
set drives_released {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal] && ![dict exists $is_new [[$other getInst] getName]]} {
        dict set drives_released [$inst getName] 1
      }
    }
  }
}

# Move the new cells that would land in a crowded block into free rows beside it
# ECO_GATHER gives the crowded box and the free one, in microns; a cell whose place falls in the first is mapped into
# the second, keeping its place relative to the others, so that the cells stay together and the legalizer finds
# room next to them.
set gathered 0
if {[info exists ::env(ECO_GATHER)] && [llength $::env(ECO_GATHER)] == 8} {
  set unit [$block getDbUnitsPerMicron]
  lassign [lmap value $::env(ECO_GATHER) {expr {$value * $unit}}] fx0 fy0 fx1 fy1 tx0 ty0 tx1 ty1
  foreach inst $added {
    lassign [dict get $place [$inst getName]] x y
    if {[dict exists $drives_released [$inst getName]] || [dict exists $isolation_places [$inst getName]]} {
      continue
    }
    if {$x >= $fx0 && $x <= $fx1 && $y >= $fy0 && $y <= $fy1} {
      set x [expr {$tx0 + ($x - $fx0) * ($tx1 - $tx0) / ($fx1 - $fx0)}]
      set y [expr {$ty0 + ($y - $fy0) * ($ty1 - $ty0) / ($fy1 - $fy0)}]
      dict set place [$inst getName] [list $x $y]
      incr gathered
    }
  }
}
puts "functional eco: $gathered new cells gathered into free rows"

# Move new cells out of the box around the clock root, to its nearest edge
# New wires beside the root had the router rework the pin access of the trunk and the roots, and the released
# clock tree came later.
set kept_out 0
set keepout {}
if {[info exists ::env(ECO_KEEPOUT)] && [llength $::env(ECO_KEEPOUT)] == 4} {
  set unit [$block getDbUnitsPerMicron]
  set keepout [lmap value $::env(ECO_KEEPOUT) {expr {$value * $unit}}]
  lassign $keepout kx0 ky0 kx1 ky1
  set margin [expr {$unit}]
  foreach inst $added {
    lassign [dict get $place [$inst getName]] x y
    if {[dict exists $drives_released [$inst getName]] || [dict exists $isolation_places [$inst getName]]} {
      continue
    }
    if {$x > $kx0 && $x < $kx1 && $y > $ky0 && $y < $ky1} {
      set edges [list [list [expr {$x - $kx0}] [expr {$kx0 - $margin}] $y] [list [expr {$kx1 - $x}] [expr {$kx1 + $margin}] $y] \
        [list [expr {$y - $ky0}] $x [expr {$ky0 - $margin}]] [list [expr {$ky1 - $y}] $x [expr {$ky1 + $margin}]]]
      lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
      dict set place [$inst getName] [list $x $y]
      incr kept_out
    }
  }
}
puts "functional eco: $kept_out new cells moved out of the clock root's box"
foreach inst $added {
  lassign [dict get $place [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Clock each group of new registers from new leaf buffers beside them
# A new leaf copies the nearest released leaf of the same clock and hangs on its parent net, so the released
# leaves keep their loads.
set cluster_size $::env(ECO_CLOCK_CLUSTER)
set leaf_count 0
set leaves {}
dict for {group peers} $clock_groups {
  set candidates {}
  foreach peer $peers {
    set inst [find_inst $peer]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $candidates [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set candidates [$net getName] [$iterm getInst]
      }
    }
  }
  # Leaves inside the clock root's box are not copied, since the copy would stand beside them
  if {[llength $keepout] == 4} {
    lassign $keepout kx0 ky0 kx1 ky1
    set outside {}
    dict for {name driver} $candidates {
      lassign [position $driver] dx dy
      if {!($dx > $kx0 && $dx < $kx1 && $dy > $ky0 && $dy < $ky1)} {
        dict set outside $name $driver
      }
    }
    if {[dict size $outside] > 0} {
      set candidates $outside
    }
  }
  set members {}
  dict for {name member_group} $clock_of {
    if {$member_group == $group} {
      lappend members [find_inst $name]
    }
  }
  if {[llength $members] == 0} {
    continue
  }

  # Split the group into clusters along x
  # Registers placed in the unit that feeds them get a leaf for each unit, since a leaf shared with registers at the
  # far end of their path, or with other units, reached some of them up to 15 ps late and missed hold at FF on the
  # scan inputs.
  set units {}
  set others {}
  foreach member $members {
    if {[dict exists $input_unit [$member getName]]} {
      dict lappend units [dict get $input_unit [$member getName]] $member
    } else {
      lappend others $member
    }
  }
  set group_clusters [dict values $units]
  set sorted [lsort -command {apply {{a b} {
    lassign [dict get $::place [$a getName]] ax ay
    lassign [dict get $::place [$b getName]] bx by
    expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}
  }}} $others]
  for {set index 0} {$index < [llength $sorted]} {incr index $cluster_size} {
    lappend group_clusters [lrange $sorted $index [expr {$index + $cluster_size - 1}]]
  }
  foreach cluster $group_clusters {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $cluster {
      lassign [dict get $place [$member getName]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $cluster]}]
    set y [expr {$sum_y / [llength $cluster]}]
    set best NULL
    set best_distance 1e18
    dict for {name driver} $candidates {
      lassign [position $driver] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      utl::error FLW 865 "functional eco: clock group $group has no released leaf"
    }
    # A small group joins the nearest released leaf net itself, since a leaf of its own would reach it at another
    # time than the released registers of its clock (eight new AHB registers on a copied leaf sat 11.5 ps from the
    # AHB port registers' mean, against a limit of 10 ps)
    if {[llength $members] <= $::env(ECO_CLOCK_DIRECT)} {
      set leaf_net [[lindex [$best getITerms] [lsearch -exact [lmap iterm [$best getITerms] {$iterm isOutputSignal}] 1]] getNet]
      # and stands beside that leaf's driver, as the released registers on it do, not where the gathering put it
      lassign [position $best] bx by
      foreach member $cluster {
        [$member findITerm CLK] connect $leaf_net
        dict set place [$member getName] [list $bx $by]
        $member setLocation [expr {int($bx)}] [expr {int($by)}]
      }
      dict set touched [$leaf_net getName] 1
      lappend leaves [list - [$best getName] [$leaf_net getName] [llength $cluster]]
      continue
    }
    set parent NULL
    foreach iterm [$best getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set parent [$iterm getNet]
        set input_pin [[$iterm getMTerm] getName]
      }
      if {[$iterm isOutputSignal]} {
        set output_pin [[$iterm getMTerm] getName]
      }
    }
    # A unit's leaf drives two or so registers, so it takes a small buffer that loads the released parent net
    # less: copies of the released BUFx10 and BUFx12f leaves had made the ingress port registers on that parent 1.5 ps
    # later at FF, and their port hold fell to 0.1 ps.
    set master [$best getMaster]
    if {[dict exists $input_unit [[lindex $cluster 0] getName]] && [info exists ::env(ECO_INPUT_SIDE_LEAF)]} {
      set master [find_master $::env(ECO_INPUT_SIDE_LEAF)]
    }
    set leaf [odb::dbInst_create $block $master "${prefix}clock_leaf_$leaf_count"]
    set leaf_net [odb::dbNet_create $block "${prefix}clock_net_$leaf_count"]
    $leaf_net setSigType CLOCK
    [$leaf findITerm $input_pin] connect $parent
    [$leaf findITerm $output_pin] connect $leaf_net
    foreach member $cluster {
      [$member findITerm CLK] connect $leaf_net
    }
    # The copy stands beside the leaf it copies, so that the released parent net gains no wire and its released
    # leaves keep their time; the long wire is the new leaf's own (placed at its registers, the copies had held the
    # top's registers 3.6 ps later at SS, which took a tile 10.5 ps from their mean)
    lassign [position $best] bx by
    $leaf setLocation [expr {int($bx)}] [expr {int($by)}]
    $leaf setPlacementStatus PLACED
    lappend added $leaf
    dict set is_new [$leaf getName] 1
    dict set touched [$parent getName] 1
    dict set touched [$leaf_net getName] 1
    lappend leaves [list [$leaf getName] [$best getName] [$parent getName] [llength $cluster]]
    incr leaf_count
  }
}
puts "functional eco: $leaf_count clock leaf buffers added"

# Stitch each new register into a chain of the level, between two released flops and never at an end
set chains {}
set handle [open $::env(ECO_CHAINS)]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] chain position name
  dict lappend chains $chain [find_inst [string map {\\[ [ \\] ]} $name]]
}
close $handle
set limit [expr {([llength $registers] + [dict size $chains] - 1) / [dict size $chains] + $::env(ECO_CHAIN_SLACK)}]
set taken {}
set counts {}
foreach chain [dict keys $chains] {
  dict set counts $chain 0
}
set inserted {}
foreach register $registers {
  lassign [dict get $place [$register getName]] x y
  set best {}
  set best_cost 1e18
  dict for {chain flops} $chains {
    if {[dict get $counts $chain] >= $limit} {
      continue
    }
    for {set index 0} {$index < [llength $flops] - 1} {incr index} {
      if {[dict exists $taken "$chain $index"]} {
        continue
      }
      lassign [position [lindex $flops $index]] ax ay
      lassign [position [lindex $flops [expr {$index + 1}]]] bx by
      set cost [expr {abs($ax - $x) + abs($ay - $y) + abs($bx - $x) + abs($by - $y) - abs($ax - $bx) - abs($ay - $by)}]
      if {$cost < $best_cost} {
        set best [list $chain $index]
        set best_cost $cost
      }
    }
  }
  if {$best eq {}} {
    utl::error FLW 866 "functional eco: no chain has room for [$register getName]"
  }
  lassign $best chain index
  dict set taken "$chain $index" 1
  dict incr counts $chain
  set next [lindex [dict get $chains $chain] [expr {$index + 1}]]
  set scan_in [$next findITerm SI]
  set previous_net [$scan_in getNet]
  $scan_in disconnect
  if {$::env(ECO_SCAN_DELAY) ne ""} {
    # A delay cell before the new register's scan input, since the released flop ahead of it may sit on a leaf
    # that the new register's leaf trails (the first stitch missed hold there by up to 5 ps at FF)
    set delay [odb::dbInst_create $block [find_master $::env(ECO_SCAN_DELAY)] "${prefix}scan_delay_[llength $inserted]"]
    set delay_net [odb::dbNet_create $block "${prefix}scan_delay_[llength $inserted]_net"]
    [$delay findITerm A] connect $previous_net
    [$delay findITerm Y] connect $delay_net
    # It stands beside the released flop, whose output is also a functional net that must gain no wire
    lassign [position [lindex [dict get $chains $chain] $index]] x y
    $delay setLocation [expr {int($x)}] [expr {int($y)}]
    $delay setPlacementStatus PLACED
    lappend added $delay
    dict set is_new [$delay getName] 1
    [$register findITerm SI] connect $delay_net
    dict set touched [$delay_net getName] 1
  } else {
    [$register findITerm SI] connect $previous_net
  }
  if {$::env(ECO_SCAN_DELAY) ne ""} {
    # and one after it, since the released flop behind it may lead the new register's leaf in turn
    set delay [odb::dbInst_create $block [find_master $::env(ECO_SCAN_DELAY)] "${prefix}scan_delay_out_[llength $inserted]"]
    set delay_net [odb::dbNet_create $block "${prefix}scan_delay_out_[llength $inserted]_net"]
    [$delay findITerm A] connect [[$register findITerm QN] getNet]
    [$delay findITerm Y] connect $delay_net
    lassign [position $next] x y
    $delay setLocation [expr {int($x)}] [expr {int($y)}]
    $delay setPlacementStatus PLACED
    lappend added $delay
    dict set is_new [$delay getName] 1
    $scan_in connect $delay_net
    dict set touched [$delay_net getName] 1
  } else {
    $scan_in connect [[$register findITerm QN] getNet]
  }
  [$register findITerm SE] connect [[$next findITerm SE] getNet]
  dict set touched [$previous_net getName] 1
  dict set touched [[[$register findITerm QN] getNet] getName] 1
  dict set touched [[[$next findITerm SE] getNet] getName] 1
  lappend inserted [list $chain $index $register]
}

# Write the new chain table, each register after the flop it follows
set handle [open $out/scan_chains.tsv w]
puts $handle "chain\tposition\tinstance"
dict for {chain flops} $chains {
  set after {}
  foreach item $inserted {
    lassign $item item_chain index register
    if {$item_chain == $chain} {
      dict set after $index $register
    }
  }
  set position 0
  for {set index 0} {$index < [llength $flops]} {incr index} {
    foreach inst [concat [list [lindex $flops $index]] [expr {[dict exists $after $index] ? [list [dict get $after $index]] : {}}]] {
      puts $handle "$chain\t$position\t[$inst getName]"
      incr position
    }
  }
}
close $handle
puts "functional eco: chains grow by [join [dict values $counts] {, }]"

# Supply pins of the new cells
global_connect

# Legalize the new cells alone, with every released cell held where it stands
dict for {name item} $released {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus LOCKED
  }
}
# Pad the new cells, since the read multiplexer's copy would otherwise pile up where its cones meet
set_placement_padding -instances $added -left $::env(ECO_PADDING) -right $::env(ECO_PADDING)
detailed_placement -max_displacement $::env(ECO_MAX_DISPLACEMENT)
set_placement_padding -instances $added -left 0 -right 0
set moved 0
dict for {name item} $released {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  lassign $item location status
  $inst setPlacementStatus $status
  if {[$inst getLocation] ne $location} {
    incr moved
  }
}
if {$moved > 0} {
  utl::error FLW 867 "functional eco: $moved released cells moved in legalization"
}

# Repair the new logic alone on placement wires: every released cell and net is dont-touch, so the repair sizes,
# swaps and buffers only what the patch added. The patch's cells are copies of a netlist that synthesis built for
# unplaced wires, and its counters' carry missed setup by 340 ps at SS once placed.
if {$repair} {
  read_sdc $::env(ECO_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(ECO_ROUTING_LAYERS) -clock $::env(ECO_ROUTING_LAYERS)
  # The flow's barred cells stay barred
  set_dont_use $::env(ECO_DONT_USE)
  set held {}
  set released_masters {}
  dict for {name item} $released {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      dict set released_masters $name [[$inst getMaster] getName]
    }
  }
  dict for {name item} $released {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    set fresh 0
    foreach iterm [$net getITerms] {
      if {[dict exists $is_new [[$iterm getInst] getName]] && [$iterm isOutputSignal]} {
        set fresh 1
      }
    }
    if {!$fresh && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  estimate_parasitics -placement
  puts "functional eco: before repair, setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
  source $::env(ECO_REPAIR_SCRIPT)
  set before [llength $added]
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]]} {
      lappend added $inst
    }
  }
  puts "functional eco: repair added [expr {[llength $added] - $before}] cells"
  # The repair may slide a buffer beside a net that it buffered, even one that it may not touch: every released cell
  # goes back to its place, and the legalizer makes room among the new cells alone
  set restored 0
  dict for {name item} $released {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lassign $item location status
      if {[$inst getLocation] ne $location} {
        $inst setLocation {*}$location
        incr restored
      }
      $inst setPlacementStatus LOCKED
    }
  }
  puts "functional eco: $restored released cells put back after the repair"
  detailed_placement -max_displacement $::env(ECO_MAX_DISPLACEMENT)
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  set moved 0
  dict for {name item} $released {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign $item location status
    $inst setPlacementStatus $status
    if {[$inst getLocation] ne $location} {
      incr moved
      puts "functional eco: the repair moved released cell $name ([[$inst getMaster] getName]) from $location to [$inst getLocation]"
    }
  }
  set resized 0
  dict for {name master} $released_masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
      incr resized
      if {$resized <= 5} {
        puts "functional eco: the repair changed released cell $name from $master to [[$inst getMaster] getName]"
      }
    }
  }
  if {$moved > 0 || $resized > 0} {
    utl::error FLW 868 "functional eco: the repair moved $moved released cells and changed $resized"
  }
  estimate_parasitics -placement
  puts "functional eco: after repair, setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
}
check_placement

# Record what changed
set handle [open $out/added.tsv w]
foreach inst $added {
  puts $handle "[$inst getName]\t[[$inst getMaster] getName]"
}
close $handle
set handle [open $out/removed.tsv w]
foreach item $removed {
  puts $handle [join $item "\t"]
}
close $handle
set handle [open $out/touched_nets.txt w]
foreach name [dict keys $touched] {
  if {[$block findNet $name] ne "NULL"} {
    puts $handle $name
  }
}
close $handle
set handle [open $out/clock_leaves.tsv w]
foreach item $leaves {
  puts $handle [join $item "\t"]
}
close $handle
set handle [open $out/fillers.txt w]
puts $handle $filler_masters
close $handle
write_db $out/patched.odb

# Write the netlist without the cells that have no signal pin, for the proof against the changed RTL
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/patched.v
puts "functional eco: [llength $added] cells added, [llength $removed] removed, [dict size $touched] nets to route again"
