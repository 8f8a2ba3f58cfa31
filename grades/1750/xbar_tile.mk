# Column tile, 1.75 GHz grade

# Use low-threshold flavours where layout needs them
# Repairs may take any of the three, and the clock tree takes the fastest, since every picosecond of the tile's
# insertion delay is latency at the top, where the derates take 10% of it from the port budgets.
LAYOUT_VT := RVT LVT SLVT
export CLOCK_VT = SL

# Mend the last timing misses by threshold swaps on the routed database
# The tile has no stages to add and a fixed outline, so its last picoseconds of setup come from faster twins.
LEVEL_ECO := swap
LEVEL_ECO_HOLD_TARGET := 2
LEVEL_ECO_SETUP_TARGET := 3
LEVEL_ECO_SETUP_FLOOR := 3
LEVEL_ECO_SS_PER_FF := 4
LEVEL_ECO_FF_PER_SS := 0.4
