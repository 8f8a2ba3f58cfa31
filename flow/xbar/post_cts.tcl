# Clock tree completion and timing repair

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Read the constraints again with the tree in place
# The port budgets count from the mean arrival of the built tree, which only a fresh read of the file can see, and
# only once the wires are estimated.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(XBAR_SDC_FILE)
set_propagated_clock [all_clocks]

# Return the mean of the early and late arrival of the rising clock edge at a pin, at one corner
proc clock_arrival {pin_name {corner slow}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin_name]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 831 "No clock arrival at $pin_name"
  }
  expr {($early + $late) / 2}
}

# Return the mean arrival at a list of register clock pins, at one corner
proc mean_arrival {pins corner} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival [get_full_name $pin] $corner]}]
  }
  expr {$total / [llength $pins]}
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

# Put buffers ahead of a clock load pin until a measured arrival comes within half a buffer of its target
# The measure is a command that returns the arrival in ps at the fast corner. Returns the buffer count and the
# distance left.
proc delay_clock {load_pin name measure target} {
  set buffers 0
  set step 0.0
  while {1} {
    set short [expr {$target - [{*}$measure]}]
    if {$short < max(5.0, $step / 2)} {
      return [list $buffers $short]
    }
    if {$buffers == 60} {
      utl::error FLW 833 "$load_pin is still [format %.1f $short] ps early after 60 buffers"
    }
    set before [{*}$measure]
    insert_buffer -load_pins [get_pins $load_pin] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name $name -net_name $name
    estimate_parasitics -placement
    set step [expr {[{*}$measure] - $before}]
    incr buffers
  }
}

# Read the tile's insertion delay at one corner from its timing model
# The model gives the clock tree inside the tile as its early and late clock tree paths, and the middle of the
# two is taken at the smallest input slew.
proc tile_insertion {corner} {
  set files [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
  set view [dict get {slow SS fast FF} $corner]
  foreach lib $::env($files) {
    if {![string match *xbar_tile_$view.lib $lib]} {
      continue
    }
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\(\w+\)\s*.\s*values\("([0-9.]+)}]
      if {![regexp $pattern $text -> value]} {
        utl::error FLW 835 "No $kind in $lib"
      }
      lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
  }
  utl::error FLW 836 "No $view timing model of the tile among the libraries"
}

# Return the arrival inside a tile at the fast corner: at its clock pin and through its insertion delay
proc tile_arrival {clock_pin insertion} {
  expr {[clock_arrival $clock_pin fast] + $insertion}
}

# Return the buffer that drives an output port alone, making one beside the port where there is none
proc port_buffer {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  set driver [net_driver $net]
  if {$driver ne {} && [llength [$net getITerms]] == 1 && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  set name "[string map {[ _ ] {}} $port_name]_port_buffer"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
  set inner [odb::dbNet_create $block "[string map {[ _ ] {}} $port_name]_port"]
  # Keep the port on its own net, since a net that kept the port's name without it merges with the port when
  # the layout is read back by name
  foreach pin [$net getITerms] {
    $pin disconnect
    $pin connect $inner
  }
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $net
  lassign [$port getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  global_connect
  return $name
}

# Give the test clock a root buffer
# The tree builder leaves it out, and its four phase gates and the phase ring beside them need no more.
set test_root [insert_buffer -net test_clk -buffer_cell BUFx4_ASAP7_75t_R -buffer_name test_clock_root \
  -net_name test_clock_tree]
puts "test clock: root buffer [get_full_name $test_root]"

# List the core and AHB registers
set ahb_pins [all_registers -clock hclk -edge_triggered -clock_pins]
set core_pins {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {![get_property [$pin instance] is_macro]} {
    lappend core_pins $pin
  }
}

# Delay phase 0 into the AHB multiplexer to the level of the core branch
# In shift both multiplexers pass phase 0, so AHB and core registers share chains and paths on one clock. The
# AHB tree is far shallower than the core tree, so a chain of buffers ahead of the multiplexer's phase input brings
# the AHB registers level with the core ones. The test mode and scan enable are held high while the chain is sized,
# since the phase reaches the two multiplexers through trees of its own. The branches are levelled at the fast
# corner, where shift hold is tightest. The AHB path is all buffers where the core tree has long wires, so the AHB
# registers come out later at the slow corner, which the longer hold paths there cover. The functional AHB clock
# does not pass the chain.
set_case_analysis 1 [get_ports {test_mode scan_en}]
lassign [delay_clock u_test_clocks.u_ahb_mux.u_mux/B1 ahb_shift_delay [list mean_arrival $ahb_pins fast] \
  [mean_arrival $core_pins fast]] count short
set_case_analysis 0 [get_ports {test_mode scan_en}]
puts [format "AHB shift clock: %d delay buffers, %.1f ps from the core registers at the fast corner" $count $short]

# Delay each tile clock that runs ahead of the core registers
# Egress and row-bus paths are timed from the registers inside a tile, so each tile is brought to the mean arrival
# of the top's registers, at the fast corner for the same reason as above. The tree builder balances the tile pins
# against their insertion delay only roughly, and at the slow corner alone.
set fast_insertion [tile_insertion fast]
set core_mean [mean_arrival $core_pins fast]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xbar_tile"} {
    set tile [$inst getName]
    lassign [delay_clock $tile/clk ${tile}_clock_delay [list tile_arrival $tile/clk $fast_insertion] $core_mean] count short
    puts [format "tile clocks: %s %d delay buffers, %.1f ps ahead of the core registers at the fast corner" \
      $tile $count $short]
  }
}

# Delay each forwarded phase to the registers that it clocks
# The tester drives scan_in and samples scan_out at the edge of test_phase, but the registers of a phase see that
# edge only behind the multiplexers and the trees, about 300 ps later at the slow corner, and every scan input
# missed hold by as much. A chain of buffers ahead of each phase's port buffer brings the pin's edge level with
# the mean arrival of its registers, at the fast corner: the top's own for phase 0, the tiles' inside for the rest.
set_case_analysis 1 [get_ports {test_mode scan_en}]
for {set phase 0} {$phase < 4} {incr phase} {
  if {$phase == 0} {
    set target $core_mean
  } else {
    set target [expr {([tile_arrival u_tile[expr {2 * $phase}]/clk $fast_insertion]
      + [tile_arrival u_tile[expr {2 * $phase + 1}]/clk $fast_insertion]) / 2}]
  }
  set port_buffer [port_buffer "test_phase\[$phase\]"]
  lassign [delay_clock $port_buffer/A phase_${phase}_delay [list clock_arrival $port_buffer/Y fast] $target] count short
  puts [format "forwarded phases: test_phase\[%d\] %d delay buffers, %.1f ps ahead of its registers at the fast corner" \
    $phase $count $short]
}
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Group the detached memory clock pins by memory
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
    utl::error FLW 834 "No clocked scheduler register for $inst_name"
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

# Buffer the scan enable again, since the tree and its repairs moved its loads
source $::env(PNR_HOOKS)/scan_enable_tree.tcl

# Repair timing on the built tree
repair_timing_helper

# Repair the remaining hold at the cost of setup
# The ingress ports and rst_n have no window that meets setup at SS and hold at FF on this tree, and the routed repair
# takes back rounds that trade much setup for hold. Hold is mended here instead, so those ports miss setup.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations
detailed_placement
check_placement -verbose

# Record the stage
source $::env(RECORD_STAGE_TCL)
record_stage clock_tree 4_cts.def
