# Crossbar top, 1.75 GHz grade (release 2.0): release 1.1's function at 571 ps, a drop-in for release 1.1
# Run make g1750-final LEVEL=xbar first, which writes the grade's sources, design file and layout under build/g1750,
# and sign off xbar_tile_1750 before this level.

include = ["signoff/xbar_1750.limits.toml", "signoff/xbar.shared.toml"]
design = "build/g1750/src/design.json"

[files]
synth = "build/g1750/xbar/results/1_synth.v"
def = "build/g1750/xbar/results/final.def"
gds = "build/g1750/xbar/results/final.gds"

# The grade's period and budgets, then the release's constraints
[[mode]]
name = "func"
sdc = ["constraints/xbar_1750.sdc", "constraints/xbar.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_1750.sdc", "constraints/xbar.shift.sdc"]

# Core reset with the ingress links
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.371]

# Every other port in shift, within the egress budget
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.257]
output_ns = [0.0, 0.257]

[[macro]]
name = "xbar_tile"
lef = "build/g1750/xbar_tile/views/xbar_tile.lef"
gds = "build/g1750/xbar_tile/results/final.gds"
lib = { slow = "build/g1750/xbar_tile/views/xbar_tile_SS.lib", typical = "build/g1750/xbar_tile/views/xbar_tile_TT.lib", fast = "build/g1750/xbar_tile/views/xbar_tile_FF.lib" }

# Power at the functional peak, as for release 1.x
[power]
mode = "func"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
macro_mw.fakeregfile_128x64 = 3.0

# AHB-Lite inputs that the register interface does not use (specification, Register interface)
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hburst", "ahb_hprot", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "a transfer is NONSEQ or SEQ, which HTRANS[1] alone tells from IDLE and BUSY; every register is a single word, so bursts are served beat by beat and the protection bits change nothing; writes use only the low 24 data bits"

# Drop-in for release 1.1
[frozen]
start = "build/eco/drops/results/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade replaces release 1.1 in the chip, which keeps the top's ports, pin shapes, pin order and outline; the logic inside is placed and routed anew"
