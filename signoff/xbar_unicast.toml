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
