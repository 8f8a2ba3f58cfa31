Implementation plan
===================

Tetouan-Xbar is an 8x8 multicast buffered crossbar for the fabric chip's
three-stage Clos. Each of its 16 links moves one 64-bit beat per cycle at
1.5625 GHz (640 ps), so a 64-byte cell takes 8 cycles. It is hardened in
ASAP7 as two levels: eight copies of one column tile (``xbar_tile``), one per
output, and a top (``xbar``) that holds the ingress, the input queues, the
schedulers, the AHB-Lite registers and the test clocks. What the ports and
registers do is specified in the interface specification; this page covers
how it is built.

Data path
---------

Each input has an ingress stage, an input queue of 16 cells in one 1R1W
128x64 SRAM, and a scheduler. Each output has a column tile. Scheduler *i*
sends its head cell on row bus *i*, which reaches all eight tiles. Tile *j*
holds one crosspoint buffer of two cells for each input, and its round-robin
arbiter drains them onto egress link *j*.

.. list-table:: Pipeline from an issue decision
   :header-rows: 1

   * - cycle
     - where
     - what happens
   * - 0
     - top, scheduler
     - issue decision: credit check, residue update, head advance
   * - 1
     - top, SRAM
     - read address registered in the macro
   * - 2
     - top, spine
     - row launch register drives row bus *i*
   * - 3
     - tile, spine edge
     - tile input register captures every row bus
   * - 4
     - tile, crosspoint
     - beat 0 written into its slot
   * - 5
     - tile, arbiter
     - grant; the crosspoint credit leaves
   * - 6
     - tile
     - credit register at the tile pin; first read beat registered in the crosspoint
   * - 7
     - top
     - credit register in the top; egress register drives ``out_*``
   * - 8
     - top, scheduler
     - credit counter updated

The credit loop is 8 cycles against the 16 that the architecture allows, so
8 cycles are left for pipeline stages that placement may call for. A single
flow with two credits sustains one cell per 8 cycles: the second cell is
issued while the first is still in flight, and the first cell's credit is
back before the third decision.

The next cell for a slot reaches the tile at least 7 cycles after that slot's
grant (cycles 5 to 8 in the loop above, then cycles 0 to 4 of the next
issue), while the old cell is read one beat per cycle from the grant. Writes
therefore trail reads, and a slot can be refilled while it drains.

The egress read selection is split in two. Each crosspoint registers a 16-to-1
selection of its slots' beats, and the egress register takes an 8-to-1
selection of those. A single 128-to-1 selection of 64 bits, spread over the
tile's width, would not fit 640 ps at the slow corner with its wires.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - copies
     - content
   * - ``xbar_ingress``
     - top
     - 8
     - first register, framing check, port enable, credit return
   * - ``xbar_input_queue``
     - top
     - 8
     - SRAM wrapper, write pointer, 16-entry residue table
   * - ``xbar_scheduler``
     - top
     - 8
     - issue decision, 8 crosspoint credit counters, SRAM read sequence, row launch register
   * - ``xbar_regs``
     - top
     - 1
     - AHB-Lite slave on ``hclk``, handshake into ``clk``, registers and 16 cell counters
   * - ``xbar_test_clocks``
     - top
     - 1
     - shift-phase divider, clock multiplexers and the gates that forward the phases
   * - ``xbar_tile_input``
     - tile
     - 1
     - tile input registers and credit registers
   * - ``xbar_crosspoint``
     - tile
     - 8
     - two slots of eight beat registers behind 16 clock gates, slot state, read selection
   * - ``xbar_output_arbiter``
     - tile
     - 1
     - round robin, egress outstanding count
   * - ``xbar_egress``
     - tile
     - 1
     - 8-to-1 selection and egress register

SRAMs, clock gates, clock multiplexers and synchronizers stand behind
wrappers (``xbar_sram_128x64``, ``xbar_clock_gate``, ``xbar_clock_mux`` and
``xbar_sync``). The register file's shipped model has other ports than its
LEF, so the project keeps its own model, written from the LEF's pins.

