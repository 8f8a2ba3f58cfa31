Release 2.0, the 1.75 GHz speed grade: first layouts and closure (runs 60 to 70)
===============================================================================

Runs 60 to 69 build release 1.1's crossbar at 571 ps with ``make g1750-*``
on 8 threads, from the sources and design files that ``grades/1750`` writes
under ``build/g1750``. Slack and hold below are on OpenROAD's extraction of
the final layout, after the swap ECO where it ran, unless sign-off is named.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - area
     - worst slack, ideal clocks
   * - ``xbar_tile`` at 571 ps
     - 15,919
     - 9,467
     - 3,532 um2 (3,530 um2 at 640 ps)
     - -22.7 ps
   * - ``xbar`` at 571 ps
     - 16,162
     - 4,379
     - 43,135 um2 with the tiles and memories
     - -60.3 ps

The tile's scan netlist is 4,222 um2 on the fixed outline, 67.9% of the
core, within the floorplan check's 66 to 70% (design review G3).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - 60
     - both levels at 571 ps with release 1.x's flow (LVT trees)
     - tile -0.7 ps at route; top -26 ps on 552 ingress ends, -7.2 ps after
       813 swaps, and the ECO stopped on hold at FF (-1.6 ps)
   * - 61
     - tile: SLVT tree and the swap ECO
     - setup +5.9 ps at SS and hold +1.6 ps at FF at sign-off; drop 0.52%
       against 0.5%; two testbench runs fail at 571 ps
   * - 62
     - top: SLVT trees and SDFHx1 SLVT port registers
     - with every clock cell SLVT the ECO found no faster twin for its
       balance groups; with LVT root stages -22.7 ps after the ECO on the
       ``in_credit`` outputs, whose hold cells the shift repair had padded
   * - 63
     - top: SDFHx1 SLVT credit registers as well
     - -1.4 ps after the ECO, but repairs had put 4,000 new buffers in SLVT,
       32% of the top's cells against the limit of 25%
   * - 64
     - top: repairs before the ECO kept off SLVT
     - +2.2 ps, hold +2.9 and +2.6 ps, 3.8% SLVT. Sign-off slack passed in
       both modes at three corners. The own clock figures failed: with LVT
       root stages the top ran 37 ps behind the tiles at SS and 4 ps at FF
       before the ECO, 21 ps after it, and flat setup was -35 ps
   * - 65
     - tile: M5 straps at 2.16 um
     - drop 0.38% at the functional peak (13.5 mW), setup +5.3 ps
   * - 66
     - both levels: every clock buffer of the top SLVT, root stages aimed
       ahead of the tiles by what routing adds (18 and 12 ps)
     - top +3.0 ps, hold +2.0 and +1.9 ps after 46 swaps; mean arrival
       310.7 ps at SS; tiles -0.5 to +7.6 ps from it at SS but +11.4 to
       +17.9 ps at FF; shift latency 41.6 ps; flat setup -23.9 ps
   * - 67
     - tile tree back in LVT, with the top's allowance measured in run 66
       (13 and 6 ps)
     - the estimate levelled both corners within 4 ps, but the top's mean
       came to about 334 ps and the ECO stopped at -4.8 ps setup and
       -1.7 ps hold; not taken
   * - 68
     - run 66 with two slower twins allowed for the functional trunk in the
       ECO's shift-latency pass
     - shift latency 39.2 ps over the functional one (41.6 in run 66), mean
       arrival 318.5 ps at SS, setup +3.0 ps, hold +1.6 and +1.9 ps
   * - 69
     - a buffer at each tile's clock pin, so that less of the tiles' branch
       is wire
     - the tiles ran up to 23.6 ps behind the top at FF and 12.9 ps at SS,
       the mean came to 330.9 ps and shift hold to -0.7 ps; not taken

Run 68 is the grade's layout.

Ingress window
--------------

The worst ingress path at SS, before (run 60) and after (run 66):

.. list-table::
   :header-rows: 1

   * - item (ps)
     - run 60
     - run 66
   * - mean arrival's late clock less the port register's early clock
     - 61.7
     - 43.5
   * - port wire and input buffer
     - 41.0
     - 47.1
   * - hold cells
     - 76.6
     - 72.4
   * - setup time
     - 22.1 (SDFHx1 LVT)
     - 12.3 (SDFHx1 SLVT)
   * - uncertainty
     - 20.0
     - 20.0
   * - slack
     - -21.2
     - +4.0

.. code-block:: text

   run 66, in_data[51] to gen_input[0].u_ingress.beat_data[51]
                  333.8  333.8   clock network delay (propagated)
                  371.0  704.8 v input external delay
      29.7  749.3 v hold14372/Y (BUFx2_ASAP7_75t_L)
      21.4  770.8 v hold14373/Y (BUFx2_ASAP7_75t_L)
      21.3  792.1 v hold14374/Y (BUFx2_ASAP7_75t_L)
      32.2  824.3 v input503/Y (BUFx4_ASAP7_75t_L)
                  290.3  861.3   clock network delay (propagated)
                  -12.3  829.0   library setup time
                          4.0   slack (MET)

The clock term fell by 18 ps, because the SLVT trees cut the mean arrival
from about 397 ps to about 311 ps at SS and the derates act on it, and the
setup time by 10 ps.

Clock figures of run 68
-----------------------

