# Synthesis only: the drop counters' increment, built fast
# Without a bound of its own, synthesis saw no wires, found the counters' loop within the period and built its
# carry as a chain of 13 small cells, which missed setup by 340 ps at SS once placed beside the register block and
# by 60 ps after repair. The bound leaves the counters what the layout needs; the sign-off constraints are the level's.
set_max_delay 300 -from [get_cells {u_regs.in_drops*}] -to [get_cells {u_regs.in_drops*}]
