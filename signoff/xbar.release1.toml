# Crossbar top, releases 1.0 and 1.1: modes, the budgets that follow the core period, and the tile

[[mode]]
name = "func"
sdc = ["constraints/xbar.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar.shift.sdc"]

# Core reset with the ingress links
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.416]

# Every other port in shift, within the egress budget
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.29]
output_ns = [0.0, 0.29]

[[macro]]
name = "xbar_tile"
lef = "build/xbar_tile/views/xbar_tile.lef"
gds = "build/xbar_tile/results/final.gds"
lib = { slow = "build/xbar_tile/views/xbar_tile_SS.lib", typical = "build/xbar_tile/views/xbar_tile_TT.lib", fast = "build/xbar_tile/views/xbar_tile_FF.lib" }
