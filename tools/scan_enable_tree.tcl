# Scan enable tree

# Buffer the scan enable with a fifth of its slew limit in hand
# Case analysis holds it, so repair leaves its loads alone unless asked for the nets of such ports. Built on
# estimated wires without a margin, the top's tree came out of routing 39% over the slew limit in places.
estimate_parasitics -placement
repair_design -case_ports -slew_margin 20
