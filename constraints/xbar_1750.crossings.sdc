# Crossbar top, 1.75 GHz grade: phase crossings for the timing ECO

# Hold every path from one shift phase into a later one by more than a quarter of the shift period
# The specification asks each such path to be a hold path more than 1250 ps long, tile boundaries included. The
# timer's hold check of a launch on phase N against phase M, M after N, already counts 5000 - 1250 (M - N) ps, so a
# hold uncertainty of 1258 ps between the two, which replaces the 8 ps that every clock keeps, leaves the slack of
# that check less 1250 ps. The ECO then pads a crossing that the hand-off's hold report would find short, while
# sign-off and that report keep the plain constraints. The functional constraints define the phases too, but with
# test mode low they reach no register, so no pair forms there.
if {[llength [get_clocks -quiet shift_clk0]]} {
  for {set launch 0} {$launch < 4} {incr launch} {
    for {set capture [expr {$launch + 1}]} {$capture < 4} {incr capture} {
      set_clock_uncertainty -hold 1258 -from [get_clocks "shift_clk$launch shift_clk${launch}_out"] \
        -to [get_clocks "shift_clk$capture shift_clk${capture}_out"]
    }
  }
}
