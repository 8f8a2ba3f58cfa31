# Crossbar top: power and static drop under sustained permutation unicast
# Every input sends to its own output, so all eight row buses stream for as long as the phase lasts (specification,
# Switching; design review S4). Run with --only power,ir and an --out of its own.

name = "xbar"
include = "signoff/xbar.common.toml"

[power]
mode = "func"
workload = "test=unicast"
from_ns = "unicast_power_from_ns"
to_ns = "unicast_power_to_ns"
macro_mw.fakeregfile_128x64 = 3.0
# Each tile counts with its power under this workload (signoff/xbar_tile_unicast.toml, tile of run 22) and not with the
# 11.94 mW of its functional peak, which would be taken by default and is 1 mW lower. Rerun the tile when it changes.
macro_mw.xbar_tile = 12.96
