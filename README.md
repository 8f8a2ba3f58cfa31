# Tetouan-Xbar

Tetouan-Xbar is an 8x8 multicast buffered crossbar for a data-center switch
fabric chip, hardened in ASAP7 at 1.5625 GHz (640 ps). Each of its eight
ingress and eight egress links moves one 64-bit beat per cycle, and a 64-byte
cell takes 8 cycles. Cells wait in one SRAM queue per input, a fanout-splitting
scheduler per input sends each head cell to every output that has room, and
eight identical column tiles buffer two cells per input and output and drain
them round robin. An AHB-Lite port sets the port enables and credit limits and
reads the cell counters.

The design is built as two levels: the column tile `xbar_tile`, hardened once
and placed eight times, and the top `xbar` with the ingress, the eight
128x64 SRAMs, the schedulers, the registers and the test clocks.

## Status

The tile is **signed off**: its whole sign-off run (run 10) ends `SIGNOFF
PASS xbar_tile` with 27 checks passed. The top is **not signed off**: its
last whole run (run 17) passes 29 checks, every one but slack, which stays open in
`signoff/pending` because the ingress registers and `rst_n` miss setup by up
to 167 ps at SS (design review L2). The project's own checks fail on the
top's flat setup, its hold-buffer share and the balance of its two chains
against the tile chains; each stands in `signoff/pending` with its reason.
Each figure names its run in the [run table](runs/index.rst).

![Routed top, coloured by input](doc/images/xbar_routed.png)

| target | limit | `xbar_tile` | `xbar` | run |
|---|---|---|---|---|
| whole sign-off | `SIGNOFF PASS` | PASS, 27 checks | OPEN: 29 checks pass, slack open | 10, 17 |
| setup slack, routed, sign-off (SS / TT) | 0 | +3.7 ps / +70.1 ps | -167.1 ps / -31.6 ps (fails) | 10, 16 |
| hold slack, routed, sign-off, both modes | 0 | +8.9 ps | +8.5 ps | 10, 16 |
| flat timing across the hierarchy (own check) | 0 | n/a | setup -161.2 ps at SS (fails); hold +7.9 ps | 14 |
| static IR drop at the functional peak | 0.5% tile, 1.9% top | 0.29% | 1.78% | 10, 16 |
| static IR drop under sustained unicast | 1.9% top | not run at the tile | 1.81% | 13 |
| static IR drop at the shift peak (own check) | 0.5% tile, 1.9% top | 0.083% | 0.259% | 14 |
| SLVT share of cells | at most 25% | 0% | 0% | 14 |
| hold buffers, share of cell area | under 7% | 4.85% | 8.58% (fails) | 14 |
| scan chains within 10% of each other | 10% | 2,366 to 2,367 | 2,103 to 2,367 (12.6%, fails) | 14 |
| port registers within 30 ps of the mean clock arrival | 30 ps | 8.6 ps | 25.4 ps | 10, 14 |
| unicast cycles per cell | at most 8.0 | 8.0 | 8.0 | bench |
| broadcast cycles per cell | at most 8.0 | 8.0 | 8.0 | bench |
| coverage, lines and branches | 90% | 100%, 97.9% | 99.5%, 98.6% | 10, 16 |
| mutants caught, all and control | 85%, 70% | 93.3%, 90% | 93.3%, 100% | 10, 16 |
| cells (synthesized) | planned 16,000 and 15,000 | 15,943 | 14,652 | 10, 16 |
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
| `make handoff`, `make hold-reports` | the hand-off folder of each level and its hold reports ([doc/handoff.rst](doc/handoff.rst)) |
| `make own-checks` | the project's own checks of what sign-off leaves out ([doc/checks.rst](doc/checks.rst)) |
| `make signoff` | both levels from a clean build, the sign-off command at each level, the top's power and drop under sustained unicast (`signoff/xbar_unicast.toml`), and the own checks |

Only `SIGNOFF PASS` from `signoff run` at both levels signs the design off.
The checks that `signoff` does not make (scan shift simulation, four-state
reset, flat timing across the hierarchy, SLVT and hold-buffer shares, chain
balance, clock figures and IR drop in shift) are the project's own scripts.

## Documents

- [Interface](doc/interface.rst): ports, link protocols, registers, resets and test.
- [Implementation plan](doc/plan.rst): pipeline, sizes, floorplan, budgets, clocks and power.
- [Design review](doc/design_review.rst): faults found in the plan and the tests that cover them.
- [Integration notes](doc/integration.rst).
- [Hand-off to chip integration](doc/handoff.rst).
- [Flow](doc/flow.rst).
- [Protocol models](doc/model.rst).
- [Own checks](doc/checks.rst).
