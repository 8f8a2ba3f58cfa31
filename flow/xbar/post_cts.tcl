# Clock tree completion and timing repair
# The procedures of the preparation hook (clock_cell, clock_buffer, put_cell, input_pins) serve here too, since both
# hooks run in the one session of the clock tree stage.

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

# List the clock pins of the top's own core registers
set core_pins {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] is_macro]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {$clocks eq "" || "clk" ni [get_full_name $clocks]} {
    continue
  }
  lappend core_pins $pin
}

# Return the mean arrival at the registers inside the tiles, at one corner
proc tile_register_arrival {corner} {
  set insertion [tile_insertion $corner]
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "xbar_tile"} {
      set total [expr {$total + [clock_arrival [$inst getName]/clk $corner] + $insertion}]
      incr count
    }
  }
  expr {$total / $count}
}

# Report the top's and the tiles' registers at both corners
proc report_balance {label pins} {
  foreach corner {slow fast} {
    set top [mean_arrival $pins $corner]
    set tiles [tile_register_arrival $corner]
    puts [format "clock arrivals: %s at %s, top registers %.1f ps, tile registers %.1f ps (%+.1f ps)" \
      $label $corner $top $tiles [expr {$tiles - $top}]]
  }
}
report_balance "tree as built" $core_pins

# Split the core registers by the half of the top's H that clocks them
set half_pins [dict create 0 {} 1 {}]
foreach pin $core_pins {
  set x [lindex [[$block findInst [get_full_name [$pin instance]]] getLocation] 0]
  dict lappend half_pins [expr {$x < $::root_x * $unit ? 0 : 1}] $pin
}

# Return how far the east half's registers run behind the west half's, at the worse corner by size
proc half_offset {half_pins} {
  set slow [expr {[mean_arrival [dict get $half_pins 1] slow] - [mean_arrival [dict get $half_pins 0] slow]}]
  set fast [expr {[mean_arrival [dict get $half_pins 1] fast] - [mean_arrival [dict get $half_pins 0] fast]}]
  expr {abs($slow) > abs($fast) ? $slow : $fast}
}

# Bring the two halves of the top's tree level
# The tree builder balances each half alone, and their depths differ by a level where their registers spread
# differently. A stage ahead of the earlier half's root buffer is kept while it brings the halves closer.
for {set step 0} {$step < 2} {incr step} {
  set before [half_offset $half_pins]
  set early [expr {$before > 0 ? 0 : 1}]
  set root [$block findInst core_clock_root_$early]
  set stage [clock_buffer core_clock_level_${early}_$step BUFx6f_ASAP7_75t_$::env(CLOCK_VT) [list [$root findITerm A]] \
    [expr {[lindex [$root getLocation] 0] / double($unit) + 1.0}] [expr {$::root_y + 2.7}]]
  estimate_parasitics -placement
  if {abs([half_offset $half_pins]) >= abs($before)} {
    remove_buffer $stage
    estimate_parasitics -placement
    break
  }
  $stage setDoNotTouch 1
}
puts [format "clock arrivals: east half %+.1f ps behind the west half" [half_offset $half_pins]]

# Deepen the top's tree at its root until its registers meet the tiles' registers
# The tile branch carries the tile's insertion delay below its pins, which the top's tree makes up with buffers
# between its multiplexer and the tree builder's root. Each stage is kept only while it brings the worse of the two
# corners closer, and more than eight would mean that the tree needs another shape. The top's registers are aimed
# ahead of the tiles' by the delay that routing adds to the top's tree alone, at SS and at FF.
proc balance_error {pins} {
  lassign $::env(XBAR_CLOCK_ROUTE_ALLOWANCE) slow_allowance fast_allowance
  expr {max(abs([tile_register_arrival slow] - [mean_arrival $pins slow] - $slow_allowance),
    abs([tile_register_arrival fast] - [mean_arrival $pins fast] - $fast_allowance))}
}
set root_net [[[clock_cell u_test_clocks.u_core_mux.u_mux] findITerm Y] getNet]
set stages 0
while {1} {
  set before [balance_error $core_pins]
  if {$stages == 8} {
    utl::error FLW 837 "The top's registers are still [format %.1f $before] ps from the tiles' after eight stages"
  }
  set loads [input_pins $root_net]
  set stage [clock_buffer core_clock_stage_$stages BUFx6f_ASAP7_75t_$::env(CLOCK_VT) $loads \
    [expr {$::root_x + 2.0 * $stages}] [expr {$::root_y + 2.16}]]
  estimate_parasitics -placement
  if {[balance_error $core_pins] >= $before} {
    remove_buffer $stage
    estimate_parasitics -placement
    break
  }
  $stage setDoNotTouch 1
  set root_net [[$stage findITerm Y] getNet]
  incr stages
  report_balance "stage $stages" $core_pins
}
puts "clock structure: $stages stages at the root of the top's tree"
report_balance "top tree deepened" $core_pins