Sizes
-----

The crosspoint depth is a package parameter (``XP_DEPTH``, 1 or 2). The tile
size is set by its flops.

.. list-table:: Tile registers at depth 2
   :header-rows: 1

   * - group
     - bits
   * - beat registers, 8 crosspoints x 2 slots x 8 beats x 64
     - 8,192
   * - registered read selection, 8 x 64
     - 512
   * - tile input registers, 8 x 67 row-bus bits plus configuration
     - 543
   * - egress register
     - 67
   * - slot state, arbiter, counts, credits
     - about 100
   * - total
     - about 9,400

Synthesis at depth 2, the top of its range, gives 15,943 cells with 9,467
registers in the tile and 14,652 cells with 4,211 registers in the top's own
logic (14,697 cells in the first run). That is about half of the earlier
estimates of 38,000 and 25,000 cells, while the register counts are as
planned. The planned sizes are therefore 16,000 cells for a tile and 15,000
for the top, and the sign-off limits allow twice that (32,000 and 30,000).

With its scan flops the tile holds 4,220 um\ :sup:`2` of cells. At 68%
starting utilization that needs a core of 6,206 um\ :sup:`2`, a square of
78.84 um on whole rows and sites, and a margin of 1.08 um on every side for
the pins makes the tile 81 x 81 um (6,561 um\ :sup:`2`).

.. list-table:: Die
   :header-rows: 1

   * - direction
     - parts
     - size
   * - width
     - four 81 um tiles, three 12 um channels, two 6 um side margins
     - 372 um
   * - height
     - two 81 um tile rows, the 86 um spine for the ingress, the SRAMs and
       the schedulers, two 4 um bands of standard-cell rows along the north
       and south edges for the egress port buffers
     - 256 um

The die is 372 x 256 um (95,232 um\ :sup:`2`), close to 3:2. Both outlines
are sign-off goals beside the size limits.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - item
     - placement
   * - tiles
     - north row tiles 0 to 3 (R0), south row tiles 4 to 7 (MX), west to east, so that every tile's row-bus edge faces the spine
   * - spine
     - ingress registers at the west edge, the 8 SRAMs in four columns of two, at least 50 um apart with their pins facing the schedulers, row launch registers beside their SRAMs (design review L3), the five clock multiplexers at the die centre, ``xbar_regs`` and the phase divider at the east end
   * - edge bands
     - a few rows of standard cells between each tile row and the die edge, for the ``out_*`` buffers
   * - top pins
     - ``in_*`` west within the spine, ``out_*`` north above tiles 0 to 3 and south below tiles 4 to 7, ``clk`` north in the channel between tiles 1 and 2, AHB, test (``scan_in[58:0]`` and ``scan_out[58:0]`` among them) and ``rst_n`` east
   * - tile inside
     - crosspoint *i* as a column above its row-bus pins, read selection and egress register in a band along the outer edge, ``clk`` pin at the middle of the spine edge
   * - layers
     - tiles M1 to M6, top signals and the clock trunk up to M7, M8 and M9 power only

The second revision launches row bus *i* from the spine's centre line near
the die centre. Its farthest pin is that of column 0 in tile 0 (or of column
7 in tile 3, and the same in the south row), 175 um along the spine and 43 um
across to the spine edge, about 220 um in all, against up to about 280 um
from a launch register beside its SRAM. The layout keeps the launch register
beside its SRAM: with all 592 launch registers between the two middle SRAM
columns, their fanout to the eight tiles could leave that gap only over the
SRAM columns, and the router did not close (design review L3). The 280 um
paths fit one cycle once their repeaters are sized for them, which the route
stage does for the last paths that miss.

