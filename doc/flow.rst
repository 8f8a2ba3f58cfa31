Column tile layout
==================

The column tile ``xbar_tile`` is hardened once and placed eight times in the
top. Its spine edge, which carries the row buses, the crosspoint credits,
the configuration, the clock and the scan ports, is the south edge in the
tile's own orientation. The egress link leaves on the north edge. The south
row of tiles is mirrored about the X axis in the top, so that every tile
faces the spine. This page derives the tile's size, pins and power grid, and
gives what each stage reaches, up to the routed GDS and the views that the
top reads. *Implementation flow* tells you how to run the flow, and *Crossbar
top layout* describes the top.

Size
----

The first synthesis of the tile at full size gave the figures below. Every
register maps to a DFFHQN, and the floorplan stage replaces each one by the
SDFH of the same size, which adds 0.073 um\ :sup:`2` a flop.

.. list-table:: First synthesis
   :header-rows: 1

   * - item
     - figure
   * - cells
     - 15,943
   * - registers (all DFFHQN)
     - 9,467
   * - clock gates (ICGx4)
     - 128
   * - cell area
     - 3,530 um\ :sup:`2`
   * - cell area with scan flops
     - 4,220 um\ :sup:`2`

At 68% utilization the scan netlist needs a core of 6,206 um\ :sup:`2`. The
core is made square on whole rows and sites: 292 rows of 0.27 um and 1,460
sites of 0.054 um, which is 78.84 um on each side and 67.9% full. A margin of
1.08 um on every side keeps the pins clear of the rows and the straps, so
the die is 81.0 x 81.0 um. The netlist has far fewer cells than the first
estimate of 38,000, so the tile is smaller than the 93 um square planned
from that estimate.

Pins
----

Every signal pin is on M5, whose tracks run across the north and south
edges, two tracks (0.096 um) apart or more.

.. list-table:: Pin placement
   :header-rows: 1

   * - edge
     - ports
     - place
   * - south
     - ``row_data[64i+63:64i]``, ``row_sop[i]``, ``row_eop[i]``,
       ``row_valid[i]``, ``xp_credit[i]``
     - centred in column *i* of eight equal columns, west to east, in that
       order
   * - south
     - ``clk``, ``rst_n``, ``cfg_*``, ``stat_cell_sent``, ``scan_en``
     - at the middle of the edge, with ``clk`` at the centre
   * - south
     - ``scan_in[k]``, ``scan_out[k]``
     - on the free tracks nearest the middle of seventh *k*, at least
       0.5 um from every other pin
   * - north
     - ``out_valid``, ``out_sop``, ``out_eop``, ``out_data[63:0]``,
       ``out_credit``
     - spread evenly over the width, in that order

The floorplan places one scan pin pair for each ``scan_in`` port. The middle
of a seventh mostly falls on a row bus, and the middle of the fourth on the
clock group, so each pair moves to the nearest free tracks, which lie in the
gaps between the row-bus columns.

.. list-table:: Scan pin pairs, distance of the pair's centre from the west corner
   :header-rows: 1

   * - chain
     - middle of its seventh
     - pair
   * - 0
     - 5.8 um
     - 8.8 um
   * - 1
     - 17.4 um
     - 19.0 um
   * - 2
     - 28.9 um
     - 29.1 um
   * - 3
     - 40.5 um
     - 41.5 um
   * - 4
     - 52.1 um
     - 51.9 um
   * - 5
     - 63.6 um
     - 62.0 um
   * - 6
     - 75.2 um
     - 72.2 um

Power grid
----------

The grid has M1 and M2 rails under every row, M5 straps of 0.12 um at a
pitch of 2.7 um and M6 straps of 0.288 um at 5.4 um, and its pins are the M6
straps, so that the top joins them from M7. Signals route on M2 to M6. The
M5 pitch was 5.4 um until the first whole sign-off run measured 0.62% at the
functional peak (run 7); at 2.7 um the signed-off tile drops 0.29% (run 10).

The tile may drop 0.5% of the supply, which is 3.5 mV at the typical corner.
The drop was measured on the placed tile with the vectorless power analysis
of the router, fed at the M6 pins, with every cell at an activity of 0.2:

