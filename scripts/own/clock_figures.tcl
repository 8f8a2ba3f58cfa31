# Clock arrivals of one level

set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set blocks [expr {[info exists ::env(CLOCK_BLOCKS)] ? $::env(CLOCK_BLOCKS) : {}}]

# Stop on any input that is missing
set inputs [concat $::env(CLOCK_LIBS) $::env(CLOCK_NETLIST) $::env(CLOCK_SPEF) $::env(CLOCK_SDC)]
if {[llength $blocks]} {
  lappend inputs {*}$::env(CLOCK_LEFS) $::env(CLOCK_BLOCK_NETLIST) $::env(CLOCK_BLOCK_SPEF)
}
foreach path $inputs {
  if {![file exists $path]} {
    puts "clock: missing $path"
    exit 2
  }
}

# Read the level with its parasitics
# With blocks named, their netlist is linked into every copy and each copy reads the block's parasitics, so that the
# registers inside are timed through the block's own tree.
if {[llength $blocks]} {
  foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
  }
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
if {[llength $blocks]} {
  read_verilog $::env(CLOCK_BLOCK_NETLIST)
  read_verilog $::env(CLOCK_NETLIST)
  link_design -hier $level
  read_spef $::env(CLOCK_SPEF)
  foreach block $blocks {
    read_spef -path $block $::env(CLOCK_BLOCK_SPEF)
  }
} else {
  read_verilog $::env(CLOCK_NETLIST)
  link_design $level
  read_spef $::env(CLOCK_SPEF)
}

# Time the mode with the tree as built
set clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Stop on a clock net without parasitics, whose arrivals would be estimates
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  puts "clock: parasitic annotation report not read"
  puts $annotation
  exit 2
}
set unannotated 0
set listing 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found} $name]} {
    set listing [regexp {unannotated drivers} $name]
    continue
  }
  if {!$listing || $name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  set port [get_ports -quiet $name]
  if {$pin eq "" && $port ne ""} {
    set pin [sta::get_port_pin $port]
  }
  if {$pin eq ""} {
    puts "clock: driver $name without parasitics not found"
    incr unannotated
  } elseif {[sta::is_clock $pin]} {
    puts "clock: no parasitics on the clock net of $name"
    incr unannotated
  }
}
if {$unannotated > 0} {
  puts "clock: $unannotated clock nets or unknown drivers without parasitics"
  exit 3
}
puts "clock: $level $corner $mode parasitics on every clock net"

# Return the arrival at each edge-triggered register of a clock, midway between early and late
# Memories, blocks linked as macros and registers that drive a clock are no sinks of the tree, and are left out. A pin's
# arrival holds every clock that reaches it, so a register that two clocks reach stops the measurement.
proc register_arrivals {clock} {
  set arrivals {}
  set untimed 0
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
      continue
    }
    if {[llength [get_property $pin clocks]] > 1} {
      puts "clock: $::level $::corner $::mode [get_full_name $pin] has the arrivals of [get_name [get_property $pin clocks]]"
      exit 3
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      incr untimed
      continue
    }
    dict set arrivals [get_full_name $cell] [expr {($early + $late) / 2.0}]
  }
  if {$untimed > 0} {
    puts "clock: $::level $::corner $::mode $untimed registers of [get_name $clock] without an arrival left out"
  }
  return $arrivals
}

# Find the registers clocked through a pin, such as a clock multiplexer's output
# The walk goes on through every cell with an output that carries a clock, and stops at the cells without one.
proc registers_behind {root} {
  set pins [list $root]
  set seen {}
  set registers {}
  while {[llength $pins]} {
    set pins [lassign $pins pin]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set cell [$load instance]
      set name [get_full_name $cell]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set clock_outputs {}
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          lappend clock_outputs $output
        }
      }
      if {[llength $clock_outputs]} {
        lappend pins {*}$clock_outputs
      } else {
        dict set registers $name 1
      }
    }
  }
  return $registers
}

