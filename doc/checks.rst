Project checks
==============

Sign-off judges each level of the crossbar on its own, with the tiles seen
from the top only through their abstract and timing views. The checks on this
page cover what it leaves out: the scan chains in simulation and in the
netlist, the state after reset, timing across the hierarchy, the threshold
and hold-buffer shares, the clock figures, the drop in shift and the
equivalence proof that CI runs. They read the final layouts in
``build/xbar_tile/results/`` and ``build/xbar/results/``, and write to
``build/checks/``. ``tools/README.rst`` names the tools behind them.

Running the checks
------------------

Run every check on both levels with:

.. code-block:: sh

   make own-checks

Each check is also a target of its own, and ``OWN_LEVELS=xbar_tile`` limits
it to the tile while the top has no final layout. The checks run on 4
threads (``OWN_THREADS``). Every check prints its figures and ends with a
line that holds ``PASS`` or ``FAIL``. It exits non-zero on a failure and on
any tool, file or report that is missing or cannot be read, so a check that
could not run never passes.

.. list-table:: Checks
   :header-rows: 1

   * - target
     - what it judges
     - limit
   * - ``equivalence LEVEL=...``
     - the last netlist of the level's flow against its RTL
     - proof found (exit 0); no answer within ``EQ_BUDGET_S`` fails
   * - ``scan-sim``
     - shift, capture and shift again through every chain in simulation
     - every flop and every bit out as expected; one clock edge a shift
   * - ``four-state``
     - the control outputs after the resets, from an unknown start
     - no unknown value once reset has acted
   * - ``flat-timing``
     - setup and hold of the top with the tile netlists inside
     - no negative slack at SS and FF, in ``func`` and ``shift``
   * - ``slvt-share``
     - SLVT cells among the standard cells of each level
     - at most 25%
   * - ``hold-buffers``
     - area of the hold buffers among the standard cells of each level
     - under 7%
   * - ``chains``
     - length, order and shift phase of every chain in the final netlists
     - lengths within 10% of each other
   * - ``clock-figures``
     - utilization, clock arrival and skew per level, clock and corner, and
       the tiles' registers timed inside the top
     - the clock limits under Clock figures
   * - ``shift-ir``
     - static drop at the shift peak
     - 0.5% in the tile, 1.9% in the top

Equivalence
-----------

``make equivalence LEVEL=xbar_tile`` (or ``LEVEL=xbar``) proves the last netlist
of the level's flow equal to the level's RTL. The last netlist is the newest
of ``final.v``, ``6_final.v`` and the layout databases of the clock tree,
routing and placement stages, so in CI it is the one that the flow has just made. A
netlist from a database is written by the router, with any net that carries
a port's name without reaching that port renamed, since the Verilog writer
would otherwise join the two.

The scan enable is held at 0, and the scan outputs are taken off the RTL and
off a copy of the netlist, because the RTL ties them to zero and the chains
are stitched only in the layout. Every clock of the level's design
description is listed, and with more than one clock the check of glitches on
clocks and resets is off. The tiles and memories are compared at their pins.
The checker runs in the real folder under ``build/checks/equivalence/``, with its
inputs one folder below, because it refuses paths through the build link. It
does not cover the scan paths, test mode with the scan enable high, glitches
on clocks or resets of the top, and the tile contents from the top's run.

Scan shift
----------

``make scan-sim`` simulates the final netlists with the kit's cell models,
in four states from an unknown start. The tile runs alone with its seven
chains, shifted by its ``clk`` at 200 MHz. The top runs with the tile netlist
in all eight places, and its 59 chains are shifted by the four phases that
the design makes from ``test_clk``, after the divider has been cleared with
``test_mode`` low. The chain counts come from the RTL package (``xbar_pkg``),
and the run stops at once when the testbench drives another number of scan
ports than the design has. ``SCAN_BENCH`` names another testbench for the
run. One run does the following:

#. It shifts a random pattern into every chain, as many shifts as the
   longest chain has flops, and checks every flop's content. The kit's scan
   flop has only an inverted output, so the value at position *i* is
   inverted *i* + 1 times.
#. It lowers ``scan_en`` with every clock stopped, pulses ``clk`` (and
   ``hclk`` at the top) once, and checks that each flop whose clock pin rose
   took its data and that each flop behind a closed clock gate kept its
   value.
#. It shifts a second pattern in while the capture comes out, and checks
   every bit on ``scan_out``.

Every chain's clock must give exactly one edge a shift and one in the
capture, and every shift clock, ``test_phase`` included, must be low
whenever ``test_clk`` is stopped and while ``scan_en`` changes. This covers
the design review's finding that a stopped divider could leave a phase high
and give a tile pair an extra edge. The flop order comes from
``scan_chains.tsv``. The run covers neither timing nor the functional
content of the capture beyond each flop's own data pin. Captured values that
are unknown, such as read data of an unwritten memory, must come out unknown
and are counted in the last line.