.. list-table:: Static drop on the placed tile, 30.6 mW
   :header-rows: 1

   * - M6 pitch
     - worst drop VDD
     - worst drop VSS
     - per mW
   * - 10.8 um
     - 10.1 mV
     - 11.0 mV
     - 0.36 mV
   * - 5.4 um
     - 7.7 mV
     - 8.4 mV
     - 0.27 mV

That load clocks all 9,467 flops in every cycle. At the functional peak only
the 1,275 ungated flops and one beat register in each crosspoint are
clocked, which gives about 9 mW (an estimate). At that power the 5.4 um grid
drops about 2.4 mV (0.35%), while the 10.8 um grid would drop about 3.2 mV,
too near the limit (the estimate was low: sign-off measured 11.0 mW and
0.62% on this grid, which led to the denser M5 straps above). The worst
points of the placed estimate lie in the lowest 20 um, among the tile
input registers, which are clocked in every cycle. The M5 straps take about
12% of the M5 tracks at 2.7 um, which leaves the rest for the 568 pins of
the spine edge.

Scan
----

After the floorplan every DFFHQN becomes an SDFH with its scan enable on
``scan_en``. After global placement the flops are split, west to east, into
seven strips of equal count, one chain each. Each chain starts at its
``scan_in`` pin, climbs the west half of its strip in bands of ten rows and
comes down the east half to its ``scan_out`` pin. After stitching, a
buffer is put at every port that has none, the scan ports among them. The SDFH has only an inverted output, so every flop inverts the
chain. ``results/scan_chains.tsv`` lists the order.

.. list-table:: Chains
   :header-rows: 1

   * - chain
     - flops
   * - 0, 1, 3, 5
     - 1,352 each
   * - 2, 4, 6
     - 1,353 each

``scan_en`` reaches 9,595 pins (the flops and the clock gates) through 372
buffers in 8 levels, which placement repair built after stitching.

Placement
---------

Placement is timing driven at the slow corner (SS, 0.63 V, 100 C) with the
functional constraints, 5% derates, 20 ps of setup uncertainty and ideal
clocks. The clock gates stay in the netlist.

After placement the worst path (+20.4 ps) runs from the egress select register
``u_egress.select[0]`` through a buffer tree of three levels (fan-out 12, 9
and 20, 188 ps in all), one OA332 and one NAND2 of the 8-to-1 selection to
``u_egress.out_data[10]``. The NAND2 drives 13 fF of wire to the egress
register, whose data pin then sees a 214 ps slew and a 75 ps setup time.
Each bit of ``select`` drives 64 gates, so copies of that register, each
serving a group of data bits, would remove most of the tree. The next paths end on the arbiter's ``priority_mask`` and
``outstanding`` registers. They start at a crosspoint's ``grant_slot``
register and pass 12 cells of request, round-robin pick and credit compare
(+22 ps).

Each crosspoint forms a column above its own row-bus pins, in order from
west to east, led by the pins alone. Crosspoints 3 and 4 lean into each
other in the middle of the tile. The egress registers do not form a band.
They sit between 55 and 79 um up, and the last gate of their selection lies
29.5 um away on average and up to 63 um. No placement region was added,
because setup is met, but this spread is the first place to look if the
egress paths fail after the clock tree.

Clock tree
----------

The tree is built of LVT buffers, while the registers stay RVT. The top must
clock its own registers as late as the registers inside the tiles, and the
derates take about a sixth of that latency from every port path of the top,
so the tile's insertion delay sets part of the top's timing. With LVT buffers
the insertion delay at the clock pin falls from 217 to 171 ps (early) and
from 253 to 203 ps (late) at the slow corner.

After the tree the constraints are read again, so that the port budgets count
from the mean clock arrival, and setup and hold are repaired at both corners
with 3 ps of hold in hand.

Routing and views
-----------------

Signals route on M2 to M6. After detailed routing, setup and hold are
repaired once more on extracted wires, and each round is routed again. The
router leaves no violation. The final stage places fillers, streams the GDS
and copies each port's pin shape from the pin datatype to the drawn metal,
which the design rule deck and the top's wires read. ``make views`` then
writes the abstract, the timing models at SS, TT and FF, the netlist, the
parasitics and the constraints into ``build/xbar_tile/views/``, which the top
reads.