The east edge carries 221 pins within the spine: the 95 pins of the AHB-Lite
port with ``hclk`` and ``hresetn``, the 118 scan pins, and ``rst_n``,
``test_clk``, ``test_mode``, ``scan_en`` and the four ``test_phase`` pins.

Port budgets
------------

Top port budgets are the specification's: ingress links and their credit
return 416 ps, egress links 290 ps, AHB-Lite 1.0 ns, each outside the block
and counted from the mean clock arrival. The tile's budgets follow from the
top's paths to and from its pins.

.. list-table:: Tile port budgets (outside the tile)
   :header-rows: 1

   * - ports
     - budget
     - reason
   * - ``row_*``, ``cfg_*``, ``rst_n`` in
     - 420 ps
     - the top's launch register and up to about 220 um of repeated wire; the tile captures at its pin
   * - ``xp_credit``, ``stat_cell_sent`` out
     - 420 ps
     - the same wire back to the top's credit register
   * - ``out_valid``, ``out_sop``, ``out_eop``, ``out_data`` out
     - 390 ps
     - the 290 ps egress budget plus 100 ps for the top's buffer and wire to the die edge
   * - ``out_credit`` in
     - 390 ps
     - the same, inbound

Every tile port is registered at the pin, so 220 ps (row bus) and 250 ps
(egress) remain inside the tile for the pin's wire, the buffer and the
register's setup or clock-to-output.

Ingress and reset window
~~~~~~~~~~~~~~~~~~~~~~~~

The ingress links and ``rst_n`` may change as late as 416 ps after the mean
clock arrival and as early as that arrival, and sign-off keeps the hold
check on every clocked input in both modes. Each of these paths must fit the
hold cells that FF asks for into the setup window that SS leaves, so the
window is counted in SS picoseconds, with the flop's setup and hold times.

.. list-table:: Setup window of an ingress path at SS
   :header-rows: 1

   * - item
     - ps
   * - cycle
     - 640
   * - outside the block
     - -416
   * - setup uncertainty
     - -20
   * - derates, 5% on each side of a 380 ps mean arrival
     - -38
   * - port register from the mean arrival
     - -10
   * - left for the port buffer, the wire, the flop's setup and the hold cells
     - 156

About 100 ps of it is left for hold cells. At FF the hold check asks for the
derates on the clock latency that the reference and the port register do
not share, the register's distance from the mean arrival, 8 ps of
uncertainty and the flop's hold time of about 15 ps. With a mean arrival of
220 ps at FF, and in shift with the phase-0 ports timed against the
forwarded ``test_phase[0]``, about 40 ps of hold is left to mend on each
path. The kit's tables give hold cells and buffers alike about 2 ps at SS for
each picosecond at FF at one slew and load, 2.2 with the derates, so those
40 ps cost about 90 ps of the 100 ps window. The margin is small, and every
item of the list below counts.

- The clock tree below cuts the latency, the port registers' distance from
  the mean and the shift latency.
- Hold on port paths is mended with the cells that cost the least SS delay,
  and the least area, per picosecond of FF delay. The first layout's paths
  show 3.4 ps at SS for each picosecond at FF, so the hold repair's choices
  (the cell, the slew of chained cells at SS and detours) are read first to
  find where the difference goes.
- In shift, the ports that phase 0 serves are timed against the forwarded
  phase ``test_phase[0]``, as the chains are, because a port on a divided
  clock gets that clock or its phase at the boundary.
- The tile's insertion delay is brought down from about 190 ps at SS where
  its tree allows, because every picosecond of it is clock latency at the
  top.

No gate is put ahead of the ingress registers. With ``test_mode`` held by
case analysis, such a gate would remove the ports' hold check in shift,
which sign-off keeps on every clocked input. Without the case analysis it
gains nothing, and in capture it would block those pins.

In the first layout the ingress and reset paths needed about 80 ps of hold
at FF in shift (10% of 316 ps, 25 ps to the reference register, 8 ps of
uncertainty and about 15 ps of hold time). That took six hold buffers, about
270 ps at SS, and the top missed setup at SS by up to 167 ps on 650
endpoints (run 16).

