# Tetouan-Xbar

Tetouan-Xbar is an 8x8 multicast buffered crossbar for a data-center switch
fabric chip, hardened in ASAP7 at 1.5625 GHz (640 ps). Each of its eight
ingress and eight egress links moves one 64-bit beat per cycle, and a 64-byte
cell takes 8 cycles. Cells wait in one SRAM queue per input, a fanout-splitting
scheduler per input sends each head cell to every output that has room, and
eight identical column tiles buffer two cells per input and output and drain
them round robin. An AHB-Lite port sets the port enables and credit limits and
reads the cell counters.

![Placed top level, coloured by input](doc/images/xbar_layout.png)

The design is built as two levels: the column tile `xbar_tile`, hardened once
and placed eight times, and the top `xbar` with the ingress, the eight
128x64 SRAMs, the schedulers, the registers and the test clocks.

## Status

The design is **not signed off**. The tile passed 25 of the sign-off
command's checks in its first whole run, and after a denser grid met its IR
limit it misses setup by 1.2 ps; the top is routed but
misses setup by up to 197 ps, and its first whole sign-off run (run 9) found faults that the layout steps put into its scan and test-clock wiring. Each figure
names its run in the [run table](runs/index.rst); every open item stands in
`signoff/pending`.

| target | limit | `xbar_tile` | `xbar` | run |
|---|---|---|---|---|
| setup slack after placement, SS, OCV, with scan | no worse than -32 ps | +20.4 ps | -26.4 ps | 1; CI flow |
| setup slack, routed | 0 | -1.2 ps (sign-off, func SS; +18.3 ps before the grid change) | -196.8 ps (flow, func SS) | 8, 7; CI flow |
| hold slack, routed | 0 | +8.9 ps (sign-off) | +8.6 ps (flow) | 8; CI flow |
| static IR drop at the functional peak | 0.5% tile, 1.9% top | 0.29% (0.62% before the grid change) | 0.94% (early, floorplan grid) | 8, 4 |
| static IR drop at the shift peak | 0.5% tile, 1.9% top | 0.16% | 0.28% | 6 (own check) |
| SLVT share of cells | at most 25% | 0% | 0% | 6 |
| hold buffers, share of cell area | under 7% | 4.06% | 6.15% | 6 |
| scan chains within 10% of each other | 10% | 2,366 to 2,367 | 2,103 to 2,367 (12.6%, fails) | 6 |
| unicast cycles per cell | at most 8.0 | 8.0 | 8.0 | bench |
| broadcast cycles per cell | at most 8.0 | 8.0 | 8.0 | bench |
| coverage, lines and branches | 90% | 100%, 97.9% | 98.1%, 97.2% | 7; bench |
| mutants caught, all and control | 85%, 70% | 93.3%, 90% | 93.3%, 100% | 7; CI |
| cells (synthesized) | planned 16,000 and 15,000 | 15,943 | 14,697 | 1 |
| die | tile square, top about 3:2 | 81 x 81 um | 372 x 256 um | 1, 4 |

RTL freeze: the RTL is frozen at commit `e55ba31`. A later RTL change needs a
reason from a report, a review or a failing test.

## Using it

You need the tools installed on the chip machine: the sign-off command
`signoff`, the OpenROAD flow scripts in `$FLOW_HOME`, the ASAP7 kit, Verilator
and the team's synthesis, layout, simulation and equivalence tools, which
[tools/](tools/README.rst) names with their versions.

| command | what it does |
|---|---|
| `make test` | the landing checks that CI runs: sign-off of function, the flow at full size, early sign-off, floorplan targets |
| `make bench` | the testbench on the RTL |
| `make model` | the Murphi models of the credit protocol and the scheduler pipeline |
| `make final LEVEL=xbar_tile`, `make views`, `make final LEVEL=xbar` | each level to GDS |
| `make own-checks` | the project's own checks of what sign-off leaves out ([doc/checks.rst](doc/checks.rst)) |
| `make signoff` | both levels from a clean build, the sign-off command at each level, and the own checks |

Only `SIGNOFF PASS` from `signoff run` at both levels signs the design off.
The checks that `signoff` does not make (scan shift simulation, four-state
reset, flat timing across the hierarchy, SLVT and hold-buffer shares, chain
balance, clock figures and IR drop in shift) are the project's own scripts.

## Documents

- [Interface](doc/interface.rst): ports, link protocols, registers, resets and test.
- [Implementation plan](doc/plan.rst): pipeline, sizes, floorplan, budgets, clocks and power.
- [Design review](doc/design_review.rst): faults found in the plan and the tests that cover them.
- [Integration notes](doc/integration.rst).
- [Flow](doc/flow.rst).
- [Protocol models](doc/model.rst).
- [Own checks](doc/checks.rst).
