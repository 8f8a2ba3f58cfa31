# Repeater upsizing on the last setup misses

# Return the repeaters on the data part of a timing path, without hold and port buffers
proc path_repeaters {path} {
  set repeaters {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set name [get_full_name $cell]
    if {![string match BUFx*_ASAP7_75t_L $master] || [regexp {^(hold|input|output)\d+$} $name]} {
      continue
    }
    lappend repeaters $cell
  }
  return $repeaters
}

# Return the worst setup or hold slack of the design in ps
proc worst_slack {kind} {
  sta::time_sta_ui [sta::worst_slack_cmd $kind]
}

# Give each repeater on a failing path the next larger size while its endpoint gains
# The repairs repeat long nets with the smallest buffers, which drive 60 to 80 um of wire in about 60 ps each at SS.
# A size is kept only if the endpoint's setup slack rises, the worst setup slack does not fall and the worst hold
# slack stays where it was or above 0.
set larger [dict create BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L \
  BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L]
set hold_floor [expr {min(0.0, [worst_slack min])}]
set resized 0
set setup_before [worst_slack max]
for {set round 0} {$round < 4} {incr round} {
  set gained 0
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0] {
    set endpoint [get_property $path endpoint]
    foreach cell [path_repeaters $path] {
      set master [get_property $cell ref_name]
      if {![dict exists $larger $master]} {
        continue
      }
      set slack [get_property $endpoint slack_max]
      set worst [worst_slack max]
      replace_cell $cell [dict get $larger $master]
      if {[get_property $endpoint slack_max] > $slack + 0.1 && [worst_slack max] >= $worst &&
          [worst_slack min] >= $hold_floor} {
        incr resized
        incr gained
      } else {
        replace_cell $cell $master
      }
    }
  }
  if {$gained == 0} {
    break
  }
}
detailed_placement
puts [format "upsize repeaters: %d repeaters larger, worst setup %.1f to %.1f ps, worst hold %.1f ps" $resized \
  $setup_before [worst_slack max] [worst_slack min]]
