# Column tile, 1.75 GHz grade

# Use low-threshold flavours where layout needs them
# Repairs may take any of the three, and the clock tree takes the fastest, since every picosecond of the tile's
# insertion delay is latency at the top, where the derates take 10% of it from the port budgets.
LAYOUT_VT := RVT LVT SLVT
export CLOCK_VT = SL

# Put the M5 straps closer
# With the SLVT tree the functional peak (13.4 mW) dropped 0.52% at a leaf buffer against 0.5%, along the M1 and M2
# rails between M5 straps; at a 2.16 um pitch it dropped 0.38% (run 65).
export TILE_M5_PITCH = 2.16

# Mend the last timing misses by threshold swaps on the routed database
# The tile has no stages to add and a fixed outline, so its last picoseconds of setup come from faster twins.
LEVEL_ECO := swap
LEVEL_ECO_HOLD_TARGET := 2
LEVEL_ECO_SETUP_TARGET := 3
LEVEL_ECO_SETUP_FLOOR := 3
LEVEL_ECO_SS_PER_FF := 4
LEVEL_ECO_FF_PER_SS := 0.4
