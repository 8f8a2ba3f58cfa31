# Column tile sign-off configuration

include = "signoff/xbar_tile.limits.toml"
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

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

[power]
mode = "func"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
