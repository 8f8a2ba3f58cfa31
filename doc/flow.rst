Column tile layout
==================

The column tile ``xbar_tile`` is hardened once and placed eight times in the
top. Its spine edge, which carries the row buses, the crosspoint credits,
the configuration, the clock and the scan ports, is the south edge in the
tile's own orientation. The egress link leaves on the north edge. The south
row of tiles is mirrored about the X axis in the top, so that every tile
faces the spine. This page derives the tile's size, pins and power grid, and
gives the results of the first placement. ``flow/README.rst`` tells you how
to run the flow.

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
     - at the middle of quarter *k*, between columns 2k and 2k+1
   * - north
     - ``out_valid``, ``out_sop``, ``out_eop``, ``out_data[63:0]``,
       ``out_credit``
     - spread evenly over the width, in that order

Power grid
----------

The grid has M1 and M2 rails under every row, M5 straps of 0.12 um and M6
straps of 0.288 um, both at a pitch of 5.4 um, and its pins are the M6
straps, so that the top joins them from M7. Signals route on M2 to M6.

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
too near the limit. The worst points lie in the lowest 20 um, among the tile
input registers, which are clocked in every cycle. The M5 straps take under
10% of the M5 tracks, which leaves more than 1,500 tracks for the 562 pins
of the spine edge.

Scan
----

After the floorplan every DFFHQN becomes an SDFH with its scan enable on
``scan_en``. After global placement the flops are split, west to east, into
four strips of equal count, one chain each. Each chain starts at its
``scan_in`` pin, climbs the west half of its strip in bands of ten rows and
comes down the east half to its ``scan_out`` pin. After stitching, a
buffer is put at every port that has none, the scan ports among them. The SDFH has only an inverted output, so every flop inverts the
chain. ``results/scan_chains.tsv`` lists the order.

.. list-table:: Chains
   :header-rows: 1

   * - chain
     - flops
   * - 0
     - 2,366
   * - 1 to 3
     - 2,367 each

``scan_en`` reaches 9,595 pins (the flops and the clock gates) through 372
buffers in 8 levels, which placement repair built after stitching.

Placement
---------

Placement is timing driven at the slow corner (SS, 0.63 V, 100 C) with the
functional constraints, 5% derates, 20 ps of setup uncertainty and ideal
clocks. The clock gates stay in the netlist.

.. list-table:: Results by stage
   :header-rows: 1

   * - stage
     - cells
     - cell area (um\ :sup:`2`)
     - utilization
     - worst setup slack
     - total negative slack
   * - floorplan, scan flops in
     - 15,942
     - 4,220
     - 67.9%
     - +44.3 ps
     - 0
   * - global placement, chains stitched
     - 17,581
     - 4,379
     - 70.4%
     - +14.1 ps
     - 0
   * - repair
     - 17,581
     - 4,379
     - 70.4%
     - +14.1 ps
     - 0
   * - detailed placement
     - 17,581
     - 4,379
     - 70.4%
     - +20.4 ps
     - 0
   * - clock tree, setup and hold repaired
     - 20,644
     - 4,725
     - 76.0%
     - +1.0 ps
     - 0

Up to detailed placement the clocks are ideal. From the clock tree on, the
port budgets count from the mean clock arrival and hold is repaired at the
fast corner with 3 ps in hand. The whole flow, from the RTL to the routed
GDS with the views, takes about a minute on 8 threads, and the router
leaves no DRC marker. On the routed tile, sign-off's slack and electrical
checks pass in both modes at every corner:

.. list-table:: Sign-off timing of the routed tile
   :header-rows: 1

   * - check
     - worst slack
   * - setup
     - +8.9 ps
   * - hold
     - +3.7 ps

After routing the cells are 99.8% RVT and 0.2% LVT, with no SLVT. Hold
buffers take 211 um\ :sup:`2`, 4.4% of the cell area.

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
