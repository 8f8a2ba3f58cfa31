Release 1.1 ECO: route, timing and sign-off of the drop counters (runs 41 to 50)
================================================================================

The drop counters were patched into the released top's final database again,
routed with no violation, repaired, taken through the release's threshold-swap
passes and signed off as ``xbar_drops``. No released cell moved. Ten runs
led there; each fixed the cause that the run before it showed.

Why the route did not close
---------------------------

Runs 37 to 40 (record 015) left 13,500 to 16,000 violations. Run 41 patched
the read value as an OR beside the released read multiplexer, which took the
patch from 187 removed cells to none and from 1,808 to 1,232 changed nets,
and still left 13,966 violations. The router's own check of the patched
database before routing showed only the expected opens, and 20 random nets
of the untouched release, routed again in a session without libraries and
constraints, started from 240 violations against 5 with them. The router
weighs each net by its slack, and without timing it laid the first wires of
the changed nets over the released ones and gave up after its first pass
("32,224 nets met in far more places than rounds can part"). With the
libraries and the flow's constraints read (run 42) the same 1,232 nets routed
with no violation in 12 s.

.. code-block:: text

   run 41  functional route: call 1 leaves 13966 violations
   run 42  functional route: call 1 leaves 0 violations

Timing
------

Slack at SS and FF on OpenROAD's extraction of the routed ECO, before and
after the release's swap passes (setup at SS in ``func``, hold at FF in
``func`` and ``shift``):

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup before / after swaps
     - hold after swaps
     - what it showed
   * - 42
     - route timed, new cells padded by 24 sites
     - -1,171 / -891 ps
     - -11.6 ps
     - the counters' carry: 13 small cells with long wires, 200 ps slews
   * - 43
     - no padding
     - n/a
     - n/a
     - 3,499 violations left: the register block has no room
   * - 44
     - new cells mapped into the free rows below the register block, repair
       of the new logic with released cells and nets dont-touch
     - -68 / -42 ps
     - -5.0 ps
     - the carry still too deep; hold on two stitched scan inputs
   * - 45
     - a synthesis-only bound of 300 ps on the counters' loop
     - -46 ps before swaps
     - n/a
     - released registers on the reset nets 46 ps late: the counters' resets
       loaded released reset nets
   * - 46
     - an isolation buffer beside the driver of each released net that two
       or more new cells read
     - -23.6 / +3.1 ps
     - +3.3 ps
     - sign-off run: the new register names split at their brackets in the
       DEF (parasitics, power and drop failed) and 3.5 ps of hold missing
       behind a new scan flop
   * - 47
     - names escaped, a delay cell on each side of a new scan flop, the eight
       ``hclk`` flops on the released AHB leaf itself
     - n/a
     - n/a
     - own clock check: the AHB port registers 11.8 ps from their mean (the
       flops stood 30 um from their leaf)
   * - 48
     - the ``hclk`` flops beside their leaf's driver
     - +2.7 ps after swaps
     - +3.0 ps
     - the repairs had used 329 ``HB1xp67`` and some ``xp`` gates, which the
       flow bars; sign-off stopped
   * - 49
     - the flow's barred cells barred in both repairs; each copied clock leaf
       beside the leaf it copies
     - -29.3 / +2.5 ps
     - +3.2 / +4.1 ps
     - ``SIGNOFF PASS``, 30 checks; an independent reading of the changes
       then found the scan delay cells loading released functional nets
       (design review E6)
   * - 50
     - the delay cell ahead of each new scan flop beside the released flop
       that drives it
     - +1.25 / +3.07 ps
     - +3.1 / +4.0 ps
     - signed off (below)

Run 48's own clock check also showed the copied leaves, placed at their
registers, pulling the released parent nets: the top's registers came 3.6 ps
later at SS and tile 3 sat 10.5 ps from their mean. Run 49 places each copy
beside the leaf that it copies, and tile 3 sits 9.3 ps from the mean.

The ECO of run 50
-----------------

.. code-block:: text

   functional patch: 168 registers added, 918 cells copied, 17 released registers change, 38 placed nets reused
   functional eco: 1086 cells added by the patch, 168 of them registers
   functional eco: 16 released cells removed, driving nothing after the change
   functional eco: 32 released nets read through a buffer of their own
   functional eco: 804 new cells gathered into free rows
   functional eco: 8 clock leaf buffers added
   functional eco: chains grow by 60, 60, 48
   functional eco: before repair, setup WNS -214.2 ps
   functional eco: after repair, setup WNS -6.9 ps
   functional eco: 1478 cells added, 16 removed, 1779 nets to route again
   functional route: call 1 leaves 0 violations
   functional route: repaired on extracted wires, routed again with 0 violations left
   eco verify: hold func SS: func at SS setup WNS 3.07 ps (1.25 before), hold WNS 25.31 ps (25.31 before)
   eco verify: hold func FF: func at FF setup WNS 92.82 ps (92.82 before), hold WNS 3.06 ps (3.06 before)
   eco verify: hold shift FF: shift at FF setup WNS 339.05 ps (339.05 before), hold WNS 3.96 ps (3.96 before)
   drops-final: the 16 removed cells are the ones listed in signoff/xbar_drops.toml