Clocks and reset
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - sinks
   * - ``clk``
     - north pin in the channel between tiles 1 and 2, trunk to the root at the die centre
     - the top's core registers and every tile's ``clk`` pin, through one multiplexer per tile pair and one for the top, all five at the root
   * - ``hclk``
     - east pin
     - the AHB side of ``xbar_regs``, through its own multiplexer, whose shift input is the top's core clock
   * - ``test_clk``
     - east pin
     - the phase divider only
   * - ``shift_clk0`` to ``shift_clk3``
     - the divider's clock gates
     - in shift, phase 0 drives tiles 0 and 1 and every top register, the AHB side included, phase 1 tiles 2 and 3, phase 2 tiles 4 and 5, phase 3 tiles 6 and 7, and each phase is forwarded on ``test_phase``

Clock distribution
~~~~~~~~~~~~~~~~~~

``clk`` enters at the north edge, in the 12 um channel between tiles 1 and
2, and one trunk runs 128 um down that channel on M7 to the root at the die
centre, between SRAM columns 1 and 2. The top's multiplexer and the four
tile-pair multiplexers stand side by side at the root, so every sink passes
exactly one multiplexer at one place. From the root the tile-pair branches
form an H: 93 um east or west along the spine to the middle of each pair,
then 46.5 um to the middle of each tile and 43 um across to its clock pin,
which sits at the middle of the tile's spine edge. Every tile pin is thus
182.5 um of wire from the root.

The top's registers get an H or fishbone of their own along the spine from
the top's multiplexer. The top's tree takes BUFx4 to BUFx24, and as released
has BUFx10 and BUFx12f leaves. The tile's takes only BUFx6f, BUFx12f, BUFx16f
and BUFx24, with BUFx16f leaves, since BUFx4, BUFx8 and BUFx10 were slower at
its loads. The top keeps the wider set, with which release 1.x met its clock
targets; a narrower set has not been tried there. The top's branch is deeper
by the tile's insertion delay, so that the tiles and the top track each other
from SS to FF. No chain of more than a few buffers levels one branch with
another. The shift phases and ``hclk`` reach the root on routes of their own.
Their latency matters less, since the phases are 1.25 ns apart.

.. list-table:: Clock targets
   :header-rows: 1

   * - figure
     - target
   * - mean arrival over the top's registers at SS
     - at most 380 ps
   * - tile registers from that mean, at SS and at FF
     - within 10 ps
   * - port registers from the mean, in both modes at both corners
     - within 10 ps
   * - shift latency at FF
     - within 40 ps of the functional latency

The first layout had ``clk`` at the east pin and all five multiplexers at the
east end of the spine, about 370 um from the western tiles, and it levelled
the top's registers with the registers inside the tiles (190 ps behind their
pins) by chains of buffers sized at FF. That gave a mean arrival of 456 ps at
SS and 261 ps at FF (316 ps in shift), a spread of 396 to 525 ps over the
top's registers and port registers up to 25 ps from the mean. The tiles,
levelled at FF only, ran 20 to 40 ps off the top at SS, which the row buses
and the egress ports lost, and the ingress hold buffers took 8.6% of the
top's cell area against 7%.

The SRAMs have a typical-only timing view. At the slow corner it is derated
by the kit's SS-to-TT ratio of flop clock-to-output (69 ps against 47 ps for
DFFHQNx1, a ratio of 1.47), so its 218 ps read becomes about 320 ps. These
figures are estimates. The SRAM clock pins hang on their own branch about 50
ps ahead of the scheduler registers, so that the register's clock-to-output
covers the macro's 50 ps hold. The read address comes from the head pointer
and beat counter, so only the read enable depends on the issue decision.

