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

Releases 1.0 and 1.1 are signed off, as described below. Release 2.0, the
1.75 GHz speed grade (`xbar_tile_1750`, `xbar_1750`, 571 ps), is laid out
and **not yet signed off**: `signoff run` gives `SIGNOFF OPEN` at both
levels (run 77), with every check passing except those that run the
testbench, where two of the locked testbench's twelve runs fail at 571 ps
on its own stimulus while the RTL meets the interface. Two own checks of
the top miss as well, both from the tiles' clock arriving 11.5 to 17.9 ps
after the top's mean at FF, which five attempts have not closed
([record 019](runs/019_grade_clock_h_and_crossings.rst)). Run 77 closed the
hand-off's phase crossings in shift. A clean checkout's `make signoff`
(run 78, commit `120c384`, 175 minutes) rebuilt all three releases with the
layouts of runs 36, 50 and 77, signed off releases 1.0 and 1.1 again, and
failed only on the grade's own checks. The open items are in `signoff/pending`, the
[release notes](doc/release.rst) and the table below.

| target | limit | release 1.x | release 2.0 | release 2.0 run |
|---|---|---|---|---|
| core period | 640 / 571 ps | 640 ps | 571 ps | |
| sign-off, tile / top | `SIGNOFF PASS` | PASS / PASS (run 59) | OPEN, 23 passed / OPEN, 25 passed: testbench items only, and the top's levels check | 77 |
| setup slack at SS, tile / top | 0 | +20.3 / +2.4 ps (runs 36, 50) | +5.8 / +3.9 ps | 77 |
| hold slack at FF, tile / top, `func` / `shift` | 0 | +3.3 / +2.8 and +6.9 ps (runs 36, 50) | +2.6 / +1.4 and +4.1 ps | 77 |
| testbench runs at the grade's period | 12 of 12 | 12 of 12 | 10 of 12 (`egress_credit` and `ahb` fail on the testbench's stimulus); 12 of 12 on the RTL and both netlists with the stand-in testbench (`make g1750-stand-in-signoff`, no sign-off) | 77 |
| coverage and mutants | 90%; 85% and 70% | met (run 50) | not measured with the locked testbench; with the stand-in, top 99.5% lines, 98.8% branches, mutants 90% and 100% | 77 |
| static drop at the functional peak, tile / top | 0.5% / 1.9% | 0.31% / 1.54% | 0.38% / 1.51% | 77 |
| power, tile / top with tiles | | 11.94 / 223.9 mW | 13.47 / 245.5 mW | 77 |
| mean clock arrival at the top, SS | 380 / 330 ps | 368.6 ps | 318.5 ps | 77 |
| tile registers from that mean, SS / FF | within 10 ps | -9.8 ps worst (run 50) | -0.5 to +7.6 / +11.5 to +17.9 ps, **fails at FF** | 77 |
| shift latency over the functional one, FF | within 40 ps | 38.1 ps | 39.4 ps | 77 |
| flat timing, setup at SS / hold at FF | 0 | +3.2 / +1.1 ps | **-23.8** / +4.1 ps, on `in_credit` | 77 |
| SLVT share of cells, tile / top | at most 25% | 0% / 1.2% | 4.8% / 2.8% | 77 |
| hold buffers, share of cell area, tile / top | under 7% | 3.02% / 5.53% | 4.55% / 3.82% | 77 |
| scan chains within 10% | 10% | 1,352 to 1,462 | 1,352 to 1,459 | 77 |
| hand-off hold report, phase crossings in shift | 1,250 ps | met | 1,252.0 ps on `out_credit[6]` | 77 |
| unicast / broadcast cycles per cell | at most 8.0 | 8.0 / 8.0 | 8.0 / 8.0 | 77 |
| die, tile / top | 81 x 81 / 372 x 256 um | same | same, release 1.1's pins held by `[frozen]` | 77 |

