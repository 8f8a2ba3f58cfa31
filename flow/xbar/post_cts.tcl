# Memory clock branches and timing repair

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Read the constraints again with the tree in place
# The port budgets count from the mean arrival of the built tree, which only a fresh read of the file can see.
set ::clock_tree_built 1
read_sdc $::env(XBAR_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the mean of the early and late arrival of the core clock at a pin
proc clock_arrival {pin_name} {
  with_output_to_variable text [list report_arrival -digits 3 $pin_name]
  set at [string first "(clk ^) r " $text]
  if {$at < 0 || [scan [string range $text [expr {$at + 10}] end] %f:%f early late] != 2} {
    utl::error FLW 831 "No core clock arrival at $pin_name"
  }
  expr {($early + $late) / 2}
}

# Return the driver of a net, or nothing
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# Group the detached pins by memory
set pins_of [dict create]
foreach record $::memory_clock_pins {
  lassign $record inst_name pin_name
  dict lappend pins_of $inst_name $pin_name
}

# Hang each memory on its own buffer, fed from the register tree about 50 ps ahead of its scheduler
# The memory needs 50 ps of hold on every input, which its clock-to-output covers only when it is clocked early.
# The buffer starts on the leaf net of the nearest scheduler register and climbs one tree level at a time until
# the memory clock pin is early enough, because the wire to the memory is only known once it is there.
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set lead 50.0
dict for {inst_name pin_names} $pins_of {
  set memory [$block findInst $inst_name]
  regexp {(\d+)} $inst_name -> input
  set box [$memory getBBox]
  set memory_x [$box xMin]
  set memory_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Find the scheduler register nearest the memory
  set nearest {}
  set best 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![[$inst getMaster] isSequential] || [string first "gen_input\[$input\].u_scheduler." $name] != 0} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $memory_x) + abs($y - $memory_y)}]
    if {$nearest eq {} || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  if {$nearest eq {}} {
    utl::error FLW 832 "No clocked scheduler register for $inst_name"
  }
  set register_arrival [clock_arrival "[$nearest getName]/CLK"]

  # Drive the memory clock pins from a buffer beside them
  set buffer [odb::dbInst_create $block $buffer_master "memory_clock_buffer_$input"]
  set branch [odb::dbNet_create $block "memory_clock_$input"]
  $buffer setLocation [expr {$memory_x - round(2.0 * $unit)}] [expr {round($memory_y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $branch
  foreach pin_name $pin_names {
    [$memory findITerm $pin_name] connect $branch
  }
  set feed [$buffer findITerm A]

  # Climb the tree from the register until the memory is early enough, then keep whichever of the last two nets
  # comes nearer 50 ps ahead
  set net [[$nearest findITerm CLK] getNet]
  set previous {}
  while {1} {
    $feed connect $net
    estimate_parasitics -placement
    set memory_arrival [clock_arrival "$inst_name/[lindex $pin_names 0]"]
    set ahead [expr {$register_arrival - $memory_arrival}]
    if {$ahead >= $lead} {
      if {$previous ne {} && $lead - [lindex $previous 1] < $ahead - $lead} {
        $feed disconnect
        set net [lindex $previous 0]
        $feed connect $net
        set ahead [lindex $previous 1]
      }
      break
    }
    set driver [net_driver $net]
    if {$driver eq {}} {
      break
    }
    set driver_input [[$driver getInst] findITerm A]
    if {$driver_input eq "NULL" || [$driver_input getNet] eq "NULL"} {
      break
    }
    set previous [list $net $ahead]
    $feed disconnect
    set net [$driver_input getNet]
  }
  puts [format "memory clocks: %s %.1f ps ahead of its scheduler, from %s" $inst_name $ahead [$net getName]]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Repair timing on the built tree
repair_timing_helper
detailed_placement
