# Column tile sign-off configuration

include = "signoff/xbar_tile.common.toml"

# Power at the functional peak: the opening burst of the broadcast workload, in which all eight row buses stream
[power]
mode = "func"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