The placement figures before and after repair are the whole level on
placement wires, released paths included. The swap passes swapped 10 cells
for faster twins. The clock and shift groups of release 1.0 are already at
their fastest twins, so those passes measured and swapped nothing. The
chains are 1,451, 1,462 and 1,462 flops against the tiles' 1,352 to 1,353
(8.1%). The ingress registers of the drop count stand at x 162 to 189 um,
between the ingress and the register block, not in the ingress (design
review E7); both hops meet timing.

Sign-off
--------

``signoff run signoff/xbar_drops.toml -j 8 --record`` on run 50's layout,
with the lock folder beside the checkout:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 129 s
           note: placement: frozen.except allows 16 changes
   PASS  slack        36 of 36 items passed, 159 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS xbar_drops: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 36)
     - release 1.1 (run 50)
   * - setup slack at SS
     - +2.1 ps
     - +2.4 ps
   * - hold slack at FF, ``func`` and ``shift``
     - +1.7 and +6.9 ps
     - +2.8 and +6.9 ps
   * - static drop at the functional peak
     - 1.52%
     - 1.54%
   * - power over the power window, tiles included
     - 223.0 mW
     - 223.9 mW
   * - cells added, removed, moved, resized
     -
     - 1,530, 16, 0, 10 (goals 2,600, 16, 0)
   * - nets routed again
     -
     - 2,763
   * - coverage (lines, branches), mutants caught (all, control)
     - 99.5%, 98.6%; 93.3%, 100%
     - 99.5%, 98.8%; 90%, 100%

The own checks passed on the same layout (``make drops-own-checks``): scan
shift through all 59 chains (1,352 to 1,462 flops), four-state reset, flat
timing (``func`` setup +3.2 ps at SS, hold +1.1 ps at FF; ``shift`` hold
+2.7 ps at FF), SLVT 1.2% of cells, hold buffers 4.88% of cell area, chains,
clock figures (top mean 368.6 ps at SS, tile 3 at -9.8 ps from it, AHB port
registers 4.1 ps, shift latency 37.9 ps over the functional one at FF) and the
drop in shift (0.48%). The equivalence checker proved the final netlist
equal to the patched RTL.

Run 49's layout had also passed sign-off (30 checks, setup +1.9 ps at SS,
hold +3.1 and +7.0 ps at FF). Run 50 replaced it for the reason in the table
above.

CI
--

A clean clone of commit ``7915710`` ran ``bash .ci/run`` with an empty home
while run 49's sign-off used 8 threads beside it, with the background checks
at 2 threads each: 15 of 15 steps passed in 22 min 54 s. The flow took
504 s, the ECO through its final views 317 s and its proof 63 s; the function
checks of the three configurations ran beside them. The release's final DEF
that this clone rebuilt has run 36's checksum
(``6f6b9a6bfb9710b1928cad1792804e91269c3e2bb39e3232398fb013efbb30be``).
Run 50 changes one placement line of the ECO after that commit. A clean
clone of ``2f7035a``, which holds run 50's scripts, then ran ``bash .ci/run``
at its default threads with nothing beside it: 15 of 15 steps passed in
17 min 9 s (flow 418 s, ECO through its final views 327 s, its proof 58 s,
the function checks of ``xbar_drops`` 673 s beside them), against 27 min 18 s
before the change (record 015). Its release final DEF again had run 36's
checksum.

Hand-off
--------

``make drops-handoff`` wrote ``build/handoff/xbar_drops/`` from run 50's
layout (the manifest names commit ``1ffed93``, with the documents of the next
commit uncommitted): the top's database, DEF, GDS, LEF abstract, timing
views and parasitics at SS, TT and FF, netlist and both modes' constraints.
Its hold reports pass in ``func`` and ``shift`` at SS and FF:

.. code-block:: text

   hold: 10709 hold endpoints timed, 29 under 10 ps, 0 below zero
   hold: shift_clk0 into shift_clk3: 1088 paths, worst 1252.8 ps, holds
   hold: PASS xbar shift FF, report in build/handoff/xbar_drops/hold/shift.FF.rpt

The drop maps of both modes are ``ir_xbar_drops_func.png`` and
``ir_xbar_drops_shift.png`` among the pictures.

Not run
-------

- The whole ``make signoff`` of the three configurations from a clean
  checkout has not run at one commit.
- The hold-buffer share does not count the ECO's 336 scan delay cells
  (design review E10).
