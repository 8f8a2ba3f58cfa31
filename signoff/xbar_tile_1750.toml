# Column tile, 1.75 GHz grade (release 2.0)
# Run make g1750-final LEVEL=xbar_tile first, which writes the grade's sources, design file and layout under
# build/g1750.

include = ["signoff/xbar_tile_1750.limits.toml", "signoff/xbar_tile.shared.toml"]
design = "build/g1750/src/xbar_tile.json"

[files]
synth = "build/g1750/xbar_tile/results/1_synth.v"
def = "build/g1750/xbar_tile/results/final.def"
gds = "build/g1750/xbar_tile/results/final.gds"

# The grade's period and budgets, then the release's constraints
[[mode]]
name = "func"
sdc = ["constraints/xbar_tile_1750.sdc", "constraints/xbar_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_tile_1750.sdc", "constraints/xbar_tile.shift.sdc"]

# Port budgets of the tile at 571 ps, derived in the implementation plan
[[timing.port]]
name = ["row_*", "cfg_*", "rst_n"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = ["xp_credit*", "stat_cell_sent"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["out_*"]
input_ns = [0.0, 0.357]
output_ns = [0.0, 0.357]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.286]
output_ns = [0.0, 0.286]

# Power at the functional peak: the opening burst of the broadcast workload, in which all eight row buses stream
[power]
mode = "func"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
