# Column tile: power and static drop under sustained permutation unicast
# Every input sends to an output of its own, so the tile writes one cell stream for as long as the phase lasts. Run
# with --only power,ir and an --out of its own.

name = "xbar_tile"
include = "signoff/xbar_tile.common.toml"

[power]
mode = "func"
workload = "test=unicast"
from_ns = "unicast_power_from_ns"
to_ns = "unicast_power_to_ns"
