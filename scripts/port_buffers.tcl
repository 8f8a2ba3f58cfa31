# Port buffers

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Skip the clock ports, which the tree builder buffers
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Tell whether a port already sees a lone buffer
proc has_lone_buffer {net} {
  set pins [$net getITerms]
  if {[llength $pins] != 1} {
    return 0
  }
  string match BUF* [[[[lindex $pins 0] getInst] getMaster] getName]
}

# Put a buffer between each bare port and its logic, next to the port
# Timing-driven placement may drop the buffers that the flow put on the ports, and sign-off wants one at each.
set added 0
foreach port [$block getBTerms] {
  set name [$port getName]
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $clock_ports} {
    continue
  }
  if {[has_lone_buffer $net]} {
    continue
  }

  # Name the buffer without brackets, which the parasitics writer escapes and its readers do not match
  set plain [string map {[ _ ] {}} $name]
  set inst [odb::dbInst_create $block $buffer_master "${plain}_port_buffer"]
  set inner_net [odb::dbNet_create $block "${plain}_port_inner"]
  if {[$port getIoType] eq "INPUT"} {
    foreach pin [$net getITerms] {
      $pin disconnect
      $pin connect $inner_net
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner_net
  } else {
    # Keep the port on its own net and move the logic to the inner one
    # A net that keeps a port's name without the port merges with it when the layout is read back by name.
    foreach pin [$net getITerms] {
      $pin disconnect
      $pin connect $inner_net
    }
    [$inst findITerm A] connect $inner_net
    [$inst findITerm Y] connect $net
  }
  lassign [$port getFirstPinLocation] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr added
}

# Tie the supply pins of the new buffers
global_connect
puts "port buffers: $added ports buffered"