# Find the AHB side, whose registers are clocked through its own multiplexer
set ahb_side {}
if {[info exists ::env(CLOCK_AHB_ROOT)] && $::env(CLOCK_AHB_ROOT) ne ""} {
  set root [get_pins -quiet $::env(CLOCK_AHB_ROOT)]
  if {$root eq ""} {
    puts "clock: $level has no pin $::env(CLOCK_AHB_ROOT)"
    exit 2
  }
  set ahb_side [registers_behind $root]
  puts "clock: $level $corner $mode [dict size $ahb_side] cells behind $::env(CLOCK_AHB_ROOT)"
}

# Keep the registers of one side: the AHB side, the core beside it, or all
proc side_of {arrivals side} {
  if {$side eq ""} {
    return $arrivals
  }
  dict filter $arrivals script {inst arrival} {
    expr {[dict exists $::ahb_side $inst] == ($side eq "ahb")}
  }
}

# Print the count, least, mean and most arrival and the skew of a group of registers
proc arrival_line {label arrivals} {
  set values [dict values $arrivals]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "clock: %-9s %s %-5s %-16s %6d registers, insertion %6.1f %6.1f %6.1f ps, skew %5.1f ps" \
    $::level $::corner $::mode $label [llength $values] $low $mean $high [expr {$high - $low}]]
  return $mean
}

# Split the core registers of clk between the top and each block copy
if {[llength $blocks]} {
  set clock [get_clocks -quiet clk]
  if {$clock eq ""} {
    puts "clock: $level has no clock clk in $mode"
    exit 2
  }
  set groups [dict create top {}]
  foreach block $blocks {
    dict set groups $block {}
  }
  dict for {inst arrival} [side_of [register_arrivals $clock] core] {
    set group top
    foreach block $blocks {
      if {[string first $block/ $inst] == 0} {
        set group $block
        break
      }
    }
    dict set groups $group $inst $arrival
  }
  dict for {group arrivals} $groups {
    if {[dict size $arrivals] == 0} {
      puts [format "clock: %-9s %s %-5s %-16s no registers" $level $corner $mode $group]
    } else {
      arrival_line $group $arrivals
    }
  }
  exit 0
}

# Find the registers that ports reach or that reach ports
set port_registers {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
  dict set port_registers [get_full_name [$pin instance]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  dict set port_registers [get_full_name [$pin instance]] 1
}

# Measure each clock of the mode on one side, and the port registers' largest offset from the clock's mean
# A clock's mean is taken over its core registers where it has any, so that the AHB side is judged against the core
# in shift, and against its own mean on hclk.
set clock_means {}
foreach entry $::env(CLOCK_NAMES) {
  lassign [split $entry /] name side
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    puts "clock: $level has no clock $name in $mode"
    exit 2
  }
  set arrivals [side_of [register_arrivals $clock] $side]
  if {[dict size $arrivals] == 0} {
    puts [format "clock: %-9s %s %-5s %-16s no registers" $level $corner $mode $entry]
    continue
  }
  set mean [arrival_line $entry $arrivals]
  if {![dict exists $clock_means $name]} {
    dict set clock_means $name $mean
  }
  set reference [dict get $clock_means $name]
  set offset 0.0
  set count 0
  set worst ""
  dict for {inst arrival} $arrivals {
    if {![dict exists $port_registers $inst]} {
      continue
    }
    incr count
    if {$worst eq "" || abs($arrival - $reference) > $offset} {
      set offset [expr {abs($arrival - $reference)}]
      set worst [format "%s at %.1f ps" $inst $arrival]
    }
  }
  puts [format "clock: %-9s %s %-5s %-16s %6d port registers, offset %5.1f ps from %.1f ps, worst %s" \
    $level $corner $mode $entry $count $offset $reference [expr {$count ? $worst : "none"}]]
}

# Report the arrival at the clock pins of hardened blocks
foreach inst [get_cells -filter "is_macro"] {
  foreach pin [get_pins -of_objects $inst -filter "is_clock"] {
    set late [get_property $pin arrival_max_rise]
    if {$late ne ""} {
      puts [format "clock: %-9s %s %-5s block pin %s arrives at %.1f ps" $level $corner $mode [get_full_name $pin] $late]
    }
  }
}
