# Netlist from a layout database

read_db $::env(NETLIST_DATABASE)
set block [ord::get_db_block]

# Rename nets that carry a port's name without reaching that port
# The Verilog writer would otherwise join them to the port.
set renamed 0
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    $net rename "[$net getName]_inner_net"
    incr renamed
  }
}
puts "netlist: $renamed nets renamed away from port names"

# Leave out taps, fill and decaps, which carry no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "netlist: [llength [$block getInsts]] instances read from $::env(NETLIST_DATABASE)"
