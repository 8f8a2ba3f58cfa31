# Column tile clock tree

# Swap every beat-register gate for the strong LVT gate
# Behind the wrapper's ICGx4 the tree builder puts a buffer of its own before the leaves, a stage of about 27 ps
# at SS. ICGx8DC drives the leaf buffers of its 64 flops directly. The swap is made here and not in the wrapper,
# because the testbench models only the wrapper's own cell and the top's test clocks use the same wrapper.
set block [ord::get_db_block]
set strong_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_$::env(CLOCK_VT)]
if {$strong_gate eq "NULL"} {
  utl::error FLW 921 "clock gates: ICGx8DC_ASAP7_75t_$::env(CLOCK_VT) is not in the libraries"
}
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx4_ASAP7_75t_R"} {
    $inst swapMaster $strong_gate
    incr swapped
  }
}
if {$swapped == 0} {
  utl::error FLW 922 "clock gates: no ICGx4_ASAP7_75t_R to swap"
}
puts "clock gates: $swapped gates now ICGx8DC_ASAP7_75t_$::env(CLOCK_VT)"

# Legalize the wider gates before the tree is built
detailed_placement
check_placement

# Bound the skew of the tree
source $::env(PNR_HOOKS)/xbar_tile/clock_tree.tcl
