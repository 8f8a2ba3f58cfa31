# Clock tree preparation

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $unit}]
set die_height [expr {double([$die dy]) / $unit}]

# Find the test clock cells by their plain names
set ::clock_cells [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match u_test_clocks.* $name]} {
    dict set ::clock_cells $name $inst
  }
}

# Return a test clock cell, stopping if it is missing
proc clock_cell {name} {
  if {![dict exists $::clock_cells $name]} {
    utl::error FLW 841 "No clock cell $name"
  }
  dict get $::clock_cells $name
}

# Put a cell at a place in microns
proc put_cell {inst x y} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
  $inst setPlacementStatus PLACED
}

# Connect an instance pin to a net, or move it there, also where the repairs must keep the cell or the nets
proc connect_pin {iterm net} {
  set objects [list [$iterm getInst] $net]
  if {[$iterm getNet] ne "NULL"} {
    lappend objects [$iterm getNet]
  }
  set kept [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $objects flag $kept {
    $object setDoNotTouch $flag
  }
}

# Take a buffer out of a clock net again, its loads back on its input net
proc remove_buffer {buffer} {
  set feed [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach load [input_pins $output] {
    connect_pin $load $feed
  }
  set kept [$feed isDoNotTouch]
  $feed setDoNotTouch 0
  $buffer setDoNotTouch 0
  odb::dbInst_destroy $buffer
  $feed setDoNotTouch $kept
  odb::dbNet_destroy $output
}

# Drive some load pins of a clock net from a new buffer at a place, fed from that net
# The new net takes the buffer's name with a suffix, since a net and a cell of one name clash where the layout is
# read back as a netlist.
set ::clock_nets {}
proc clock_buffer {name master loads x y} {
  set block [ord::get_db_block]
  set feed [[lindex $loads 0] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach load $loads {
    connect_pin $load $net
  }
  connect_pin [$buffer findITerm A] $feed
  [$buffer findITerm Y] connect $net
  put_cell $buffer $x $y
  lappend ::clock_nets $feed $net
  return $buffer
}

# Return the input pins on a net, and those on the net of an instance pin
proc input_pins {net} {
  set loads {}
  foreach load [$net getITerms] {
    if {[$load getIoType] eq "INPUT"} {
      lappend loads $load
    }
  }
  return $loads
}
proc net_loads {iterm} {
  input_pins [$iterm getNet]
}

# Find the tile clock pins by tile number
set tile_pins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xbar_tile"} {
    regexp {(\d+)} [$inst getName] -> tile
    dict set tile_pins $tile [$inst findITerm clk]
  }
}

# Return the middle of an instance pin in microns
proc pin_place {iterm} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
}

# Place the five multiplexers side by side at the root, at the die centre
# Every core clock sink passes exactly one multiplexer, at one place, so the tiles and the top's registers share
# the trunk and differ only below the root.
set ::root_x [expr {$die_width / 2}]
set ::root_y [expr {$die_height / 2}]
set multiplexers [list u_test_clocks.u_core_mux]
for {set pair 0} {$pair < 4} {incr pair} {
  lappend multiplexers "u_test_clocks.gen_tile_mux\[$pair\].u_mux"
}
# The multiplexers and every buffer of the trunk and the H take the trees' threshold flavour, so that the tiles and
# the top track from SS to FF. The test clock's run stays low-threshold, which the routed ECO can speed up.
set offset -4.0
foreach multiplexer $multiplexers {
  [clock_cell $multiplexer.u_mux] swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_$::env(CLOCK_VT)]
  put_cell [clock_cell $multiplexer.u_mux] [expr {$::root_x + $offset}] $::root_y
  put_cell [clock_cell $multiplexer.u_select_inv] [expr {$::root_x + $offset}] [expr {$::root_y + 0.54}]
  set offset [expr {$offset + 2.0}]
}

# Place the phase divider and its four gates beside the root
# The phases then reach the multiplexers over a few microns, and the shift latency follows the functional one.
set offset -4.0
for {set phase 0} {$phase < 4} {incr phase} {
  put_cell [clock_cell "u_test_clocks.gen_phase\[$phase\].u_gate.u_icg"] [expr {$::root_x + $offset}] [expr {$::root_y - 1.08}]
  set offset [expr {$offset + 2.0}]
}
foreach {name inst} $::clock_cells {
  if {[string match {u_test_clocks.ring*} $name]} {
    put_cell $inst [expr {$::root_x + $offset}] [expr {$::root_y - 1.08}]
    set offset [expr {$offset + 1.5}]
  }
}