Reset from an unknown state
---------------------------

``make four-state`` runs three short simulations in four states: the top RTL
with the tile RTL, the tile netlist alone, and the top netlist with the tile
netlists. Every register starts unknown. ``rst_n`` is held for 16 ``clk``
cycles and ``hresetn`` for 4 ``hclk`` cycles, their minimum lengths, while
valids, starts and ends of cells and credits are low and every data input,
address and ``scan_in`` is unknown. From the fourth ``clk`` edge (the second
for the tile alone, which retimes its reset once) ``in_credit``,
``out_valid``, ``out_sop``, ``out_eop`` and every tile's ``xp_credit`` and
``stat_cell_sent`` are checked in every cycle, and ``ahb_hreadyout`` and
``ahb_hresp`` in every ``hclk`` cycle from the first edge, for 64 cycles after
the release. The RTL run is optimistic where a condition is unknown, which is
why the netlists run too. ``FOUR_STATE_RUNS`` selects the runs.

Flat timing
-----------

``make flat-timing`` links the top's final netlist with the tile's final
netlist in all eight places, reads the top's parasitics and each tile copy's
under its own instance, and times the top's constraints with the clock tree
as built. Each mode and corner runs in a session of its own, since one corner
loaded at a time keeps the latencies of the generated clocks apart. The
constraints count port budgets from the mean arrival at every register,
which now includes the tiles' registers. The check fails on negative setup
or hold slack, and on any net without parasitics. The worst paths are in
``build/checks/flat/``. It does not cover the typical corner, signal
integrity or the memories' missing corners beyond their derates.

Cell shares
-----------

