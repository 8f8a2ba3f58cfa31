Release 1.1 ECO: first patch, placement and incremental route (runs 37 to 40)
=============================================================================

The drop counters of release 1.1 were patched into the released top's
final database (run 36's layout after its timing ECO). The patch was found,
applied and legalized with no released cell moved, but the incremental route
does not close: the router stops with 13,500 to 16,000 violations around the
register block. The ECO's database is not signed off, and none of its timing,
extraction or swap passes has run yet.

Patch
-----

The patched top was synthesized with the top's own script
(``make drops-synth``) and compared with the released final netlist
(``make drops-patch``, ``flow/common/functional_patch.py``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - patched
   * - cells after synthesis
     - 14,730
     - 15,634
   * - registers after synthesis
     - 4,211
     - 4,379
   * - registers added by the patch
     -
     - 168
   * - released registers that change
     -
     - 17 (``u_regs.serve_data[15:0]``, ``u_regs.state[1]``)
   * - logic cells copied
     -
     - 981 (649 for the new registers, 332 for the changed ones)
   * - released nets reused by the new cones
     -
     - 23

No other register, macro input or output port differed. The estimate of
1,300 added cells (``eco/drops/README.rst``) was written before run 37.

Runs
----

Each run applied the patch (``flow/common/functional_eco.tcl``) and routed the
1,808 changed nets (``flow/common/functional_route.tcl``), in the router at
8 threads.

.. list-table::
   :header-rows: 1

   * - run
     - padding (sites)
     - largest move of a new cell
     - route
     - violations left
   * - 37
     - 0
     - 10.0 um
     - incremental, one call
     - 17,885
   * - 38
     - 6
     - 18.6 um
     - incremental, four calls
     - 15,072
   * - 39
     - 24
     - 49.3 um
     - incremental, two calls, then again with 64 iterations a call
     - 13,562 and 15,991 (both)
   * - 40
     - 24
     - 49.3 um
     - every wire removed and the whole top routed again
     - 89,653, then 72,273; stopped

In every run the patch itself held: 1,158 cells added (1,149 of the patch
and 9 clock leaf buffers, each a copy of the nearest released leaf on its
parent net), 187 released cells removed (the old read multiplexer of
``serve_data[15:0]`` and the old mapped-address logic, which drive nothing
after the change), no released cell moved, and the chains grew by 48, 60
and 60 flops to 1,450, 1,462 and 1,463 against the tiles' 1,352 to 1,353
(8.2%, within 10%).

Proof of the patch
------------------

The patched database's netlist (before routing) was proved equal to the
patched RTL by the equivalence checker (``make drops-equivalence`` on
``build/eco/drops/apply/patched.v``). The first proof failed at
``ahb_hrdata[1]``: the patch had reused a released net for part of the
``IN_DROPS[1]`` counter's next value because the two computed the same on
8,192 uniform random patterns, and they differ only on a rare pattern (one
in several thousand, such as an all-zero bitmap). The simulation now also
draws stretches in which each source is 1 with a probability of 1/64 to
63/64, on 16,384 patterns. It then showed the same 16 counter bits differing
on the failed netlist, chose another patch (984 cells copied, 21 released
nets reused, 1,161 cells added, 187 removed), and the proof passed:

.. code-block:: text

   functional patch: PASS, all 4403 registers and macros and every output compute the same as the new netlist
   equivalence: PASS xbar_drops (exit 0)

``make drops-place-check`` repeats the simulation check on every patched
netlist and is seen to fail on the released one, which lacks the counters.
CI runs the patch, this check and the proof.

CI
--

A clean clone of commit ``081f827`` ran ``bash .ci/run`` with an empty home
in 27 min 18 s on 8 threads, 14 of 14 steps passing, against 16 min 26 s
for release 1.0's ten steps:

.. code-block:: text

   === signoff-function-xbar_tile: passed in 193 s
   === signoff-function-xbar: passed in 381 s
   === signoff-function-xbar_drops: passed in 464 s
   === flow: passed in 393 s
   === drops-place: passed in 45 s
   === drops-equivalence: passed in 5 s
   14 passed, 0 failed

Cause
-----

The violations lie where the patch put its cells:

.. code-block:: text

   (200-240, 120-160) um   5,901
   (240-280, 120-160) um   4,028
   (200-240, 160-200) um   1,574
   (160-200, 120-160) um   1,570
   Short between two changed nets      4,999
   Short between changed and other     4,718
   Short between two unchanged nets    2,390

The register block is already the densest part of the spine. Copying the
whole read cones of ``serve_data[15:0]`` adds about 400 new loads on the
Q nets of the 512 released counter flops, so those nets are routed again
through the same area as the 128 new counter flops, and the router reports
more nets than tracks in 1,200 places there. Padding spreads the cells but
not the nets. Routing every net again (run 40) is much worse, which shows
that the route session is also missing part of the flow's routing setup;
the flow's own route of the same top closed from 2,731 violations.

Next
----

- Patch the read value as a delta: ``serve_data[15:0]`` takes the released
  next value ORed with the ``IN_DROPS`` word when a drop counter is read
  (the released value is 0 there), so the released read multiplexer and its
  512 counter nets stay as they are, 332 copied cells and 187 removals go,
  and only 16 nets reach the register block. The proof stays with the
  equivalence checks against the patched RTL.
- Place the counters and their read multiplexer in the free spine rows next
  to the register block rather than inside it.
- Route with the flow's own route settings, then the repair, extraction and
  threshold-swap passes, and the sign-off of ``xbar_drops``.
