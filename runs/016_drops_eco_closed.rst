Release 1.1 ECO: route, timing and sign-off of the drop counters (runs 41 to 49)
================================================================================

The drop counters were patched into the released top's final database again,
routed with no violation, repaired, taken through the release's threshold-swap
passes and signed off as ``xbar_drops``. No released cell moved. Nine runs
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
     - signed off (below)

Run 48's own clock check also showed the copied leaves, placed at their
registers, pulling the released parent nets: the top's registers came 3.6 ps
later at SS and tile 3 sat 10.5 ps from their mean. Run 49 places each copy
beside the leaf that it copies, and tile 3 sits 9.3 ps from the mean.

The ECO of run 49
-----------------

.. code-block:: text

   functional patch: 168 registers added, 918 cells copied, 17 released registers change, 38 placed nets reused
   functional eco: 1086 cells added by the patch, 168 of them registers
   functional eco: 16 released cells removed, driving nothing after the change
   functional eco: 32 released nets read through a buffer of their own
   functional eco: 804 new cells gathered into free rows
   functional eco: 8 clock leaf buffers added
   functional eco: chains grow by 60, 60, 48
   functional eco: before repair, setup WNS -216.2 ps
   functional eco: after repair, setup WNS -28.5 ps
   functional eco: 1478 cells added, 16 removed, 1779 nets to route again
   functional route: call 1 leaves 0 violations
   functional route: repaired on extracted wires, routed again with 0 violations left
   eco verify: hold func SS: func at SS setup WNS 2.53 ps (-29.30 before), hold WNS 25.43 ps (25.43 before)
   eco verify: hold func FF: func at FF setup WNS 92.89 ps (92.89 before), hold WNS 3.18 ps (3.18 before)
   eco verify: hold shift FF: shift at FF setup WNS 338.88 ps (338.88 before), hold WNS 4.08 ps (4.08 before)

The placement figures before and after repair are the whole level on
placement wires, released paths included. The swap passes swapped 29 cells
for faster twins. The clock and shift groups of release 1.0 are already at
their fastest twins, so those passes measured and swapped nothing. The
chains are 1,451, 1,462 and 1,462 flops against the tiles' 1,352 to 1,353
(8.1%).

Sign-off
--------

SIGNOFF_PLACEHOLDER

Not run
-------

- The whole ``make signoff`` of the three configurations from a clean
  checkout has not run at one commit.
- The hand-off of release 1.1 (``make drops-handoff``) is written but has
  not run.