Clock gates drive 64 beat flops each. The gate wrapper uses ICGx4, and the
tile's clock-tree step swaps each beat-register gate for the low-threshold
ICGx8DC, which drives its leaf buffers directly; with the tree's fast
low-threshold buffers this takes the tile's insertion delay at SS from about
191 ps to about 171 ps (run 21). Inside the
tile the ungated port registers must stay within 30 ps of the tile's mean
arrival.

Test clocks
~~~~~~~~~~~

The divider is a ring of four registers on the falling edge of ``test_clk``,
held in reset while ``test_mode`` is low. The ring clears to zero rather than
to phase 0, so no phase runs while ``test_mode`` is low, and its feedback
(a one enters only while bits 0 to 2 are zero) starts it from zero and drops
any extra bit within four cycles. Each phase is a ring bit gating
``test_clk`` through a clock gate, so every phase is low whenever
``test_clk`` stops low, and the multiplexers only switch while both their
inputs are stopped low. Each generated clock is created on its gate's output.

Each phase is forwarded on ``test_phase[j]`` by a clock gate behind its
multiplexer, on ``core_clk`` for phase 0 and on ``tile_clk[j]`` for the
others, enabled by ``test_mode`` and ``scan_en``. ``test_phase[j]`` thus
pulses with phase *j* only while shifting, and stays low in capture. In the
layout each gate's clock is taken from the tree of the registers that its
phase clocks, so that the tester's pin follows them. The AHB side's
multiplexer takes ``core_clk`` as its shift input, so in shift the AHB
registers, which share the top's chains, hang on the top's tree with the
rest of phase 0.

Resets
~~~~~~

Both resets are released synchronously to their own clock at the pin. The
core reset is retimed by two registers in the top and one more in each tile.
The AHB side uses ``hresetn`` directly, so that it serves an address phase at
the first edge after release. Only the copies that cross into the other
domain pass a two-register synchronizer.

Test
----

Every register uses a synchronous reset, because the kit's scan flops have
none. Each tile has 7 chains and the top has 3 chains of its own registers,
59 in all. Tiles 2j and 2j+1 shift on phase *j*, 14 chains a phase, and the
top's three chains on phase 0, so every chain stays inside one shift phase
and no chain needs a lockup latch. Chains are stitched in placement order and
kept within 10% of each other's length. The kit's scan flop has only an
inverted output, so chains invert from flop to flop.

A tile has 9,467 scan flops and the top 4,207 (the four ring registers of the
divider stay out of the chains), a ratio of 2.25, so the chain counts must
stand in about that ratio. The spread below is the longest chain's excess
over the shortest, as the chain check measures it.

.. list-table:: Chain counts
   :header-rows: 1

   * - chains in a tile and in the top
     - flops in a chain, tile and top
     - spread
     - chains in all
   * - 4 and 2
     - 2,366 to 2,367 and 2,103 to 2,104
     - 12.6%
     - 34
   * - 5 and 2
     - 1,893 to 1,894 and 2,103 to 2,104
     - 11.1%
     - 42
   * - 7 and 3
     - 1,352 to 1,353 and 1,402 to 1,403
     - 3.8%
     - 59

Seven and three are the fewest chains within 10%, and they cut a shift from
2,367 to 1,403 cycles. The 59 chains take 118 pins, ``scan_in[58:0]`` and
``scan_out[58:0]``, on the east edge, and each tile has ``scan_in[6:0]`` and
``scan_out[6:0]`` on its spine edge.

Power
-----

.. list-table::
   :header-rows: 1

   * - level
     - grid
   * - tile
     - M1 and M2 rails, M5 and M6 straps, supply pins on M6
   * - top
     - M1 and M2 rails in the spine and edge bands, M5 and M6 straps, M7 straps over the whole die landing on the tile pins, wide M8 and M9 straps on every bump row and column