.. code-block:: text

   top mean arrival, clk, SS func            318.5 ps                         limit 330 ps   PASS
   tile u_tile0 registers, FF func           217.0 ps, +12.5 ps from 204.5 ps limit 10 ps    FAIL
   tile u_tile5 registers, FF func           222.4 ps, +17.9 ps from 204.5 ps limit 10 ps    FAIL
   shift latency against clk, FF             243.7 ps, +39.2 ps from 204.5 ps limit 40 ps    PASS

The tiles' branch runs on long M6 and M7 wires from the root to each tile's
pin, whose delay does not scale from SS to FF, while the top's branch is
mostly buffers. With every clock buffer in SLVT no faster twin is left for
the routed ECO, which in release 1.x levelled the two by swapping the top's
root stages to SLVT, whose gain is three times larger at SS than at FF. At
SS the tiles sit 3 ps behind the top's mean, at FF 14 ps. A shift of the
top's tree by any stage count cannot bring both corners within 10 ps, since
the tiles spread over 8 ps at SS and 6.5 ps at FF. The flat setup misses
are the ``in_credit`` outputs, timed against a tile register as the flat
layout's mean, which their registers follow 22 ps late at SS.

Sign-off
--------

On run 68's layout, with ``--record``:

.. code-block:: text

   SIGNOFF OPEN xbar_tile_1750 (not signed off): 23 passed; open: bench, coverage, mutants, gatesim;
     not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN xbar_1750 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels;
     not applicable: antenna, rebuilt, faults, record

Setup slack at SS is +5.8 ps in the tile and +3.9 ps in the top, hold at FF
+2.6 ps and +1.4 ps (+4.1 ps in shift), and the static drop at the
functional peak 0.38% and 1.51%. The top's ``frozen`` check passed: ports,
pins, pin order and outline are release 1.1's. ``levels`` is open because
the tile's run is.

Testbench at 571 ps
-------------------

Two of the locked testbench's twelve runs fail at 571 ps on the RTL and the
netlists of both levels, and on release 1.0's RTL as well for the first.
Both were traced to the testbench's stimulus, and the RTL meets the
interface in both:

- ``egress_credit``: the testbench writes ``OUT_CREDIT_CLEAR`` and resets
  its egress neighbour only after the write completes. At 571 ps a cell ends
  between the two (clear at edge 4048, the cell's last beat at 4059, the
  write's OKAY at 4059), and its held credit is lost, so the limit-2 rounds
  start one credit short. At 640 ps the write completes at 3784 and the
  last beat comes at 3786, after the reset. A scratch copy of the testbench
  that resets the neighbour before the clear, as the interface asks, passes
  at 571 and at 640 ps.
- ``ahb``: the ``IN_DROPS`` lag sweep realigns each offset to an ``hclk``
  edge, and at 571 ps none of its 48 offsets puts a drop on a read's last
  serving edge (end edge less counted edge over offsets 29 to 32 is 3, 1, 1
  and -1), so the testbench's own check of its stimulus fails. Every read
  matched the model.

The testbench is locked, so both runs, and the coverage and mutant runs that
need every run to pass, stand in ``signoff/pending``. A stand-in testbench,
the locked one with a patch of the project's own
(``tests/cases/tb_1750_stand_in.patch``, 15 lines added and 4 removed),
resets the neighbour before the clear and tries each lag offset at four
phases of ``clk`` against ``hclk``. ``make g1750-stand-in-bench`` runs its
twelve runs on the grade's RTL:

.. code-block:: text

   12 passed, 0 failed                          (571 ps)
   12 passed, 0 failed                          (640 ps)
   ahb: drop counted at the edge before the first serving edge in 4 reads, at the last in 4, between in 84

It was not run on the netlists, nor with coverage and mutants.

Clean-checkout sign-off (run 70)
--------------------------------

Run 70 is ``make signoff`` on a fresh clone of commit ``fea0cca``, with an
empty home folder and build folder and the lock folder beside the clone, on
8 threads. It started at 06:04 UTC on 25 December and took 148 min 16 s.
19 of its 20 steps passed:

.. code-block:: text

   SIGNOFF PASS xbar_tile: 28 passed
   SIGNOFF PASS xbar: 30 passed
   SIGNOFF PASS xbar_drops: 31 passed
   SIGNOFF OPEN xbar_tile_1750 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF OPEN xbar_1750 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, levels
   own-checks: FAIL: flat-timing clock-figures      (g1750-own-checks, the step that failed)
   19 passed, 1 failed

Releases 1.0 and 1.1 were rebuilt with the final DEFs of runs 36 and 50 and
signed off, with their own checks passing. The grade's final DEFs have run
68's checksums (``dfc25903...`` for the top), and the ``record`` check of
both grade levels compared every figure with run 68's and passed, which is
why they count one check more than in run 68. The grade's own checks failed
on the two items that ``signoff/pending`` lists.

CI
--

CI on a clean clone of commit ``6551610``, with a sign-off run beside it,
passed 25 of 25 steps in 20 min 49 s. It rebuilt the final DEFs of runs 36
(``6f6b9a6b...``) and 50 (``d2d3d5e0...``), and the grade's top with run
68's (``dfc25903...``).

Not run
-------

- The stand-in testbench on the grade's netlists, with coverage and
  mutants (design review H4).
- The SLVT tile tree with run 66's measured routing allowance (design
  review H2), which the arithmetic there shows cannot meet both corners.