# Bring the test clock's other loads, the inverter of the falling-edge divider among them, beside it too
foreach load [[[$block findBTerm test_clk] getNet] getITerms] {
  if {![[[$load getInst] getMaster] isSequential]} {
    put_cell [$load getInst] [expr {$::root_x + $offset}] [expr {$::root_y - 1.08}]
    set offset [expr {$offset + 1.0}]
  }
}

# Run the core clock trunk from the north pin down the channel to the root
set clock_port [$block findBTerm clk]
lassign [$clock_port getFirstPinLocation] found pin_x pin_y
set trunk_loads [list]
foreach load [[$clock_port getNet] getITerms] {
  lappend trunk_loads $load
}
clock_buffer clock_trunk BUFx24_ASAP7_75t_$::env(CLOCK_VT) $trunk_loads [expr {double($pin_x) / $unit}] [expr {$die_height - 2.0}]

# Run the test clock from the east pin to the root
set test_port [$block findBTerm test_clk]
lassign [$test_port getFirstPinLocation] found pin_x pin_y
set test_loads [list]
foreach load [[$test_port getNet] getITerms] {
  lappend test_loads $load
}
set test_root [clock_buffer test_clock_root BUFx12f_ASAP7_75t_L $test_loads [expr {$::root_x + 6.0}] [expr {$::root_y - 1.08}]]
clock_buffer test_clock_trunk BUFx24_ASAP7_75t_L [list [$test_root findITerm A]] [expr {$die_width - 2.0}] \
  [expr {double($pin_y) / $unit}]

# Build the H from each tile-pair multiplexer to its two tile pins
# A buffer at the root drives the wire to the pair's middle, on the spine edge between the two tiles, and a buffer
# there drives both tile pins and the forwarded phase's gate, which sits by the eastern tile.
for {set pair 0} {$pair < 4} {incr pair} {
  set west [dict get $tile_pins [expr {2 * $pair}]]
  set east [dict get $tile_pins [expr {2 * $pair + 1}]]
  lassign [pin_place $west] west_x pin_y
  lassign [pin_place $east] east_x
  set edge_y [expr {$pin_y > $::root_y ? $pin_y - 3.0 : $pin_y + 3.0}]
  set middle_x [expr {($west_x + $east_x) / 2}]
  set output [[clock_cell "u_test_clocks.gen_tile_mux\[$pair\].u_mux.u_mux"] findITerm Y]
  set loads [net_loads $output]
  if {$pair > 0} {
    put_cell [clock_cell "u_test_clocks.gen_forward\[$pair\].u_gate.u_icg"] $east_x $edge_y
  }
  set middle [clock_buffer tile_clock_pair_$pair BUFx16f_ASAP7_75t_$::env(CLOCK_VT) $loads $middle_x $edge_y]
  clock_buffer tile_clock_root_$pair BUFx16f_ASAP7_75t_$::env(CLOCK_VT) [list [$middle findITerm A]] \
    [expr {$::root_x - 4.0 + 2.0 * ($pair + 1)}] [expr {$::root_y + 1.08}]
}

# Build the top's own H from its multiplexer to the middle of each half of the spine
# Its wires are as long as the first branches of the tiles' H, so that the two track each other from SS to FF, and
# the tree builder hangs the registers of each half below its end.
set core_loads [net_loads [[clock_cell u_test_clocks.u_core_mux.u_mux] findITerm Y]]
set half_loads [dict create 0 {} 1 {}]
foreach load $core_loads {
  lassign [pin_place $load] x
  dict lappend half_loads [expr {$x < $::root_x ? 0 : 1}] $load
}
set ::core_clock_halves {}
foreach half {0 1} {
  set middle_x [expr {$half == 0 ? $::root_x / 2 : 1.5 * $::root_x}]
  set middle [clock_buffer core_clock_half_$half BUFx16f_ASAP7_75t_$::env(CLOCK_VT) [dict get $half_loads $half] $middle_x $::root_y]
  clock_buffer core_clock_root_$half BUFx16f_ASAP7_75t_$::env(CLOCK_VT) [list [$middle findITerm A]] \
    [expr {$::root_x - 3.0 + 6.0 * $half}] [expr {$::root_y + 1.62}]
  lappend ::core_clock_halves core_clock_half_${half}_net
  puts "clock structure: core_clock_half_$half drives [llength [dict get $half_loads $half]] loads"
}

