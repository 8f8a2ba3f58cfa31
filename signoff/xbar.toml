# Crossbar top sign-off configuration

include = "signoff/xbar.common.toml"

# Power at the functional peak: the opening burst of the broadcast workload, in which all eight row buses stream
[power]
mode = "func"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
macro_mw.fakeregfile_128x64 = 3.0
