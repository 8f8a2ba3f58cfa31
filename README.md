# Tetouan-Xbar

Tetouan-Xbar is an 8x8 multicast buffered crossbar for a data-center switch
fabric chip, hardened in ASAP7 at 1.5625 GHz (640 ps). Each of its eight
ingress and eight egress links moves one 64-bit beat per cycle, and a 64-byte
cell takes 8 cycles. Cells wait in one SRAM queue per input, a fanout-splitting
scheduler per input sends each head cell to every output that has room, and
eight identical column tiles buffer two cells per input and output and drain
them round robin. An AHB-Lite port sets the port enables and credit limits and
reads the cell counters.

![Placed top level](doc/images/xbar_layout.png)

The design is built as two levels: the column tile `xbar_tile`, hardened once
and placed eight times, and the top `xbar` with the ingress, the eight
128x64 SRAMs, the schedulers, the registers and the test clocks.

## Status

The design is **not signed off**. Both levels are placed at 640 ps; the
figures below name the run that produced them (see [runs/](runs/index.rst)).

| target | limit | `xbar_tile` | `xbar` | run |
|---|---|---|---|---|
| setup slack after placement, SS, OCV | no worse than -32 ps | +20.4 ps | +3.4 ps | 1, 4 |
| setup slack at sign-off, SS | 0 | +8.9 ps | not run | 5 |
| hold slack at sign-off, FF | 0 | +3.7 ps | not run | 5 |
| cells (synthesized) | planned 16,000 / 15,000 | 15,943 | 14,697 | 1 |
| die | tile square, top about 3:2 | 81 x 81 um | 372 x 256 um | 1, 4 |
| starting utilization | 68% | 67.9% | n/a | 1 |
| IR drop at the functional peak | 0.5% tile, 1.9% top | not run | 0.94% (early, floorplan grid) | 4 |
| unicast cycles per cell | at most 8.0 | bench | bench | |
| broadcast cycles per cell | at most 8.0 | bench | bench | |

Open items are listed in `signoff/pending`.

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
| `make signoff` | both levels from a clean build, the sign-off command at each level, and the own checks |

Only `SIGNOFF PASS` from `signoff run` at both levels signs the design off.

## Documents

- [Interface](doc/interface.rst): ports, link protocols, registers, resets and test.
- [Implementation plan](doc/plan.rst): pipeline, sizes, floorplan, budgets, clocks and power.
- [Design review](doc/design_review.rst): faults found in the plan and the tests that cover them.
- [Integration notes](doc/integration.rst).
- [Flow](doc/flow.rst).