# Buffer each forwarded phase at its pin
# The general port buffering leaves clock nets alone, and sign-off wants a buffer at every port that switches.
foreach port [$block getBTerms] {
  if {![string match test_phase* [$port getName]]} {
    continue
  }
  lassign [$port getFirstPinLocation] found pin_x pin_y
  set plain [string map {[ _ ] {}} [$port getName]]
  set gate_output {}
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set gate_output $iterm
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$::env(CLOCK_VT)] ${plain}_port_buffer]
  set inner [odb::dbNet_create $block ${plain}_port_inner]
  $inner setSigType CLOCK
  connect_pin $gate_output $inner
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect [$port getNet]
  put_cell $buffer [expr {double($pin_x) / $unit - 1.0}] [expr {double($pin_y) / $unit}]
  $buffer setDoNotTouch 1
}

# Keep the designed nets and their cells out of the tree builder's hands
set skipped {}
for {set phase 0} {$phase < 4} {incr phase} {
  lappend ::clock_nets [[[clock_cell "u_test_clocks.gen_phase\[$phase\].u_gate.u_icg"] findITerm GCLK] getNet]
}
foreach net [lsort -unique $::clock_nets] {
  if {[$net getName] in $::core_clock_halves} {
    continue
  }
  lappend skipped [$net getName]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
foreach multiplexer $multiplexers {
  [clock_cell $multiplexer.u_mux] setDoNotTouch 1
  [clock_cell $multiplexer.u_select_inv] setDoNotTouch 1
}
set_cts_config -skip_nets $skipped

# Let the tree builder take its buffers where the level bars their flavour from the repairs
# The tree stage bars the list in DONT_USE_CELLS after this hook, so the patterns that match a tree buffer leave the
# list until the hook after the tree puts them back.
set ::level_dont_use $::env(DONT_USE_CELLS)
set tree_dont_use {}
foreach pattern $::level_dont_use {
  set bars_tree 0
  foreach buffer $::env(CTS_BUF_LIST) {
    if {[string match $pattern $buffer]} {
      set bars_tree 1
    }
  }
  if {!$bars_tree} {
    lappend tree_dont_use $pattern
  }
}
set ::env(DONT_USE_CELLS) $tree_dont_use

# Build the trees below the two ends of the top's H, and below the AHB multiplexer
# Nets that are not named keep what was built here.
set ahb_net [[[clock_cell u_test_clocks.u_ahb_mux.u_mux] findITerm Y] getNet]
# Leaf clusters are kept small, since the ingress registers stand in a strip 20 um wide along the west edge, and
# clusters of the default size strung them on leaf wires that left them 18 ps behind the mean at FF.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_max_diameter $::env(XBAR_CLOCK_CLUSTER_DIAMETER) -max_sink_slew $::env(XBAR_CLOCK_SINK_SLEW) \
  -clk_nets [concat $::core_clock_halves [list [$ahb_net getName]]]]

# Route the long hand-built nets on the top layers
set ::clock_trunk_nets [list clock_trunk_net test_clock_trunk_net]
for {set pair 0} {$pair < 4} {incr pair} {
  lappend ::clock_trunk_nets tile_clock_root_${pair}_net tile_clock_pair_${pair}_net
}
lappend ::clock_trunk_nets core_clock_root_0_net core_clock_root_1_net
source $::env(PNR_HOOKS)/xbar/clock_routing.tcl
global_connect
detailed_placement
puts "clock structure: [llength $skipped] nets built by hand, root at [format {%.1f %.1f} $::root_x $::root_y] um"

# Take the memory clock pins off the core clock
# The tree builder would put them on a macro branch of its own, far from the scheduler registers, so they join a
# branch of the register tree after it is built.
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend ::memory_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "memory clocks: [llength $::memory_clock_pins] pins taken off the tree"
