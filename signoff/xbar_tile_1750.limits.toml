# Column tile at the 1.75 GHz speed grade (xbar_tile_1750): limits from the specification

kind = "block"
kit = "asap7"

# Planned size: twice the 16,000 cells that the first synthesis set at a
# crosspoint depth of 2, in place of the 38,000-cell estimate
cells = 32000

# Static IR drop: 3% at 1.25 times the peak is 2.4% at the measured peak,
# shared as 0.5% inside the tile and 1.9% in the top
[limits]
ir_drop_pct = 0.5

# Tiles route on M1 to M6 and carry their supply pins on M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock in functional mode, 1.75 GHz grade
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.571

# One 200 MHz shift phase in scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0

# Least uncertainty on every clock, [hold, setup]
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.020]

# Outline of release 1.x, which the top's tile sites fix (81 x 81 um)
[[goal]]
figure = "die_area_um2"
max = 6561.0
