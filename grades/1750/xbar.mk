# Crossbar top, 1.75 GHz grade

# Use low-threshold flavours where layout needs them
# The tree takes the fastest flavour for the lowest latency, and the first ingress and reset registers the
# low-threshold SDFHx1, whose setup at SS is the shortest of the scan flops.
LAYOUT_VT := RVT LVT SLVT
export CLOCK_VT = SL
export XBAR_PORT_REGISTER = SDFHx1_ASAP7_75t_SL

# Level the top's registers with the tiles' on the tree stage's estimate, ahead by what routing adds
# With every clock buffer in SLVT there is no faster twin for the routed ECO to level them by. On the estimated
# wires the top's registers stood 2.2 ps ahead of the tiles' at SS, and routed they ran 16.2 ps behind, so routing
# added 18.4 ps to the top's tree alone (run 62). FF is taken at two thirds of that, as the latencies scale.
export XBAR_CLOCK_ROUTE_ALLOWANCE = 18 12
LEVEL_ECO_BALANCE_GROUPS :=

# Keep the repairs before the ECO off the fastest flavour
# With it free, setup repair took it for about 4,000 new buffers and the top came to 32% of its cells in it, over
# the limit of 25%. The routed ECO swaps in the fastest twin only on the paths that need it.
LEVEL_DONT_USE += *_ASAP7_75t_SL

# Bring the shift latency within 40 ps of the functional one at FF
# The test clock's run and gate reach SLVT by their swaps and left it at 41.6 ps in run 66, so the functional trunk
# may take two slower twins, SLVT to LVT to RVT, each about 2.4 ps at FF and 7.8 ps at SS for the top and the tiles
# alike. Setup at SS kept +3.9 ps at sign-off with both (run 68).
LEVEL_ECO_FUNCTION_GROUPS := clock_trunk clock_trunk

# Hold the phase crossings by the specification's quarter shift period in the ECO
# The egress credits enter against phase 0 and reach tiles 6 and 7 on phase 3, whose gate was a regular-threshold
# cell where phase 0's took its low-threshold twins for the shift latency, so the two crossings held by 1244.1 and
# 1247.9 ps in the hand-off's report (run 68). The four phase gates are swapped as one, so that they keep one
# threshold flavour, and the ECO times the crossings with the quarter period taken off their hold.
g1750_phase_gates := u_test_clocks.gen_phase[0].u_gate.u_icg+u_test_clocks.gen_phase[1].u_gate.u_icg+$\
  u_test_clocks.gen_phase[2].u_gate.u_icg+u_test_clocks.gen_phase[3].u_gate.u_icg
LEVEL_ECO_SHIFT_GROUPS := $(g1750_phase_gates) test_clock_root test_clock_trunk $(g1750_phase_gates)
LEVEL_ECO_EXTRA_SDC := constraints/xbar_1750.crossings.sdc
