# Crossbar top at the 1.75 GHz speed grade (xbar_1750): limits from the specification

kind = "block"
kit = "asap7"

# Planned size of the top's own logic: twice the 15,000 cells that the first
# synthesis set in place of the 25,000-cell estimate
cells = 30000

# Static IR drop: 3% at 1.25 times the peak is 2.4% at the measured peak,
# shared as 1.9% in the top and 0.5% inside each tile
[limits]
ir_drop_pct = 1.9

# The top routes signals up to M7; M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock, 1.75 GHz grade
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.571

# AHB clock, asynchronous to the core
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5

# Test clock, 800 MHz
[[timing.clock]]
name = ["test_clk"]
modes = ["func", "shift"]
period_ns = 1.25

# Four 200 MHz shift phases divided from the test clock
[[timing.clock]]
name = ["shift_clk*"]
modes = ["func", "shift"]
period_ns = 5.0

# Least uncertainty on every clock, [hold, setup]
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.020]

# Ingress links and their credit return: 65% of the core period outside
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.371]
output_ns = [0.0, 0.371]

# Egress links and their credit return: 45% outside
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.257]
output_ns = [0.0, 0.257]

# AHB-Lite: 40% of the AHB period outside
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Sustained throughput: at most 8 cycles per cell on every output
[[goal]]
figure = "bench_unicast_cycles_per_cell"
max = 8.0

[[goal]]
figure = "bench_broadcast_cycles_per_cell"
max = 8.0

# Outline of release 1.x, so that the grade is a drop-in for the chip (372 x 256 um)
[[goal]]
figure = "die_area_um2"
max = 95232.0
