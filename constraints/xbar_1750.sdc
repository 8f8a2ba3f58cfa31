# Crossbar top, 1.75 GHz grade

# Set the grade's period and port budgets
set ::core_period 571
set ::ingress_budget 371
set ::egress_budget 257
