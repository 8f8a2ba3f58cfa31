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
