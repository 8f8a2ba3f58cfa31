Top clock distribution rebuilt
==============================

Runs 18 to 24 built the top's clock as the plan's second revision has it:
``clk`` on the north edge between tiles 1 and 2, a trunk down that channel
to the root at the die centre, the top's multiplexer and the four tile-pair
multiplexers side by side at the root, an H of hand-placed buffers from each
tile-pair multiplexer to its two tile pins, and the top's own H from its
multiplexer to the middle of each half of the spine, with the tree builder's
trees below its two ends (``flow/xbar/pre_cts.tcl``, ``post_cts.tcl``).
Each trial was judged at the clock-tree stage, from the flow's two-corner
timing on estimated wires, before routing.

Balancing the top against the tiles
-----------------------------------

The tiles' registers lie the tile's insertion delay below their pins, so the
top's tree must be that much deeper than the tile branch. The figures are
the mean clock arrival at the top's core registers and at the tiles'
registers (pin arrival plus the tile view's insertion delay), SS and FF.

.. list-table::
   :header-rows: 1

   * - trial
     - top registers (ps)
     - tile registers (ps)
     - outcome
   * - regular-threshold buffers, one tree below the top multiplexer
     - 366.5 / 211.4
     - 410 to 415 / 249 to 254
     - tiles 45 ps late; the multiplexers and buffers were slow
   * - low-threshold trunk, H and tree buffers
     - 283.4 / 173.5
     - 367 / 233
     - kept; the tiles 84 ps (SS) and 60 ps (FF) behind
   * - top H to four quarter ends, a tree below each
     - 284.2 / 179.6
     - 367 / 233
     - rejected: the trees differed by 20 ps and the sparse east quarter ran 90 ps early
   * - top H to the two half ends
     - 288.2 and 284.4 / 180.2 and 180.6 (west, east)
     - 368 / 234
     - kept: the halves within 4 ps
   * - plus root stages of BUFx6f between the multiplexer and the H
     - 374.5 / 231.8 (six stages)
     - 368.5 / 233.7
     - kept, but six stages is more than the plan's few
   * - plus the tile's insertion cut by 20 ps (run 21)
     - 349.4 / 216.9 (four stages)
     - 352.6 / 225.4
     - kept

The tile branch (a buffer at the root, 133 um of M6 and M7, a buffer at the
pair's middle, 50 um to the pins) is wire-heavy, at 1.4 times the SS delay
of FF, where the tile's tree and the top's trees, mostly cells, run at 1.65 to
1.7. Pure cell stages at the root therefore close SS and FF together only to
within a few picoseconds; the top's own H, with wires as long as the tiles',
brought the ratio of what was left to 1.55. Each root stage is kept only while
it brings the worse corner closer, and the loop stops with an error beyond
eight. With the tile's shorter tree four stages remain.

The AHB side takes its shift clock behind the core multiplexer, and the tree
builder hung that multiplexer at a leaf: in shift the AHB registers ran
126 ps behind the core registers at SS, where they share chains. Its input
now climbs the core tree to the depth that meets the core registers (-10.8
ps at SS, -1.7 ps at FF, from the last root stage). The memories get a branch
of their own, fed from the root stage that leads each memory's scheduler by
at least 40 ps (40.2 to 49 ps at SS); the old method, hanging each memory on
the register tree above its scheduler, loaded the tree's root net with memory
wire and delayed every top register by about 90 ps (run 19).

Routing
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - routed result (flow, SS)
   * - 19
     - row-bus launch registers kept between the two middle memory columns
     - 14,453 router violations left, all at the middle memory columns' edges: rejected, the launch stays beside each memory
   * - 20
     - first routed top on the new tree
     - 5,300 hold buffers (11.9% of cell area), ingress -154 ps
   * - 23
     - repairs of the routing stage kept to the barred-cell list, ports left out of the shift hold repair, hold mended with BUFx2 and BUFx4 low-threshold buffers, setup repaired with 20 ps in hand
     - 20 endpoints short, worst -32.3 ps (row buses to tile 4), hold met, hold buffers 7.32%
   * - 24
     - repairs at 10% of area for each 1% of period
     - 23 endpoints short, worst -21.0 ps (row buses to tile 0), ingress -1.2 ps, hold met, hold buffers 6.77%

Run 20's hold buffers had three causes. The routing stage does not apply the
flow's list of barred cells, so its repairs put HB delay cells and
regular-threshold buffers on the ingress paths and sized the port buffers to
delay cells. Its session holds both corners, where the latency of the divided
and forwarded test clocks mixes them: the shift repair read the ingress ports
106 ps short of hold that the one-corner timing shows them to meet by 34 ps
or more, and padded them. And the hold repair chose BUFx6f, at twice the
area of BUFx2 for each picosecond at FF.

Ingress window
--------------

The worst ingress path, before (run 17, sign-off) and after (run 24, flow),
broken down. Times in ps; the budget is 416 ps outside in both.

.. list-table::
   :header-rows: 1

   * - stage
     - run 17, SS setup
     - run 24, SS setup
     - run 24, FF hold
   * - reference register's clock (late at SS, early at FF)
     - 490.8
     - 401.7
     - 208.0
   * - port wire and port buffer
     - 37.3 (BUFx2, regular)
     - 47.7 (BUFx4, low)
     - 18.7
   * - hold cells
     - six, 268
     - three, 67.9 (two BUFx2 and a BUFx4, low)
     - 30.0
   * - capturing register's clock (early at SS, late at FF)
     - 441.5
     - 343.1
     - 240.0
   * - setup or hold time, uncertainty
     - 16.7, 20
     - 29.4, 20
     - 6.7, 8
   * - slack
     - -167.1
     - -1.2
     - +3.0

The low-threshold hold cells cost 2.1 ps at SS for each picosecond at FF, as
the kit's tables give with the derates, where the first pass's
regular-threshold cells, delay cells and port driver came to 3.4. The latency
fell from about 467 ps to 372 ps at SS, which takes 19 ps less from the window
through the derates. Left open: the setup time of the SDFHx2 that the repair
chose (29.4 ps, against 17 ps for SDFHx1).

Row buses
---------

After run 24 the row buses from the eastern inputs to tile 0 and from the
western inputs to tiles 3 and 7 still missed by up to 21 ps: their nets were
repeated with BUFx2 and BUFx3 driving 60 to 80 um each, about 60 ps a stage
at SS. The route stage now ends with a step that makes each repeater on a
missing path larger while its endpoint gains and hold holds
(``flow/xbar/upsize_repeaters.tcl``). On run 24's database it took 55
repeaters up a size and the worst setup from -21.0 to -1.2 ps, timed without
rerouting. The launch from the spine's centre line that the plan asks for
jammed the router (run 19), and stays undone.

Sign-off of run 25 and the routed margins
-----------------------------------------

Run 25's whole sign-off passed every check but two: slack and the static
drop.

.. code-block:: text

   FAIL  slack   setup/func/SS: -0.00383 ns, in_data[214] to
                 gen_input[3].u_ingress.beat_data[22]$_DFF_P_/D; 59 of 13406
                 endpoints miss, by 0.06485 ns in all
                 output_hold/shift/FF: -0.000929 ns, in_credit[4]; 3 of 637
   FAIL  ir      drop/VDD: 1.9259 % (at most 1.9), 13.5 mV at memory_clock_7
                 (269.892, 107.73)

Its first try (run 24) had also failed parasitics and power: the hand-built
clock nets took their buffers' names, which clash where sign-off reads the
layout back as a netlist (design review L5), and the forwarded phases had no
port buffer.

The routed repair had padded every functional end that met hold narrowly,
with 1,607 buffers in one round. Trials on the same placement, each timed by
``signoff run --only slack``:

.. list-table::
   :header-rows: 1

   * - run
     - routed repair margins
     - setup SS
     - hold
     - hold cells
   * - 25
     - hold 3 ps in both modes
     - -3.8 ps, 59 ends
     - -0.9 ps (``in_credit``, shift)
     - 9.25%
   * - 26
     - functional hold -0.1 ps
     - +0.6 ps
     - -3.5 ps (a chain hop, shift); -0.8 ps (``in_credit``, shift)
     - 5.41%
   * - 27
     - as 26, setup 5 ps, the ingress credits in the shift repair
     - -1.5 ps, 2 ends
     - -3.4 ps (the chain hop); -0.4 ps (``in_credit``)
     - 5.44%
   * - 28
     - as 27, shift hold 3 ps
     - -1.8 ps, 2 ends
     - +1.3 ps
     - 5.73%

The last two ends are ingress registers. The low-threshold scan flop has a
setup time at SS about 10 ps shorter than the regular one (25 against 34 to
36 ps at these slews) for a hold time at FF within 1 ps, so the first
registers of the ingress links and of ``rst_n`` take it at placement. The
memory clock buffers stand 5 um clear of the memories, where the one 2 um
from memory 7 read the worst drop.

Run 29: low-threshold port registers
------------------------------------

With the first registers of the ingress links and of ``rst_n`` on
low-threshold flops, the routed top (run 29, commit ``55e4d18``) met setup at
sign-off in every mode and corner, and missed hold only at FF in ``func``:

.. code-block:: text

   FAIL  slack  hold/func/FF: -0.001425 ns, in_dest[59] to
                gen_input[7].u_ingress.beat_dest[3]$_DFF_P_/D; 8 of 13364
                endpoints miss, by 0.003281 ns in all
   figures: setup_slack_ns=0.004704 hold_slack_ns=-0.001425
   PASS  power  power_mw=126.51
   PASS  ir     ir_drop_pct=1.3837 (at most 1.9)

Its clock, as the flow measured it: five root stages; the top's registers at
353.5 ps and the tiles' at 352.3 ps at SS (219.5 and 225.2 ps at FF); the AHB
side in shift 25.9 ps behind the core registers at SS (19.5 ps at FF); each
memory 83 ps ahead of its scheduler. Hold cells take 4.72% of the top's cell
area and 3.02% of the tile's (own check); the 59 chains are 3.8% apart.

The whole ``signoff run`` with ``--record`` on this layout wrote the top's
figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock placement size structure design grid crossings parasitics
         electrical corners rtl equiv lvs routing macros coverage bench power
         gatesim ir clocks exceptions constrained sdc mutants drc levels goals
   OPEN  slack   35 of 36 items passed (hold/func/FF, pending)
   SIGNOFF OPEN xbar (not signed off): 28 passed; open: slack

Among its figures: power 222.0 mW with the tiles at their own run's power,
static drop 1.43%, port-register skew 13.7 ps, coverage 99.5% and 98.6%,
mutants 93.3% and 100%, 14,744 synthesized cells.

Runs 30 to 32 added a last step to the route stage that put a BUFx2 ahead of
each register end within 4 ps of hold. Its first form measured the design
afresh on placement wires, which replaced the routed parasitics, and the
repeater step after it chased estimated misses (-24.7 ps); without that, the
184 new buffers still left the repeater step at -11.9 ps where run 29's had
reached +1.8 ps. The step was taken back, and the eight hold ends stay in
``signoff/pending``.
