# Crossbar top ECO

# Mend the last timing misses by threshold swaps on the routed database
# The routed repair mends functional hold without a margin, and the router's extraction reads more capacitance than
# sign-off's, so a few ingress ends came out 1 to 2 ps short of hold at FF, and a few others short of setup at SS.
# The ECO times on OpenROAD's extraction, which matched sign-off's to 0.2 ps of hold and 0.6 ps of setup. It first
# swaps cells on each path short of hold for slower twins until the end has 2 ps in hand, keeping 3 ps of setup at SS
# through every swapped cell, then cells on each path short of setup for faster twins until the end has 3 ps,
# keeping the 2 ps of hold. A slower twin costs about 3.8 ps at SS for each picosecond that it gains at FF (median
# of 106 swaps).
LEVEL_ECO := swap
LEVEL_ECO_HOLD_TARGET := 2
LEVEL_ECO_SETUP_TARGET := 3
LEVEL_ECO_SETUP_FLOOR := 3
LEVEL_ECO_SS_PER_FF := 4
LEVEL_ECO_FF_PER_SS := 0.4

# Balance the top's registers with the tiles' on the routed wires
# The clock tree stage levels the two on estimated wires, and routing then left the top's registers 31 ps behind
# the tiles' at SS but only 7 ps at FF: the tile pins hang on long M6 and M7 wires, whose delay does not scale with
# the corner, while the top's branch is mostly buffers. The ECO swaps the top's root stages, then its root and half
# buffers, for faster twins, whose gain is about three times larger at SS than at FF, and keeps the count that
# leaves the smallest offset at the worse corner. A group of cells joined by plus signs is swapped as one.
LEVEL_ECO_BALANCE_GROUPS := core_clock_stage_0 core_clock_stage_1 core_clock_stage_2 core_clock_stage_3 core_clock_stage_4 \
  core_clock_root_0 core_clock_half_0+core_clock_half_1

# Bring the shift latency within 40 ps of the functional one at FF
# Phase 0 passes the test clock's 178 um run from its east pin and the phase gate, where the functional clock has
# neither, and reached the top's registers 48.5 ps after the functional clock at FF. The ECO swaps the cells of that
# path for faster twins, the fewest that bring it to 38 ps. A repeater halfway along the run made it 53.6 ps.
LEVEL_ECO_SHIFT_GROUPS := u_test_clocks.gen_phase[0].u_gate.u_icg test_clock_root test_clock_trunk u_test_clocks.gen_phase[0].u_gate.u_icg
LEVEL_ECO_SHIFT_LATENCY_TARGET := 38
# Where that is not enough, the functional trunk takes its regular-threshold twin, which delays the top and the tiles
# alike by about 2.4 ps at FF and 7.8 ps at SS.
LEVEL_ECO_FUNCTION_GROUPS := clock_trunk
