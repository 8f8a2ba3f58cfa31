# Crossbar top, 1.75 GHz grade

# Use low-threshold flavours where layout needs them
# The tree takes the fastest flavour for the lowest latency, and the first ingress and reset registers the
# low-threshold SDFHx1, whose setup at SS is the shortest of the scan flops.
LAYOUT_VT := RVT LVT SLVT
export CLOCK_VT = SL
export XBAR_PORT_REGISTER = SDFHx1_ASAP7_75t_SL

# Level the top's registers with the tiles' by the root stages that the tree stage built
# The lower latency of the grade's tiles needs two stages at the root of the top's tree where release 1.x had five.
LEVEL_ECO_BALANCE_GROUPS := core_clock_stage_0 core_clock_stage_1 core_clock_root_0 core_clock_half_0+core_clock_half_1

# Keep the repairs before the ECO off the fastest flavour
# With it free, setup repair took it for about 4,000 new buffers and the top came to 32% of its cells in it, over
# the limit of 25%. The routed ECO swaps in the fastest twin only on the paths that need it.
LEVEL_DONT_USE += *_ASAP7_75t_SL
