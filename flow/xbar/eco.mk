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