The bump array has a 50 um pitch over the whole die, with VDD and VSS
alternating in a checkerboard, and sign-off feeds each rail only at its own
bump sites. The limit of 3% at 1.25 times each mode's peak is 2.4% at the
measured peak. It is shared as 1.9% in the top and 0.5% inside a tile, since
the drops of the two levels add. The top takes the larger share because each
rail has a bump only every 71 um and the spine draws about 1.8 W/mm\ :sup:`2`.

The functional peak is all eight inputs broadcasting back to back, with each
SRAM taken at 3 mW. The activity comes from the opening burst of that load,
when every crosspoint is empty and all eight row buses stream at once; the
sustained load keeps only one row bus busy at a time. The shift peak is every
chain shifting random patterns through the four phases.

Release 2.0: the 1.75 GHz speed grade
-------------------------------------

A fabric link of 112 Gb/s at 64 bits a cycle needs 1.75 GHz. Release 2.0 is
release 1.1's crossbar, drop counters included, laid out again at a core
period of 571 ps. It is a drop-in for release 1.1: the top keeps the
outline, ports, pin shapes and pin order, and the tile keeps its 81 um
outline. Everything else that the specification fixes stands, and the RTL
is release 1.1's. The grade's files and make targets are described in
``grades/1750/README.rst``, and its sign-off configurations are
``signoff/xbar_tile_1750.toml`` and ``signoff/xbar_1750.toml``.

Budgets
~~~~~~~

The top's port budgets are the specification's, about 65% of the period on
the ingress links and 45% on the egress links. The tile's egress budget is
the top's plus 100 ps for the top's buffer and wire to the die edge, as in
release 1.x. The row-bus budget was a wire figure in release 1.x (the top's
launch register and about 220 um of repeated wire); the grade keeps its
share of the period, 375 ps, which takes 45 ps from the top's side of the
row bus. The top is timed against the tile's own timing model, so that
split is checked at the top's sign-off. The scan ports keep half the period.

.. list-table:: Port budgets at 571 ps (outside the level)
   :header-rows: 1

   * - ports
     - release 1.x
     - release 2.0
   * - top ``in_*``, ``rst_n``
     - 416 ps
     - 371 ps
   * - top ``out_*``
     - 290 ps
     - 257 ps
   * - top ``ahb_*``
     - 1.0 ns
     - 1.0 ns
   * - tile ``row_*``, ``cfg_*``, ``rst_n``, ``xp_credit``, ``stat_cell_sent``
     - 420 ps
     - 375 ps
   * - tile ``out_*``
     - 390 ps
     - 357 ps
   * - tile ``scan_*`` in ``func``
     - 320 ps
     - 286 ps

The grade's period and budgets are set in ``constraints/xbar_1750.sdc`` and
``constraints/xbar_tile_1750.sdc``, which the flow and sign-off read ahead of
the release's constraint files.

Ingress window
~~~~~~~~~~~~~~

At 571 ps the window inside the ``in_*`` pins shrinks from 224 to 200 ps, so
the first ingress registers start about 22 ps short of release 1.x's +2.1 ps
(design review G1). Only the derated part of the clock paths scales with
latency. The levers are taken in this order:

- The first ingress and reset registers and the ingress credit registers
  are SDFHx1 in SLVT, whose setup time at SS is the shortest of the scan
  flops (12 ps on the worst ingress path, against 22 ps for SDFHx1 in LVT
  and about 29 ps for SDFHx2).
- Both clock trees are built of SLVT buffers, which are about 15% faster
  than LVT at SS, and every clock buffer of the top is SLVT, so that the
  tiles and the top track from SS to FF.
- The routed ECO swaps hold cells on the port paths for faster twins where
  FF leaves the slack.

The first grade top (run 60, LVT trees) missed setup on 552 ingress ends by
up to 21 ps before its ECO. Its worst path spent 62 ps between the mean
arrival's late clock (417 ps) and the port register's early clock (356 ps),
41 ps on the port wire and buffer, 42 ps on two hold buffers, 22 ps of setup
time and 20 ps of uncertainty. With the SLVT trees and port registers the
mean arrival came to about 330 ps at SS, and the ingress ends met setup
with 6.6 ps or more before any other class was closed (run 64).

