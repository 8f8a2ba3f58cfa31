# Clock tree preparation

# Take the memory clock pins off the core clock
# The tree builder would put them on a macro branch of its own, far from the scheduler registers, so they join a
# branch of the register tree after it is built.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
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

# Leave the test clock to the hook after the tree
# Its only sinks are the phase ring and the four phase gates beside it. The tree builder would balance the ring
# against the core tree behind the gates and delay it by half a period.
set_cts_config -skip_nets test_clk