Results
-------

.. list-table:: Results by stage (slack on estimated wires up to the clock
   tree, on extracted wires after routing)
   :header-rows: 1

   * - stage
     - cells
     - cell area (um\ :sup:`2`)
     - utilization
     - worst setup slack
     - worst hold slack
   * - floorplan, scan flops in
     - 15,942
     - 4,220
     - 67.9%
     - +44.3 ps
     - -
   * - global placement, chains stitched
     - 17,580
     - 4,379
     - 70.4%
     - +14.1 ps
     - -
   * - detailed placement
     - 17,580
     - 4,379
     - 70.4%
     - +20.7 ps
     - -
   * - clock tree, setup and hold repaired
     - 20,282
     - 4,693
     - 75.5%
     - +9.1 ps
     - +6.9 ps
   * - routed and repaired
     - 20,658
     - 4,730
     - 76.1%
     - +16.8 ps
     - +3.3 ps

The total negative slack is zero at every stage. Global routing leaves no
overflow (the fullest area is at 84% of what detailed routing can fill), and
the router leaves no violation. Hold buffers take 189 um\ :sup:`2`, 4.0% of
the cell area, and 598 cells (2.9%) are LVT, the clock buffers among them.
There is no SLVT cell.

The flow check of CI times the routed tile on extracted wires, one corner a
session:

.. list-table:: Routed tile, flow check
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``func``
     - +17.8 ps
     - +30.5 ps
     - +107.9 ps
     - +2.8 ps
   * - ``shift``
     - +2,792 ps
     - +30.5 ps
     - +2,889 ps
     - +2.8 ps

The sign-off command's routing, parasitics, electrical, slack and clock
checks passed on an earlier routing of the tile, before the scan enable tree
was given its slew margin:

.. list-table:: Routed tile, sign-off
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack (``func``, SS)
     - +6.8 ps
   * - worst hold slack (``func`` and ``shift``, FF)
     - +4.6 ps
   * - mean clock arrival at SS
     - 195 ps
   * - clock skew
     - 15.4 ps
   * - port registers from the mean arrival
     - 6.5 ps (limit 32 ps)
   * - clock slew at TT
     - 28.2 ps (limit 60 ps)
   * - router violations
     - 0

.. list-table:: Run time on 8 threads
   :header-rows: 1

   * - stage
     - time
   * - floorplan with pins, grid and scan swap
     - 3 s
   * - placement with stitching
     - 10 s
   * - clock tree and repair
     - 7 s
   * - global and detailed routing with the routed repair
     - 8 s
   * - final stage and GDS
     - 7 s
   * - views, four sessions
     - 6 s

Both levels
-----------

From a clean build on 8 threads, both levels reach routed GDS in about
4.5 minutes, the tile's views included, and the top's timing ECO takes about
1.5 minutes (run 34). The top's results by stage, around its ECO, at
sign-off and in the project's own checks are given in *Crossbar top layout*,
section Results. The table below sets the sign-off figures of the two levels
side by side.

.. list-table:: Sign-off of each level
   :header-rows: 1

   * - figure
     - ``xbar_tile`` (run 22)
     - ``xbar`` (run 34)
   * - worst setup slack, ``func`` at SS
     - +20.3 ps
     - +2.1 ps
   * - worst hold slack at FF
     - +3.3 ps in both modes
     - +1.7 ps in ``func``, +6.9 ps in ``shift``
   * - clock skew
     - 9.8 ps
     - 12.4 ps
   * - port-register skew
     - 4.4 ps
     - 6.9 ps
   * - static drop at the functional peak
     - 0.31% (limit 0.5%)
     - 1.48%, 10.4 mV (limit 1.9%)
   * - placed cells
     - 19,810
     - 29,209
   * - cell area
     - 4,757.7 um\ :sup:`2`
     - 3,739.8 um\ :sup:`2`
   * - wire length
     - 141,896 um
     - 643,609 um
