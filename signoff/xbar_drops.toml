# Crossbar top, release 1.1: drop counters as a functional ECO
# Run make drops-sources first, which writes the patched sources and their design file under the build folder.

name = "xbar_drops"
include = ["signoff/xbar.limits.toml", "signoff/xbar.shared.toml", "signoff/xbar.release1.toml"]
design = "build/eco/drops/src/design.json"

[files]
synth = "build/eco/drops/synth/xbar.v"
def = "build/eco/drops/results/final.def"
gds = "build/eco/drops/results/final.gds"

# Power at the functional peak, as for release 1.0
[power]
mode = "func"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
macro_mw.fakeregfile_128x64 = 3.0

# AHB-Lite inputs that the register interface does not use (specification, Register interface)
# Bits 23..16 of the write data are read from release 1.1 on, as the drop counters' clear bits.
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hburst", "ahb_hprot", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "a transfer is NONSEQ or SEQ, which HTRANS[1] alone tells from IDLE and BUSY; every register is a single word, so bursts are served beat by beat and the protection bits change nothing; writes use only the low 24 data bits"

# Layout of release 1.0 held in place
[frozen]
start = "build/xbar/results/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 is an ECO on the routed top of release 1.0: the chip keeps its pins and outline, and every released cell stays where it was, so the counters go into free sites and only the nets they touch are routed again; the 16 cells under except are the released mapped-address logic of the AHB state bit, which the change replaces and which drives nothing after it"
# Released cells that the ECO takes out, by name as the frozen check prints them: the released logic that tells a
# mapped address from an unmapped one for the AHB state bit that drives HRESP, which the change builds anew since
# IN_DROPS adds the words 0x0A0 to 0x0BC to the mapped ones; after the change these cells drive nothing
# (Release 1.1: drop counters, Removed cells)
except = ["_24810_", "_24812_", "_24813_", "_24814_", "_24815_", "_24816_", "_24817_", "_24818_", "_24819_", "_24820_", "_24821_", "_24822_", "_24824_", "_24825_", "_24827_", "rebuffer8479"]

# ECO size
[[goal]]
figure = "cells_moved"
max = 0

# The listed cells
[[goal]]
figure = "cells_removed"
max = 16

# Twice the estimate of 1,300 added cells that was made before the first ECO run (Release 1.1: drop counters,
# Estimate)
[[goal]]
figure = "cells_added"
max = 2600