# Hang the AHB side's shift input at the depth of the core registers
# In shift the AHB registers take phase 0 from the core tree through their multiplexer and a tree of their own, and
# they share the top's chains with the core registers. The tree builder hangs the multiplexer at a leaf, a whole
# tree too deep, so its input climbs the core tree until the AHB registers meet the core registers in shift.
set ahb_pins {}
foreach pin [all_registers -clock hclk -edge_triggered -clock_pins] {
  set clocks [get_property $pin clocks]
  if {$clocks ne "" && "hclk" in [get_full_name $clocks]} {
    lappend ahb_pins $pin
  }
}
proc shift_offset {ahb_pins core_pins} {
  set_case_analysis 1 [get_ports {test_mode scan_en}]
  set offsets {}
  foreach corner {slow fast} {
    lappend offsets [expr {[mean_arrival $ahb_pins $corner] - [mean_arrival $core_pins $corner]}]
  }
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  return $offsets
}
set ahb_input [[clock_cell u_test_clocks.u_ahb_mux.u_mux] findITerm B1]
set best_net [$ahb_input getNet]
set leaf_net $best_net
set best [tcl::mathfunc::max {*}[lmap offset [shift_offset $ahb_pins $core_pins] {expr {abs($offset)}}]]
set net $best_net
while {1} {
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getInst] findITerm A] ne "NULL"} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq {} || [string match core_clock_stage_* [$driver getName]]} {
    break
  }
  set net [[$driver findITerm A] getNet]
  connect_pin $ahb_input $net
  estimate_parasitics -placement
  set error [tcl::mathfunc::max {*}[lmap offset [shift_offset $ahb_pins $core_pins] {expr {abs($offset)}}]]
  if {$error < $best} {
    set best $error
    set best_net $net
  }
}
connect_pin $ahb_input $best_net

