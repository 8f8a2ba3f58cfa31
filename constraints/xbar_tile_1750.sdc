# Column tile, 1.75 GHz grade

# Set the grade's period and port budgets
# The row bus and scan budgets keep their share of the period, and the egress budget is the top's 257 ps plus
# 100 ps for its buffer and wire to the die edge.
set ::core_period 571
set ::spine_budget 375
set ::egress_budget 357
set ::scan_budget 286
