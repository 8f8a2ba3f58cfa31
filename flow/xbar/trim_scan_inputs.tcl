# Hold buffer trim on the top's scan inputs

# Return, for each corner, the hold slack from a port and the delay of each hold buffer on that path
# Where the mode times no hold from the port, the slack is taken as unlimited, unless the path is required.
proc scan_input_hold {port required} {
  set found {}
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    set path [find_timing_paths -path_delay min -through [get_ports [string map {[ \\[ ] \\]} $port]] -corner $corner]
    if {$path eq "" && $required} {
      utl::error FLW 841 "No hold path from $port at the $corner corner"
    } elseif {$path eq ""} {
      dict set found $corner [list 1e9 {}]
      continue
    }
    set delays {}
    set input_arrival {}
    foreach point [get_property $path points] {
      set pin [get_full_name [get_property $point pin]]
      if {[regexp {^hold[0-9]+/A$} $pin]} {
        set input_arrival [get_property $point arrival]
      } elseif {[regexp {^(hold[0-9]+)/Y$} $pin -> name] && $input_arrival ne ""} {
        lappend delays $name [expr {[get_property $point arrival] - $input_arrival}]
        set input_arrival {}
      }
    }
    dict set found $corner [list [get_property $path slack] $delays]
  }
  return $found
}

# Remove the hold buffers nearest the register while every corner of both modes keeps the margin
# The shift repair pads these paths well past its margin, by 146 ps at FF on one chain input with six delay cells, and
# each of them also carries a 100 ps functional budget to a register across the die. The margin is 10 ps above the
# repair's, because the driver ahead of a removed buffer takes on its wire.
proc trim_scan_inputs {hold_by_mode} {
  set trim_margin [expr {$::env(ROUTED_HOLD_MARGIN) + 10}]
  set removed {}
  foreach port [dict keys $hold_by_mode] {
    set shift_hold [dict get $hold_by_mode $port shift]
    set function_hold [dict get $hold_by_mode $port func]
    set corners [dict keys $shift_hold]
    set names [lreverse [dict keys [lindex [dict get $shift_hold [lindex $corners 0]] 1]]]
    set spent [dict create]
    foreach corner $corners {
      dict set spent $corner 0.0
    }
    set chosen {}
    foreach name $names {
      set fits 1
      foreach corner $corners {
        set delay [dict get [lindex [dict get $shift_hold $corner] 1] $name]
        set slack [expr {min([lindex [dict get $shift_hold $corner] 0], [lindex [dict get $function_hold $corner] 0])}]
        if {[dict get $spent $corner] + $delay > $slack - $trim_margin} {
          set fits 0
        }
      }
      if {!$fits} {
        break
      }
      foreach corner $corners {
        dict set spent $corner [expr {[dict get $spent $corner] + [dict get [lindex [dict get $shift_hold $corner] 1] $name]}]
      }
      lappend chosen $name
    }
    puts "scan input trim: $port keeps [expr {[llength $names] - [llength $chosen]}] of [llength $names] hold buffers, removes [llength $chosen]"
    lappend removed {*}$chosen
  }

  # Remove them and clear the wires of the nets that join, inside the caller's incremental global route
  # An empty list would make remove_buffers take every buffer in the design, the clock tree too.
  if {[llength $removed]} {
    set block [ord::get_db_block]
    set joined {}
    foreach name $removed {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 842 "No instance $name to remove"
      }
      lappend joined [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
    }
    remove_buffers {*}$removed
    foreach name $joined {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
