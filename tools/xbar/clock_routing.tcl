# Clock trunk layers

# Keep the trunks and the H branches on M6 and M7, whose wires have the least resistance below the grid
foreach name $::clock_trunk_nets {
  set_net_routing -layers M6-M7 [get_nets $name]
}
puts "clock routing: [llength $::clock_trunk_nets] trunk nets on M6 and M7"
