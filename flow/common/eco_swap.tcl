# Timing ECO by threshold swaps

# The routed database keeps its wires. A cell on a path that misses hold at FF is swapped for a slower twin, and one
# on a path that misses setup at SS for a faster twin. Twins share footprint and pins, so the layout needs no new
# placement or routing.
set step $::env(ECO_STEP)
set kind $::env(ECO_KIND)
set target $::env(ECO_TARGET)
set floor $::env(ECO_FLOOR)

# Read one corner and one mode
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]
foreach lef $::env(ECO_LEFS) {
  if {[$db findLib [file rootname [file tail $lef]]] eq "NULL"} {
    read_lef -library $lef
  }
}

# Read the wires before the constraints and again after them
# The port budgets count from the register nearest the mean clock arrival, which the constraints find on the wires
# read so far, and a load that they set is timed wrongly until the wires are read again.
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
# A level may add checks that the ECO meets beyond its sign-off constraints
if {[info exists ::env(ECO_EXTRA_SDC)] && $::env(ECO_EXTRA_SDC) ne ""} {
  read_sdc $::env(ECO_EXTRA_SDC)
}
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

proc read_table {file} {
  set rows {}
  if {![file exists $file]} {
    return $rows
  }
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {$line ne ""} {
      lappend rows [split $line "\t"]
    }
  }
  close $handle
  return $rows
}

proc write_table {file rows} {
  set handle [open $file w]
  foreach row $rows {
    puts $handle [join $row "\t"]
  }
  close $handle
}

# Name the twin one threshold slower for hold, or faster for setup
proc twin {cell} {
  set order {SL L R}
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $cell -> base flavour]} {
    return {}
  }
  set index [expr {[lsearch $order $flavour] + ($::kind eq "hold" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return {}
  }
  set name $base[lindex $order $index]
  if {[get_lib_cells -quiet */$name] eq "" || [$::db findMaster $name] eq "NULL"} {
    return {}
  }
  return $name
}

proc slack_ps {end path_delay} {
  set object [get_pins -quiet $end]
  if {$object eq ""} {
    set object [get_ports $end]
  }
  set slack [get_property $object [expr {$path_delay eq "min" ? "slack_min" : "slack_max"}]]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e6
  }
  return $slack
}

proc swap {inst cell} {
  replace_cell [get_cells $inst] [get_lib_cells */$cell]
}

proc cell_of {inst} {
  return [file tail [get_full_name [get_lib_cells -of_objects [get_cells $inst]]]]
}

# Apply the swaps of earlier passes and of this pass so far
set swaps [read_table $::env(ECO_SWAPS)]
foreach row $swaps {
  lassign $row inst cell
  set touch [[$block findInst $inst] isDoNotTouch]
  [$block findInst $inst] setDoNotTouch 0
  swap $inst $cell
  [$block findInst $inst] setDoNotTouch $touch
}
puts "eco $step: $kind pass, $::env(ECO_MODE) at $::env(ECO_CORNER), [llength $swaps] swaps applied"

# The pass times its own check, and guards the other one
set own [expr {$kind eq "hold" ? "min" : "max"}]
set other [expr {$kind eq "hold" ? "max" : "min"}]

# Return the mean of the early and late arrival of the rising clock edge at a pin
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 849 "No clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# Read a block's insertion delay from its timing model, the middle of its early and late clock tree paths
proc block_insertion {master} {
  foreach lib $::env(ECO_LIBS) {
    if {![string match */${master}_$::env(ECO_CORNER).lib $lib]} {
      continue
    }
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\(\w+\)\s*.\s*values\("([0-9.]+)}]
      if {![regexp $pattern $text -> value]} {
        utl::error FLW 850 "No $kind in $lib"
      }
      lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
  }
  utl::error FLW 851 "No $::env(ECO_CORNER) timing model of $master among the libraries"
}

# Return the mean clock arrival at every twentieth register of a clock, and at the registers inside the blocks
proc clock_means {clock} {
  set pins {}
  set index 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    if {[incr index] % 20 == 0} {
      lappend pins $pin
    }
  }
  set top [expr {[tcl::mathop::+ {*}[lmap pin $pins {clock_arrival $pin}]] / [llength $pins]}]
  set blocks {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] && ![string match fakeram* $master] && ![string match fakeregfile* $master]} {
      lappend blocks [expr {[clock_arrival [get_pins [$inst getName]/clk]] + [block_insertion $master]}]
    }
  }
  set tiles [expr {[llength $blocks] ? [tcl::mathop::+ {*}$blocks] / [llength $blocks] : 0.0}]
  return [list $top $tiles]
}

