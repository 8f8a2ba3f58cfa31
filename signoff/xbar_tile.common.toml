# Column tile sign-off configuration: all but the power run
# signoff/xbar_tile.toml adds the power run of the functional peak, and signoff/xbar_tile_unicast.toml that of
# sustained permutation unicast.

include = ["signoff/xbar_tile.limits.toml", "signoff/xbar_tile.shared.toml"]
design = "designs/xbar_tile.json"

[files]
synth = "build/xbar_tile/results/1_synth.v"
def = "build/xbar_tile/results/final.def"
gds = "build/xbar_tile/results/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_tile.shift.sdc"]

# Port budgets of the tile, derived in the implementation plan
[[timing.port]]
name = ["row_*", "cfg_*", "rst_n"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = ["xp_credit*", "stat_cell_sent"]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["out_*"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
