# Clock insertion, skew and port-register offset of one level

set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set limit $::env(CLOCK_PORT_LIMIT)

foreach path [concat $::env(CLOCK_LIBS) $::env(CLOCK_NETLIST) $::env(CLOCK_SPEF) $::env(CLOCK_SDC)] {
  if {![file exists $path]} {
    puts "clock: missing $path"
    exit 2
  }
}

# Read the level with its parasitics and time it with the tree as built
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CLOCK_NETLIST)
link_design $level
read_spef $::env(CLOCK_SPEF)
set clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Find the registers that ports reach or that reach ports
set port_registers {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
  dict set port_registers [get_full_name [$pin instance]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  dict set port_registers [get_full_name [$pin instance]] 1
}

# Measure each clock of the mode at its edge-triggered registers, midway between early and late arrival
# Blocks, memories and registers that drive a clock are no sinks of the tree, and are left out.
set failures 0
foreach name $::env(CLOCK_NAMES) {
  set clock [get_clocks $name]
  if {$clock eq ""} {
    puts "clock: $level has no clock $name in $mode"
    exit 2
  }
  set arrivals {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      continue
    }
    dict set arrivals [get_full_name [$pin instance]] [expr {($early + $late) / 2.0}]
  }
  if {[dict size $arrivals] == 0} {
    puts [format "clock: %-9s %s %-5s %-16s no registers" $level $corner $mode $name]
    continue
  }
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]

  # Judge the port registers against the mean arrival
  set offset 0.0
  set count 0
  set worst ""
  dict for {inst arrival} $arrivals {
    if {[dict exists $port_registers $inst]} {
      incr count
      if {abs($arrival - $mean) > $offset} {
        set offset [expr {abs($arrival - $mean)}]
        set worst $inst
      }
    }
  }
  set verdict ""
  if {$count > 0 && $mode eq "func"} {
    set verdict [expr {$offset <= $limit ? "within" : "OVER"}]
    if {$offset > $limit} {
      incr failures
    }
  }
  puts [format "clock: %-9s %s %-5s %-16s %6d registers, insertion %6.1f %6.1f %6.1f ps, skew %5.1f ps, %5d port registers, offset %5.1f ps %s" \
    $level $corner $mode $name [llength $values] $low $mean $high [expr {$high - $low}] $count $offset $verdict]
  if {$verdict eq "OVER"} {
    puts "clock: worst port register $worst"
  }
}

# Arrival at the clock pins of hardened blocks
foreach inst [get_cells -filter "is_macro"] {
  foreach pin [get_pins -of_objects $inst -filter "is_clock"] {
    set late [get_property $pin arrival_max_rise]
    if {$late ne ""} {
      puts [format "clock: %-9s %s %-5s block pin %s arrives at %.1f ps" $level $corner $mode [get_full_name $pin] $late]
    }
  }
}
exit [expr {$failures > 0}]