``make slvt-share`` and ``make hold-buffers`` read each level's final
netlist. Only standard cells count: the top's tiles and memories are left
out, and each tile is counted once at its own level. The threshold flavour
is read from the cell name. Hold buffers are the instances that the hold
repair names ``hold`` followed by a number, and the delay cells that a
functional ECO puts on each side of a new scan flop (``scan_delay_`` and
``scan_delay_out_`` followed by a number, after the ECO's prefix); each must
be a buffer. Area
comes from the cells' LEF sizes.

Chains
------

``make chains`` traces every chain through the final netlists, from
``scan_in`` through buffers and inverters to each flop's scan input and on to
``scan_out``, and compares the order with ``scan_chains.tsv``. The counts
come from the RTL package: ``TILE_CHAINS`` chains in each of the ``PORTS``
tiles and ``TOP_CHAINS`` in the top, ``SCAN_CHAINS`` in all (7, 8, 3 and
59). The tile's scan ports and chain list must hold chains 0 to
``TILE_CHAINS`` - 1, and the top's ports must number ``SCAN_CHAINS``.

At the top the check also finds that ``scan_in[7t+c]`` and
``scan_out[7t+c]`` reach chain *c* of tile *t* alone, and that the top's own
chains are the last ports, 56 to 58. Each flop's clock is followed back
through buffers, clock gates and the clock multiplexers on their shift input
to a phase gate of the divider: tiles 2j and 2j+1 must be on phase *j*, so
that each phase shifts 14 tile chains, and the top's three chains on phase 0.
Placement order is judged by the mean distance between neighbours in a
chain, which must stay within twice the mean flop spacing (the tile's area,
or the top's die, over its flops). All chains of a level must lie within 10%
of each other's length: the tile's seven, and at the top all 59, each tile
chain counted in every tile.

``make check-floorplan`` holds the placed layouts to the same counts, taken
from the level's ports: one chain for each tile ``scan_in`` port, and at the
top as many as its ports leave over the tiles' pins. At the top it balances
the top's three chains against the tile's chain list in every tile.

Clock figures
-------------

``make clock-figures`` times each level's final netlist with its parasitics
and its constraints, with the clock tree as built, at SS and FF in ``func``
and ``shift``. A register's arrival is taken at its clock pin, midway between
the early and the late arrival, and only edge-triggered registers count.
Memories, the tiles as the top sees them and the registers that drive a
clock (the phase divider and the clock gates) are left out. For each level
the check reports the utilization of the final layout, and for each clock,
corner and mode the number of registers, their least, mean and most arrival
and the skew between them. At the top it also reports the arrival at each
tile's clock pin.

The top's registers are split into the core and the AHB side. The AHB side
holds every register clocked through the AHB multiplexer, which the check
finds by following the tree from the multiplexer's output. The timer lists
those registers under ``clk`` as well, because the case analysis on the
multiplexer's select does not hide them from its register query. In
``func`` the core is measured on ``clk`` and the AHB side on ``hclk``. In
``shift`` both are measured on ``shift_clk0``.

The registers inside the tiles are measured in two more sessions, one at SS
and one at FF in ``func``. Each links the top's netlist with the tile
netlist in all eight places and reads the top's parasitics and each tile
copy's under its own instance, as the flat timing check does. The tile
registers' arrival is then the one through each tile's own tree, not the
estimate of the tile's timing view. The check reports each tile's mean and
the spread of the eight means.

A port register is one that an input port reaches or that reaches an output
port. It is judged against the mean arrival of its clock over the core
registers, so that in ``shift`` the AHB side is judged against the core. The
AHB side's registers on ``hclk`` are judged against their own mean, since
``hclk`` clocks no core register.

.. list-table:: Clock limits
   :header-rows: 1

   * - figure
     - limit
     - reason
   * - mean arrival of ``clk`` at the top's core registers, SS, ``func``
     - at most 380 ps
     - The ports count their budgets from the mean arrival, so a later mean
       asks for more hold at FF on the ingress and reset ports. At 380 ps
       about 100 ps is left at SS for their hold cells.
   * - each tile's mean against the top's core mean, SS and FF, ``func``
     - within 10 ps
     - The row buses and the egress links are one-cycle paths between the
       top's registers and the tiles', so an offset is lost from setup at
       one end and from hold at the other.
   * - the top's port registers against the mean, SS and FF, both modes
     - within 10 ps
     - A port register away from the mean loses that much of its budget.
   * - the tile's port registers against its mean, SS and FF, both modes
     - within 30 ps
     - The ungated port registers sit above the levels of the tree below the
       clock gates (Design review, R8).
   * - mean of ``shift_clk0`` against that of ``clk`` at the top's core
       registers, FF
     - within 40 ps
     - The derates act on the whole latency, so the ports' hold at FF in
       shift grows with a shift latency beyond the functional one.

The limits are make variables in ``scripts/own.mk`` (``CLOCK_TOP_MEAN_LIMIT``,
``CLOCK_TILE_BALANCE_LIMIT``, ``CLOCK_TOP_PORT_LIMIT``,
``CLOCK_TILE_PORT_LIMIT`` and ``CLOCK_SHIFT_LATENCY_LIMIT``). The check ends
with one line for each figure, with its value, its limit and ``PASS`` or
``FAIL``, and names the worst register below a port figure that fails. It
fails on a figure over its limit and on any figure that it could not
measure: a missing file, clock or multiplexer pin, a clock net without
parasitics, a register that two clocks reach, a clock without registers or
a line it cannot read. ``OWN_LEVELS`` limits it to one level. The session
logs are in ``build/checks/clock/``.

Drop in shift
-------------

``make shift-ir`` first simulates a window of 24 shifts on the final netlist
from a random start state, with every chain shifting random data on its own
phase, which is the shift peak. It then reads that activity at the typical
corner (0.7 V), reports the power, and solves both rails with the kit's
layer resistances. The tile is fed along its M6 supply pins, and the top at
its own bump sites from ``build/xbar/bumps/``, with each tile given the shift
power of the tile's run. The drop must be at most 0.5% in the tile and 1.9%
in the top. Current density is not judged, and the memories draw only what
their views give for the activity. The bump files give every square the
supply voltage, so the check holds the VSS squares at 0 V itself. It writes
the voltage of every node to ``build/checks/ir/LEVEL/``, which ``make
ir-maps`` draws (*Hand-off to chip integration*, section IR drop).

Sign-off can compute this drop itself from a second configuration of the
same design with ``[power] mode = "shift"`` and a workload that shifts. That
needs a bench run that holds ``test_mode`` and ``scan_en`` high, runs
``test_clk`` at 1.25 ns and shifts random data into every ``scan_in``, and a
power window inside it. Until that run exists, this check stands in.

Results
-------

The figures below were measured in run 36, on the layouts that ``make
signoff`` built from a clean checkout, with the levels' final netlists,
layouts and parasitics. Every check passed.

.. list-table:: Tile
   :header-rows: 1

   * - check
     - figure
     - verdict
   * - equivalence
     - proved
     - pass
   * - scan shift
     - 7 chains of 1,352 and 1,353 flops; 1,595 flops captured, the rest
       held by their clock gates, none unknown
     - pass
   * - reset from an unknown state
     - 78 checks, one a cycle
     - pass
   * - SLVT share
     - 0 of 19,810 cells
     - pass
   * - hold buffers
     - 1,594 buffers, 143.5 um\ :sup:`2`, 3.02% of 4,757.7 um\ :sup:`2`
     - pass
   * - chains
     - 7 in list order, all on ``clk``, 1,352 and 1,353 flops
     - pass
   * - utilization
     - 76.5% of the rows in cells
     -
   * - clock at SS
     - insertion 173.7 to 183.5 ps (mean 178.8), skew 9.8 ps, port
       registers within 4.4 ps of the mean
     - pass
   * - clock at FF
     - insertion 102.1 to 110.7 ps (mean 106.8), skew 8.6 ps, port
       registers within 3.9 ps of the mean
     - pass
   * - drop in shift
     - 6.30 mW; VDD 0.50 mV (0.072%), VSS 0.47 mV (0.067%)
     - pass

.. list-table:: Top
   :header-rows: 1

   * - check
     - figure
     - verdict
   * - equivalence
     - proved, tiles and memories at their pins
     - pass
   * - scan shift
     - 59 chains of 1,352 to 1,403 flops; 16,199 flops captured, 64 of
       them unknown, one edge a shift on every chain
     - pass
   * - reset from an unknown state
     - 96 checks on the top netlist and on the RTL
     - pass
   * - flat timing, ``func``
     - setup +4.6 ps at SS, +89.9 ps at FF; hold +23.7 ps at SS, +1.4 ps
       at FF
     - pass
   * - flat timing, ``shift``
     - setup +105.4 ps at SS, +343.4 ps at FF; hold +19.7 ps at SS,
       +2.5 ps at FF
     - pass
   * - SLVT share
     - 11 of 29,209 cells (0.04%), all from the timing ECO
     - pass
   * - hold buffers
     - 2,326 buffers, 191.9 um\ :sup:`2`, 5.13% of 3,739.8 um\ :sup:`2`
     - pass
   * - chains
     - all 59 in list order and on their phases; lengths 1,352 to 1,403,
       3.8% apart
     - pass
   * - utilization
     - 12.8% of the rows in cells, 61.5% of the die in cells, taps and
       macros
     -
   * - clock ``clk`` at SS
     - mean arrival 364.2 ps (insertion 286.3 to 369.9 ps); tiles' registers
       -6.4 to +6.0 ps from the mean; port registers within 6.7 ps
     - pass
   * - clock ``clk`` at FF
     - mean arrival 225.5 ps (170.3 to 231.7 ps); tiles' registers -1.7 to
       +8.0 ps from the mean; port registers within 5.8 ps
     - pass
   * - shift latency at FF
     - 263.6 ps, 38.1 ps over the functional mean
     - pass
   * - clock ``hclk``
     - skew 1.9 ps at SS and 2.1 ps at FF, port registers within 1.1 ps
     - pass
   * - drop in shift
     - 66.6 mW with each tile at its own shift power; VDD 3.37 mV (0.48%),
       VSS 3.35 mV (0.48%)
     - pass

Flat timing and the clock figures failed on the layouts before the ECO's
clock pass (runs 29 and 33): in run 33 the top's registers ran 31 ps behind
the tiles' at SS on the routed wires, and flat timing, which counts the port budgets from the mean
arrival of all registers, tiles included, read the ports that far off. The
ECO's clock pass closed both (*Implementation flow*, Final wires and the
ECO).

Bad inputs
----------

Each check is shown to fail on a faulty input with the target of its name
followed by ``-bad``, or all at once with ``make own-checks-bad``. The faulty
netlists are written under ``build/checks/bad/`` by
``scripts/own/corrupt_netlist.py``, and the other inputs lie in
``tests/cases/``.

.. list-table:: Faulty inputs
   :header-rows: 1

   * - target
     - input
   * - ``equivalence-bad``
     - a tile netlist with one AND2 turned into an OR2
   * - ``scan-sim-bad``, ``chains-bad``
     - a tile netlist in which one flop's scan input skips its neighbour
   * - ``scan-sim-phase-bad``
     - the top's last netlist with tile pair 1 clocked by ``test_clk``
       itself in shift, which gives that pair four edges a shift
   * - ``four-state-bad``
     - a tile netlist whose retimed reset is tied high
   * - ``flat-timing-bad``
     - tile netlists without their hold buffers
   * - ``slvt-share-bad``
     - a tile netlist with every logic cell in SLVT
   * - ``hold-buffers-bad``
     - a tile netlist with every hold buffer at BUFx16f
   * - ``clock-figures-bad``
     - a tile netlist with a hold buffer on the leaf of the egress valid
       register, and a tile netlist with a hold buffer on its clock pin, which
       the top's run alone cannot see
   * - ``shift-ir-bad``
     - the tile fed at one corner of one strap
       (``tests/cases/tile_corner_feed/``)

``tests/cases/chains_unparsed.tsv`` is a chain list with an unreadable line,
on which ``make chains OWN_TILE_CHAINS=tests/cases/chains_unparsed.tsv``
stops.

``tests/cases/tile_chains_short.tsv`` lists seven tile chains of one flop
each, on which ``make check-floorplan-bad`` shows the top's balance failing.
