# Apply the timing ECO

# Swap each chosen cell for its twin in the routed database
read_db $::env(ECO_DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]
foreach lef $::env(ECO_LEFS) {
  if {[$db findLib [file rootname [file tail $lef]]] eq "NULL"} {
    read_lef -library $lef
  }
}
set count 0
set handle [open $::env(ECO_SWAPS)]
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] name twin
  set inst [$block findInst $name]
  set master [$db findMaster $twin]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 846 "The ECO names $name and $twin, which the database does not hold"
  }
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {![$inst swapMaster $master]} {
    utl::error FLW 847 "$twin does not fit in place of [[$inst getMaster] getName] at $name"
  }
  $inst setDoNotTouch $touch
  incr count
}
close $handle

# Write the database, its DEF and its netlist
# The netlist leaves out the cells that have no signal pin, as the final stage's does.
write_db $::env(ECO_DIR)/6_final.odb
write_def $::env(ECO_DIR)/6_final.def
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(ECO_DIR)/6_final.v
puts "eco apply: $count cells swapped in $::env(ECO_DIR)/6_final.odb"
