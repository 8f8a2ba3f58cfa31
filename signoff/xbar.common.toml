# Crossbar top sign-off configuration: all but the power run
# signoff/xbar.toml adds the power run of the functional peak, and signoff/xbar_unicast.toml that of sustained
# permutation unicast.

include = ["signoff/xbar.limits.toml", "signoff/xbar.shared.toml", "signoff/xbar.release1.toml"]
design = "design.json"

[files]
synth = "build/xbar/results/1_synth.v"
def = "build/xbar/results/final.def"
gds = "build/xbar/results/final.gds"

# AHB-Lite inputs that the register interface does not use (specification, Register interface)
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hburst", "ahb_hprot", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "a transfer is NONSEQ or SEQ, which HTRANS[1] alone tells from IDLE and BUSY; every register is a single word, so bursts are served beat by beat and the protection bits change nothing; writes use only the low 16 data bits"
