# Late shift phase 3

# Delay phase 3 by a quarter shift period at every register and tile pin
# This stands for a phase 3 tree 1.3 ns deeper than the others, which the hold report must catch.
set_clock_latency -source 1300 [get_clocks {shift_clk3 shift_clk3_out}]
