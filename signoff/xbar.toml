# Crossbar top sign-off configuration

include = "signoff/xbar.limits.toml"
design = "design.json"

[files]
synth = "build/xbar/results/1_synth.v"
def = "build/xbar/results/final.def"
gds = "build/xbar/results/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar.shift.sdc"]

# Budgets of the ports that the specification leaves to the implementation
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.416]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["test_phase*"]
modes = ["shift"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.29]
output_ns = [0.0, 0.29]

# Every port is driven by a buffer and loads one
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "xbar_tile"
lef = "build/xbar_tile/views/xbar_tile.lef"
gds = "build/xbar_tile/results/final.gds"
lib = { slow = "build/xbar_tile/views/xbar_tile_SS.lib", typical = "build/xbar_tile/views/xbar_tile_TT.lib", fast = "build/xbar_tile/views/xbar_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
reason = "the AHB reset enters the core domain through a two-register synchronizer"

[power]
mode = "func"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
macro_mw.fakeregfile_128x64 = 3.0