switch $step {
  clock {
    # Swap the groups of clock cells one after another, and measure the top's and the tiles' mean arrival each time
    # A group is a list of cells joined by plus signs. The twins are faster, or slower in a hold pass. Clock cells
    # are held by the tree's dont-touch, which the swap lifts for them alone.
    set rows {}
    set changes {}
    set groups $::env(ECO_CLOCK_GROUPS)
    for {set count 0} {$count <= [llength $groups]} {incr count} {
      if {$count > 0} {
        # A group already at its last twin stops the pass, or ends the table where ECO_SPENT_GROUPS is end, as on a
        # database that an earlier run of this pass swapped
        set spent {}
        foreach inst [split [lindex $groups $count-1] +] {
          if {[$block findInst $inst] eq "NULL"} {
            utl::error FLW 853 "No clock cell $inst"
          }
          if {[twin [cell_of $inst]] eq ""} {
            lappend spent "$inst ([cell_of $inst])"
          }
        }
        if {[llength $spent] > 0} {
          if {![info exists ::env(ECO_SPENT_GROUPS)] || $::env(ECO_SPENT_GROUPS) ne "end"} {
            utl::error FLW 852 "Clock cell [lindex $spent 0] has no twin to swap to"
          }
          puts "eco clock: [join $spent {, }] has no twin left, so the table ends at [expr {$count - 1}] groups"
          break
        }
        foreach inst [split [lindex $groups $count-1] +] {
          set touch [[$block findInst $inst] isDoNotTouch]
          [$block findInst $inst] setDoNotTouch 0
          set cell [cell_of $inst]
          set twin [twin $cell]
          swap $inst $twin
          [$block findInst $inst] setDoNotTouch $touch
          lappend changes [list $count $inst $twin $cell]
        }
      }
      lassign [clock_means $::env(ECO_CLOCK)] top tiles
      lappend rows [list $count [format %.2f $top] [format %.2f $tiles]]
      puts [format "eco clock: %s, %d groups swapped, top registers %.1f ps, tile registers %.1f ps" \
        $::env(ECO_CLOCK) $count $top $tiles]
    }
    write_table $::env(ECO_OUT) $rows
    write_table $::env(ECO_OUT).swaps $changes
  }
  find {
    # List each end short of the target and the cells on its worst path, nearest the end first
    set rows {}
    set paths [find_timing_paths -path_delay $own -slack_max $target -group_path_count 100000 -endpoint_path_count 1]
    foreach path $paths {
      set end [get_full_name [get_property $path endpoint]]
      set cells {}
      foreach point [lreverse [lrange [get_property $path points] 1 end-1]] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set inst [get_full_name [get_cells -of_objects $pin]]
        if {[twin [cell_of $inst]] ne "" && ![[$block findInst $inst] isDoNotTouch] && $inst ni $cells} {
          lappend cells $inst
        }
      }
      lappend rows [concat [list $end [format %.2f [get_property $path slack]]] $cells]
    }
    write_table $::env(ECO_OUT) $rows
    puts "eco find: [llength $rows] ends under $target ps"
  }
  guard {
    # Measure the slack of the other check through every candidate cell
    set rows {}
    set seen {}
    foreach file $::env(ECO_FOUND) {
      foreach row [read_table $file] {
        foreach inst [lrange $row 2 end] {
          if {[dict exists $seen $inst]} {
            continue
          }
          dict set seen $inst 1
          set worst 1e6
          foreach pin [get_pins -of_objects [get_cells $inst] -filter "direction == output"] {
            set worst [expr {min($worst, [slack_ps [get_full_name $pin] $other])}]
          }
          lappend rows [list $inst [format %.2f $worst]]
        }
      }
    }
    write_table $::env(ECO_OUT) $rows
    puts "eco guard: $other slack of [llength $rows] candidate cells"
  }
  choose {
    # Take the worst guarding slack of each cell over the modes
    set guard {}
    foreach file $::env(ECO_GUARDS) {
      foreach row [read_table $file] {
        lassign $row inst slack
        if {![dict exists $guard $inst] || $slack < [dict get $guard $inst]} {
          dict set guard $inst $slack
        }
      }
    }
    set swapped {}
    foreach row $swaps {
      dict set swapped [lindex $row 0] 1
    }

    # Swap along each end's path, the worst end first, until it reaches the target
    # A swap that would leave the other check under the floor is taken back. Its cost there is estimated from its
    # gain here, and charged to every cell on the same path.
    set ends [lsort -real -index 1 [read_table $::env(ECO_FOUND_MODE)]]
    set short 0
    foreach row $ends {
      set end [lindex $row 0]
      set cells [lrange $row 2 end]
      set slack [slack_ps $end $own]
      foreach inst $cells {
        if {$slack >= $target} {
          break
        }
        if {[dict exists $swapped $inst] || ![dict exists $guard $inst] || [dict get $guard $inst] < $floor} {
          continue
        }
        set cell [cell_of $inst]
        set twin [twin $cell]
        swap $inst $twin
        set after [slack_ps $end $own]
        set cost [expr {$::env(ECO_COST_RATIO) * ($after - $slack)}]
        if {$after <= $slack || [dict get $guard $inst] - $cost < $floor} {
          swap $inst $cell
          continue
        }
        foreach cell_on_path $cells {
          if {[dict exists $guard $cell_on_path]} {
            dict set guard $cell_on_path [expr {[dict get $guard $cell_on_path] - $cost}]
          }
        }
        dict set swapped $inst 1
        lappend swaps [list $inst $twin $cell]
        puts [format "eco choose: %s %s to %s, %s %.2f to %.2f ps" $inst $cell $twin $end $slack $after]
        set slack $after
      }
      if {$slack < $target} {
        incr short
        puts [format "eco choose: %s stays at %.2f ps, no further cell may change" $end $slack]
      }
    }
    write_table $::env(ECO_OUT) $swaps
    puts "eco choose: [llength $swaps] swaps in all, $short ends short of $target ps"
  }
  verify {
    # Compare the worst slack with and without the swaps
    # The ECO fails where it leaves a negative slack worse than it found it.
    set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
    foreach row [lreverse $swaps] {
      lassign $row inst twin original
      [$block findInst $inst] setDoNotTouch 0
      swap $inst $original
    }
    set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "eco verify: %s at %s setup WNS %.2f ps (%.2f before), hold WNS %.2f ps (%.2f before)" \
      $::env(ECO_MODE) $::env(ECO_CORNER) $setup_after $setup_before $hold_after $hold_before]
    foreach {check after before} [list setup $setup_after $setup_before hold $hold_after $hold_before] {
      if {$after < 0 && $after < $before - 0.01} {
        utl::error FLW 848 "The ECO leaves $check at $after ps, worse than the $before ps it found"
      }
    }
  }
  default {
    utl::error FLW 845 "Unknown ECO step $step"
  }
}
