# Last hold misses

# Give each register end that meets hold by less than 4 ps a BUFx2 ahead of its data pin
# The routed repair mends functional hold without a margin, and sign-off read eight ingress ends up to 1.5 ps short
# where the flow read them met. A buffer goes only where the end keeps 8 ps of setup, about what it costs at SS.
set hold_ends 0
foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max 4.0] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port] || [get_property $pin slack_max] < 8.0} {
    continue
  }
  set name hold_end_$hold_ends
  insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_L -buffer_name $name -net_name ${name}_net
  incr hold_ends
}
detailed_placement
puts [format "last hold: %d ends given a buffer, worst hold %.1f ps" $hold_ends \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