Clock targets
~~~~~~~~~~~~~

.. list-table:: Clock targets of release 2.0
   :header-rows: 1

   * - figure
     - release 1.x
     - release 2.0
   * - mean arrival over the top's registers at SS
     - at most 380 ps
     - at most 330 ps
   * - tile registers from that mean, at SS and at FF
     - within 10 ps
     - within 10 ps
   * - port registers from the mean, in both modes at both corners
     - within 10 ps
     - within 10 ps
   * - shift latency at FF
     - within 40 ps of the functional latency
     - within 40 ps of the functional latency

The mean arrival is derived as release 1.0's was. At 380 ps it left about
100 ps at SS for the ingress hold cells. The grade's window is 24 ps
shorter, and SDFHx1 SLVT returns about 12 ps of it against the SDFHx2 that
release 1.x's repairs gave some port registers (about 10 ps against SDFHx1
LVT). Each picosecond of mean
arrival costs about 0.1 ps of derate and 0.14 ps of hold cells, so the other
12 ps take the target to 330 ps. The balance, port and shift targets do not
depend on the period.

The top's tree is deepened at its root until its registers meet the tiles'
on the tree stage's estimated wires, as in release 1.x. Since no faster twin
is left for the routed ECO to level the two by, the top is aimed ahead of
the tiles by the delay that routing adds to its tree alone: 18 ps at SS and
12 ps at FF, from run 62. The tiles' branch runs on long M6 and M7 wires,
whose delay does not scale from SS to FF, so with the top's branch mostly
buffers the tiles come 3 ps behind the top's mean at SS and 14 ps at FF
(run 68). That misses the 10 ps target at FF, and no stage count meets it
at both corners (design review H2). Spacing the tiles' H nets from their
neighbours by a non-default rule brought the two top pairs within the
target at both corners, but the router's detours on the two bottom pairs
spread the tiles over 11 ps and more at FF (runs 73 to 76, design review
I2), so run 77 keeps run 68's clock structure.

In shift the phases follow each other 1,250 ps apart, and a path from one
phase into a later one must hold by more than that. The top's ECO times
these crossings with 1,258 ps of hold uncertainty between each phase and
every later one (``constraints/xbar_1750.crossings.sdc``), so that its hold
pass pads a short one, and it swaps the four phase gates as one so that they
keep one flavour.

What changed from release 1.x
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - run
   * - SLVT clock trees at both levels, and every clock buffer of the top
     - lower latency, and the top's registers tracking the tiles' from SS
       to FF; with LVT root stages the top ran 37 ps behind the tiles at SS
       and 4 ps at FF
     - 62, 64, 66
   * - SDFHx1 SLVT first ingress, reset and credit registers
     - the shortest setup time, and a short clock-to-output for the credits
     - 63
   * - repairs before the top's ECO kept off SLVT
     - left free, setup repair put 4,000 new buffers in SLVT and the top came
       to 32% SLVT, over the limit of 25%; kept off, 3.8%
     - 64
   * - threshold-swap ECO on the routed tile
     - the tile's last picoseconds of setup, with no stages and a fixed outline
     - 61
   * - tile M5 straps at 2.16 um instead of 2.7 um
     - with the SLVT tree the tile dropped 0.52% at the functional peak
       against 0.5%; with the closer straps 0.38%
     - 65
   * - the ECO times the phase crossings and swaps the four phase gates
       as one
     - the egress credits into tiles 6 and 7 held by 1,244.1 ps into phase
       3, against the 1,250 ps between phases; after, 1,252.0 ps
     - 68, 77
   * - no RTL change
     - the grade closed without a stage, so no grade patch exists
     -