Release 1.1 adds per-input drop counters (`IN_DROPS`, see the
[interface](doc/interface.rst), Drop counters) as a functional ECO on release
1.0's routed top, and its top is **signed off**: `signoff run
signoff/xbar_drops.toml` gave `SIGNOFF PASS xbar_drops` in `func` and `shift`
at SS, TT and FF (run 50, [record](runs/016_drops_eco_closed.rst)), with setup
+2.4 ps at SS, hold +2.8 and +6.9 ps at FF, 1,530 cells added, 16 listed
cells removed and no released cell moved, and the own checks passed on the
same layout. A clean checkout's `make signoff` (run 51, commit `7142826`,
[record](runs/017_clean_signoff_release_1_1.rst)) rebuilt release 1.0 and
applied the ECO with the same layouts, and gave `SIGNOFF PASS` for
`xbar_tile`, `xbar` and `xbar_drops` with the own checks passing, in 114
minutes on 8 threads, and run 59 repeated it on commit `472a262` with the
same layouts and results. The ECO's drop-count register stands between the
ingress and the register block, not in the ingress, and the ECO leaves tile 3
9.8 ps from the top's mean clock arrival against the 10 ps limit (open items
in the release notes). The change and the ECO's scripts are in
[eco/drops](eco/drops/README.rst), and the [release notes](doc/release.rst)
give its figures and open items. The table below is release 1.0's, from run
36; the tile of release 1.1 is release 1.0's.

![Release 1.1 top, the ECO's cells coloured](doc/images/xbar_drops_routed.png)

In release 1.0 both levels are **signed off**. A clean checkout's `make signoff` (run 36,
commit `c20b617`, [record](runs/014_clean_signoff.rst)) rebuilt both levels and gave `SIGNOFF PASS xbar_tile` and
`SIGNOFF PASS xbar` in `func` and `shift` at SS, TT and FF, and the
project's own checks passed on the same layouts, once the drop check in
shift was made to write the top's bump files itself (commit `a9194ea`).
Run 36 had the lock folder beside the checkout, so the lock check took part
and 28 and 30 checks passed. Without that folder a clean checkout passes 27
and 29, because the lock check has nothing to judge. The top's timing is closed
by a timing ECO of threshold swaps on its routed database, which also levels
its registers with the tiles' on the routed wires
([record](runs/013_routed_eco.rst)). The pending list is empty. Each figure
names its run in the [run table](runs/index.rst).

![Routed top, coloured by input](doc/images/xbar_routed.png)

| target | limit | `xbar_tile` | `xbar` | run |
|---|---|---|---|---|
| whole sign-off, clean checkout with the lock folder beside it | `SIGNOFF PASS` | PASS, 28 checks | PASS, 30 checks | 36 |
| setup slack, routed, sign-off (SS) | 0 | +20.3 ps | +2.1 ps | 36 |
| hold slack, routed, sign-off, `func` / `shift` (FF) | 0 | +3.3 / +3.3 ps | +1.7 / +6.9 ps | 36 |
| flat timing across the hierarchy, setup (SS) / hold (FF), own check | 0 | n/a | +4.6 / +1.4 ps | 36 |
| mean clock arrival at the top's registers, SS | at most 380 ps | n/a | 364.2 ps | 36 |
| tile registers from that mean, SS / FF | within 10 ps | n/a | -6.4 to +6.0 / -1.7 to +8.0 ps | 36 |
| port registers from the mean, SS / FF | within 10 ps | 4.4 ps | 6.7 / 5.8 ps | 36 |
| shift latency over the functional one, FF | within 40 ps | n/a | 38.1 ps | 36 |
| static IR drop at the functional peak, worse rail | 0.5% tile, 1.9% top | 0.31% | 1.52% | 36 |
| static IR drop under sustained unicast, worse rail | 0.5% tile, 1.9% top | 0.34% | 1.64% | 36 |
| static IR drop at the shift peak, worse rail (own check) | 0.5% tile, 1.9% top | 0.07% | 0.48% | 36 |
| both levels at 1.25 times the peak, functional / unicast | 3% | 2.29% / 2.47% | | 36 |
| SLVT share of cells | at most 25% | 0% | 0.04% (11 cells of the ECO) | 36 |
| hold buffers, share of cell area | under 7% | 3.02% | 5.13% | 36 |
| scan chains within 10% of each other | 10% | 1,352 to 1,353 | 59 chains, 1,352 to 1,403 (3.8%) | 36 |
| unicast cycles per cell | at most 8.0 | 8.0 | 8.0 | bench |
| broadcast cycles per cell | at most 8.0 | 8.0 | 8.0 | bench |
| coverage, lines and branches | 90% | 100%, 97.9% | 99.5%, 98.6% | 36 |
| mutants caught, all and control | 85%, 70% | 93.3%, 90% | 93.3%, 100% | 36 |
| power over the power window, tiles included at the top | | 11.94 mW | 223.0 mW | 36 |
| die | 6,561 um2, 95,232 um2 | 81 x 81 um | 372 x 256 um | 36 |

RTL freeze: the RTL was frozen at commit `e55ba31`. One later change, in
commit `4efb41b`, comes from the plan's second revision: seven scan chains a
tile and three in the top, each `test_phase` forwarded from behind its
multiplexer while shifting, and the AHB side's shift clock taken from the
core clock. A further RTL change needs a reason from a report, a review or a
failing test.

## Using it

You need the tools installed on the chip machine: the sign-off command
`signoff`, the OpenROAD flow scripts in `$FLOW_HOME`, the ASAP7 kit, Verilator
and the team's synthesis, layout, simulation and equivalence tools, which
[tools/](tools/README.rst) names with their versions.

| command | what it does |
|---|---|
| `make test` | the landing checks that CI runs: sign-off of function of the three configurations beside the flow at full size, release 1.1's ECO through its final views and its proof, early sign-off, floorplan targets |
| `make bench` | the testbench on the RTL |
| `make model` | the Murphi models of the credit protocol and the scheduler pipeline |
| `make final LEVEL=xbar_tile`, `make views`, `make final LEVEL=xbar` | each level to GDS |
| `make handoff`, `make hold-reports` | the hand-off folder of each level and its hold reports, and release 1.1's top beside them ([doc/handoff.rst](doc/handoff.rst)) |
| `make ir-maps` | pictures and figures of the static drop of both levels in every mode ([Hand-off to chip integration](doc/handoff.rst), section IR drop) |
| `make own-checks` | the project's own checks of what sign-off leaves out ([doc/checks.rst](doc/checks.rst)) |
| `make drops-bench`, `make drops-place-check`, `make drops-final`, `make drops-equivalence`, `make drops-own-checks`, `make drops-image` | release 1.1: the testbench on the patched sources, the patch applied to the released top and checked, the ECO through routing, repair, swaps and final views, its proof against the patched RTL, the own checks on its top and its picture ([eco/drops](eco/drops/README.rst)) |
| `make g1750-final LEVEL=xbar_tile`, `make g1750-views LEVEL=xbar_tile`, `make g1750-final LEVEL=xbar` | release 2.0, the 1.75 GHz grade, to GDS under `build/g1750`; any target takes the `g1750-` prefix ([grades/1750](grades/1750/README.rst)) |
| `make signoff` | both levels from a clean build, the sign-off command at each level, the power and drop of both levels under sustained unicast (`signoff/xbar_tile_unicast.toml`, `signoff/xbar_unicast.toml`), the own checks, then release 1.1's ECO, its proof, its sign-off (`signoff/xbar_drops.toml`) and its own checks, then release 2.0's two levels, their sign-off (`signoff/xbar_tile_1750.toml`, `signoff/xbar_1750.toml`) and own checks |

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
- [Release notes](doc/release.rst): releases 2.0 (not signed off), 1.1 and 1.0.
- [Flow](doc/flow.rst).
- [Protocol models](doc/model.rst).
- [Own checks](doc/checks.rst).