# Remove the tree buffers that the climb left without a load
set removed 0
set net $leaf_net
while {$net ne $best_net} {
  set driver {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq {} || [$driver isDoNotTouch]} {
    break
  }
  set dead $net
  set net [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $dead
  incr removed
}
estimate_parasitics -placement
lassign [shift_offset $ahb_pins $core_pins] slow fast
puts "clock structure: $removed tree buffers left without a load removed"
puts [format "clock arrivals: AHB registers in shift %+.1f ps slow, %+.1f ps fast from the core registers, fed from %s" \
  $slow $fast [$best_net getName]]

# Start a buffer on a clock net, with its output on a net of its own name and no loads yet
proc branch_buffer {name master feed x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  connect_pin [$buffer findITerm A] $feed
  [$buffer findITerm Y] connect $net
  put_cell $buffer $x $y
  $buffer setDoNotTouch 1
  return $buffer
}

# Give the memories a branch of their own from the root of the top's tree
# The memory needs 50 ps of hold on every input, which its clock-to-output covers only when it is clocked ahead of
# its scheduler. A buffer at the root drives one buffer beside each memory column, and that one a buffer at each
# memory, so the branch is three stages deep where the register tree is five to eight. The branch leaves the root
# net, so no memory wire loads the register tree. Its buffers stand 5 um clear of the memories, since 2 um from
# memory 7 the static drop at the buffer read 1.93% against 1.9% (run 25).
set memory_root [branch_buffer memory_clock_root BUFx16f_ASAP7_75t_$::env(CLOCK_VT) $root_net $::root_x [expr {$::root_y - 2.16}]]
set columns [dict create]
foreach record $::memory_clock_pins {
  lassign $record inst_name pin_name
  set memory [$block findInst $inst_name]
  dict lappend columns [[$memory getBBox] xMin] [list $memory $pin_name]
}
set column_index 0
foreach column_x [lsort -integer [dict keys $columns]] {
  set x [expr {double($column_x) / $unit - 5.0}]
  set column [branch_buffer memory_clock_column_$column_index BUFx12f_ASAP7_75t_$::env(CLOCK_VT) [[$memory_root findITerm Y] getNet] \
    $x $::root_y]
  set pins_of [dict create]
  foreach record [dict get $columns $column_x] {
    lassign $record memory pin_name
    dict lappend pins_of [$memory getName] [$memory findITerm $pin_name]
  }
  dict for {inst_name pins} $pins_of {
    set box [[$block findInst $inst_name] getBBox]
    regexp {(\d+)} $inst_name -> input
    set buffer [branch_buffer memory_clock_$input BUFx6f_ASAP7_75t_$::env(CLOCK_VT) [[$column findITerm Y] getNet] $x \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
    foreach pin $pins {
      $pin connect [[$buffer findITerm Y] getNet]
    }
  }
  incr column_index
}
global_connect
detailed_placement
estimate_parasitics -placement

# Return each memory's lead on its scheduler's registers at the slow corner, and the least of them
proc memory_leads {core_pins} {
  set leads {}
  foreach record $::memory_clock_pins {
    lassign $record inst_name pin_name
    if {$pin_name ne "rclk"} {
      continue
    }
    regexp {(\d+)} $inst_name -> input
    set scheduler_pins {}
    foreach pin $core_pins {
      if {[string match "gen_input\\\[$input\\\].u_scheduler.*" [get_full_name $pin]]} {
        lappend scheduler_pins $pin
      }
    }
    lappend leads [expr {[mean_arrival $scheduler_pins slow] - [clock_arrival $inst_name/rclk]}]
  }
  return $leads
}

# Feed the memory branch from higher up the root stages until every memory leads its scheduler by 40 ps
set memory_feed [[$memory_root findITerm A] getNet]
while {[tcl::mathfunc::min {*}[memory_leads $core_pins]] < 40.0} {
  set driver {}
  foreach iterm [$memory_feed getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [string match core_clock_stage_* [[$iterm getInst] getName]]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq {}} {
    break
  }
  set memory_feed [[$driver findITerm A] getNet]
  connect_pin [$memory_root findITerm A] $memory_feed
  estimate_parasitics -placement
}
foreach record [lsearch -all -inline -index 1 $::memory_clock_pins rclk] lead [memory_leads $core_pins] {
  puts [format "memory clocks: %s %.1f ps ahead of its scheduler's registers at the slow corner, fed from %s" \
    [lindex $record 0] $lead [$memory_feed getName]]
}

# Buffer the scan enable again, since the tree and its repairs moved its loads
source $::env(PNR_HOOKS)/scan_enable_tree.tcl

# Bar the cells that the level keeps from its repairs again, the tree's flavour among them
set ::env(DONT_USE_CELLS) $::level_dont_use
set_dont_use $::env(DONT_USE_CELLS)

# Keep the clock tree as built through every repair
# Setup repair would otherwise resize leaf buffers of near-missing registers for skew, which moves the mean arrival
# that the port budgets and the tiles are balanced to.
set frozen 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && ![[$iterm getInst] isDoNotTouch]} {
      [$iterm getInst] setDoNotTouch 1
      incr frozen
    }
  }
}
puts "clock structure: $frozen tree cells kept as built"

# Repair setup on the built tree
source $::env(PNR_HOOKS)/xbar/repair_price.tcl
repair_timing_helper -setup

# Repair hold with the two smallest low-threshold buffers, at the cost of setup
# They give the most FF delay for their area, and low-threshold cells the least SS delay for it. Left free, the
# repair chose BUFx6f for the ingress paths, at twice the area for each picosecond. The routed repair takes back
# rounds that trade much setup for hold, so hold is mended here.
set large_buffers [get_lib_cells {BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}]
set_dont_use $large_buffers
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations
unset_dont_use $large_buffers
detailed_placement
check_placement -verbose

# Record the stage
source $::env(RECORD_STAGE_TCL)
record_stage clock_tree 4_cts.def
