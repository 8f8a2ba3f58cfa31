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
     - shift-phase divider and clock multiplexers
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

The first synthesis at depth 2 gave 15,943 cells with 9,467 registers in the
tile, and 14,697 cells with 4,211 registers in the top's own logic, about half
of the earlier estimates of 38,000 and 25,000 (the register counts match). The
planned sizes are therefore 16,000 cells for a tile and 15,000 for the top.
With its scan flops the tile holds 4,220 um\ :sup:`2` of cells, which at 68%
starting utilization is an 81 um square.

The top is two rows of four tiles with 11.98 um channels and 6 um side
margins (372 um), and a spine of 86 um between the rows for the ingress, the
SRAMs and the schedulers, plus a band of 4 um of standard-cell rows along the
north and south edges for the egress port buffers (256 um). The die is 372 x
256 um, close to 3:2.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - item
     - placement
   * - tiles
     - north row tiles 0 to 3 (R0), south row tiles 4 to 7 (MX), west to east, so that every tile's row-bus edge faces the spine
   * - spine
     - ingress registers at the west edge, the 8 SRAMs in four columns of two, at least 50 um apart with their pins facing the schedulers, row launch registers on the spine's centre line, ``xbar_regs`` and test clocks at the east end
   * - edge bands
     - a few rows of standard cells between each tile row and the die edge, for the ``out_*`` buffers
   * - top pins
     - ``in_*`` west within the spine, ``out_*`` north above tiles 0 to 3 and south below tiles 4 to 7, AHB, test, ``clk`` and ``rst_n`` east
   * - tile inside
     - crosspoint *i* as a column above its row-bus pins, read selection and egress register in a band along the outer edge
   * - layers
     - tiles M1 to M6, top signals up to M7, M8 and M9 power only

Row bus *i* is launched beside its SRAM, so the farthest tile pin is up to about
280 um away, which fits one cycle with repeaters on M4 and M6 along the
spine.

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
     - the top's launch register and up to 280 um of repeated wire; the tile captures at its pin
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

Clocks and reset
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - sinks
   * - ``clk``
     - east pin, root at the spine's centre
     - the top's core registers and every tile's ``clk`` pin, through one multiplexer per tile pair and one for the top
   * - ``hclk``
     - east pin
     - the AHB side of ``xbar_regs``, through its own multiplexer
   * - ``test_clk``
     - east pin
     - the phase divider only
   * - ``shift_clk0`` to ``shift_clk3``
     - the divider's clock gates
     - in shift, phase 0 drives tiles 0 and 1 and every top register, phase 1 tiles 2 and 3, phase 2 tiles 4 and 5, phase 3 tiles 6 and 7

The divider is a ring of four registers on the falling edge of ``test_clk``,
held in reset while ``test_mode`` is low. Each phase is a ring bit gating
``test_clk`` through a clock gate, so every phase is low whenever
``test_clk`` stops low, and the multiplexers only switch while both their
inputs are stopped low. Each generated clock is created on its gate's output.

Both resets are released synchronously to their own clock at the pin. The
core reset is retimed by two registers in the top and one more in each tile.
The AHB side uses ``hresetn`` directly, so that it serves an address phase at
the first edge after release. Only the copies that cross into the other
domain pass a two-register synchronizer.

The SRAMs have a typical-only timing view. At the slow corner it is derated
by the kit's SS-to-TT ratio of flop clock-to-output (69 ps against 47 ps for
DFFHQNx1, a ratio of 1.47), so its 218 ps read becomes about 320 ps. These
figures are estimates. The SRAM clock pins hang on their own branch about 50
ps ahead of the scheduler registers, so that the register's clock-to-output
covers the macro's 50 ps hold. The read address comes from the head pointer
and beat counter, so only the read enable depends on the issue decision.

Clock gates drive 64 beat flops each. The gate wrapper uses ICGx4 and the
tree builder buffers below it to keep the 60 ps clock slew limit, and the
ungated port registers must stay within 30 ps of the mean arrival.

Test
----

Every register uses a synchronous reset, because the kit's scan flops have
none. Each tile has 4 chains and the top has 2 chains of its own registers,
34 in all, and every chain stays inside one shift phase, so no chain needs a
lockup latch. Chains are stitched in placement order and kept within 10% of
each other's length. The kit's scan flop has only an inverted output, so
chains invert from flop to flop.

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
