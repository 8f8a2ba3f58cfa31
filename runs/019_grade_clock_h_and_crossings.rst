Release 2.0: the tiles' clock branch on non-default wires, and the phase crossings (runs 71 to 80)
==================================================================================================

Runs 71 to 76, 79 and 80 try to bring the tiles' registers within 10 ps of
the top's mean clock arrival at FF (own check ``clock-figures``, design
review H2), first by taking wire delay out of the tiles' H branches, then by
putting more into the top's own H. Run 77 is the grade's new top: run 68's
clock structure with the phase crossings held in the ECO. All runs rebuild
the top of ``make g1750-final LEVEL=xbar`` from its floorplan, each in a
build folder of its own: runs 71, 73, 75 and 77 on 8 threads, runs 72, 74
and 76 on 6, runs 79 and 80 on 4. The settings of runs 71 to 76, 79 and 80
were made in the clock tree hooks for these runs only and are not kept. The
clock figures are the own check's, on OpenROAD's extraction of the final
layout.

Cause
-----

Timed from the clock pin at SS and FF on run 68's layout, the path to
``u_tile4/clk`` and the path to a top register near the mean share the
trunk and the multiplexer stage. Below the root, the tiles' branch carries
20.5 to 22.1 ps of wire from each root buffer to its pair buffer and 6.2 to
8.0 ps from there to the tile pins, equal at both corners, against about
28 ps of wire spread over the top's longer chain of buffers. The cells
below the root scale by about 0.62 from SS to FF, the wires not at all, so
the tiles end 14 ps behind the top's mean at FF and 3 ps at SS. The tiles
also spread over 8.1 ps at SS and 6.4 ps at FF: pair 2 (tiles 4 and 5),
whose root-to-pair route is 145 um against 133 um for pairs 0 and 1, is the
latest at both corners.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result (tiles from the top's mean, SS / FF, limit 10 ps)
   * - 71
     - root and pair nets of the tiles' H on 0.16 um wires (the next width
       in M6's and M7's width table)
     - the tree stage's estimate priced the wide wires 21 ps faster and
       left two root stages instead of four; routed, the tiles came only
       7.5 ps earlier at SS and 6.2 ps at FF, and sat +18.0 to +22.2 /
       +22.0 to +25.6 ps from a mean of 293.3 ps. The extraction rules hold
       one width per layer, so a wide wire is extracted at the narrow
       wire's resistance and only its lower coupling counts. Not taken: the
       figures would rest on wires whose resistance extraction misstates
   * - 72
     - root nets alone on 0.16 um wires
     - three root stages; tiles spread over 13.2 ps at SS; not taken
   * - 73
     - root and pair nets with 0.096 um spacing at the layers' own width
     - the estimate unchanged and four stages as in run 68; pairs 0 and 1
       came 7 to 9 ps earlier and met the limit at both corners (-5.9 to
       -4.0 / +7.9 to +9.7 ps), but the router took the bottom pairs
       round staircases of short jogs (pair 2: 151 and 129 um against
       135 and 105 um for pair 0), so tiles 4 and 5 ran +18.0 and +19.3 ps
       at FF and the spread rose to 13.3 / 11.4 ps
   * - 74
     - run 73 with the stage count given as four
     - the same routes and figures as run 73 within 0.2 ps
   * - 75
     - root nets alone spaced, and the crossing ECO of run 77
     - spread 20.1 / 17.8 ps (-9.2 to +10.9 / +4.0 to +21.8 ps); the
       crossings held by 1252.4 ps
   * - 76
     - root and pair nets at 0.064 um spacing, and the crossing ECO
     - -4.7 to +8.7 / +9.1 to +20.5 ps; pair 2 again the latest
   * - 77
     - run 68's clock structure, the four phase gates swapped as one in
       the ECO's shift-latency pass, and the ECO timing the phase crossings
       with a quarter shift period of hold uncertainty
       (``constraints/xbar_1750.crossings.sdc``)
     - clock figures as run 68 (-0.5 to +7.6 / +11.5 to +17.9 ps, mean
       318.5 ps, shift latency 39.4 ps, which the ECO's own estimate put
       at 41.8 ps); the crossings into phase 3 hold by 1252.0 ps and more;
       setup +3.0 ps, hold +1.6 and +1.9 ps on the ECO's timing

Two more runs tried the other side, putting more wire into the top's own
H so that its branch holds the tiles' mix of wire and cells. Both ran on 4
threads, after run 77, with its crossing ECO:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - 79
     - the top's root-to-half nets on M4 and M5 instead of M6 and M7, and
       the routing allowance set to the 12.5 and 5.7 ps that run 77
       measured
     - the tree stage's estimate does not see the layer, so with the new
       allowance it took five root stages; the ECO ended 0.2 ps short of
       hold at FF and wrote no final layout; not taken
   * - 80
     - the same layers with the allowance of run 77 (four stages)
     - the top's mean came 3.9 ps later at both corners, less than the
       10 ps that the layers' resistance gives on paper, and the tiles'
       routes moved with the top's: -9.1 to +3.7 / +4.0 to +14.2 ps, three
       tiles over the limit at FF, and the ECO left -0.3 ps of hold; not
       taken

Run 77 is the grade's layout. The spaced rule moved the tiles' branch the
right way, by about 7 ps at FF on the pairs that routed straight, but the
spread that the router's detours add to the bottom pairs is larger than
that gain, in every variant tried. The tiles' branch would need routes that
the router does not choose, such as straight pre-routed wires for the eight
H nets, which was not tried. More wire in the top's H (runs 79 and 80)
moves the tiles' own routes as well, and left the spread above the window.

Phase crossings
---------------

The hand-off's hold report of run 68 found two paths from phase 0 into
phase 3 that held by less than the specification's quarter shift period of
1,250 ps: ``out_credit[6]`` and ``out_credit[7]``, which enter against phase
0 and end in tiles 6 and 7.

.. code-block:: text

   run 68, hand-off hold report, shift at FF
   shift_clk0 into shift_clk3      1088       1244.1  FAIL, 2 at or under 1250 ps
      1244.1  shift_clk0     shift_clk3     out_credit[6] -> u_tile6/out_credit
      1247.9  shift_clk0     shift_clk3     out_credit[7] -> u_tile7/out_credit

Timed on run 68's layout, the capture clock of ``u_tile6`` passed phase 3's
gate, a regular-threshold ICGx4 (15.5 ps at FF), where phase 0's gate had
taken its low-threshold twins in the ECO's shift-latency pass (10.6 ps), and
both port paths ran through two low-threshold BUFx2. Sign-off's own timing,
on its extraction, had the first path at 1253.6 ps (``slack min hold
1.253626 u_tile6/out_credit out_credit[6]``).

The ECO now swaps the four phase gates as one group, so that they keep one
threshold flavour, and reads
``constraints/xbar_1750.crossings.sdc`` after each mode's constraints: in
``shift`` it puts 1,258 ps of hold uncertainty (the quarter period and the
8 ps that every clock keeps, in place of the 8 ps) between each phase and
every later one, so
that a crossing short of the quarter period shows as a hold miss that the
ECO's hold pass mends. Sign-off and the hand-off report keep the plain
constraints.

.. code-block:: text

   run 77, make g1750-hold-reports-level LEVEL=xbar HOLD_MODES=shift HOLD_CORNERS=FF
   hold: shift_clk0 into shift_clk1: 1088 paths, worst 3754.3 ps, holds
   hold: shift_clk0 into shift_clk2: 1088 paths, worst 2498.0 ps, holds
   hold: shift_clk0 into shift_clk3: 1088 paths, worst 1252.0 ps, holds
   hold: PASS xbar shift FF

Sign-off of run 77
------------------

The tile's ECO scripts changed with the crossing change, so the tile's ECO
ran again and wrote the same final DEF (``0bff7987...``) with a new GDS,
whose header date differs. Sign-off's ``levels`` check then failed the top
(``no run of its own has judged this GDS``) until the tile's own run was
repeated on it. Both runs, with ``--record``:

.. code-block:: text

   SIGNOFF OPEN xbar_tile_1750 (not signed off): 23 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF OPEN xbar_1750 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels

The top's final DEF is ``d0c9efd9...``. Its figures in ``runs/signoff.csv``
are run 68's: setup +3.9 ps at SS, hold +1.4 ps at FF (+4.1 ps in shift),
245.5 mW. Sign-off's own timing has ``out_credit[6]`` into tile 6 at
1261.5 ps in shift at FF, against 1253.6 ps in run 68. The hand-off's hold
reports pass in both modes at SS and FF at both levels.

Stand-in testbench
------------------

``make g1750-stand-in-signoff`` ran sign-off's bench, coverage, mutant and
gate-level checks on run 77's two levels with the stand-in testbench
(``tests/cases/tb_1750_stand_in.patch``) in place of the locked one. Every
item of the four checks passed at both levels, apart from the six pending
rows of the locked testbench's failures, which sign-off fails because
nothing fails under them with the stand-in:

.. list-table::
   :header-rows: 1

   * - item
     - ``xbar_tile_1750``
     - ``xbar_1750``
   * - testbench runs at 571 ps on the RTL
     - 12 of 12
     - 12 of 12
   * - runs on the synthesized and final netlists, four starts each
     - 24 of 24
     - 24 of 24
   * - line and branch coverage (90%)
     - 100% and 97.9%
     - 99.5% and 98.8%
   * - mutants caught, all and control (85%, 70%)
     - 93.3% (28 of 30) and 90% (18 of 20)
     - 90% (27 of 30) and 100% (20 of 20)

This shows the grade's RTL and netlists meeting the testbench's checks and
its coverage and mutant bars at 571 ps with the two stimulus faults mended.
It is no sign-off: the locked testbench's two runs, and the coverage and
mutant runs of the grade's configurations, stay pending.

The own checks of run 77 fail on the same two items as run 68's: clock
figures (tiles +11.5 to +17.9 ps at FF) and flat timing (-23.8 ps at SS on
``in_credit``). Every other own check passes.

CI
--

CI on a clean clone of commit ``5cedd92``, with the lock folder beside it
and an empty home folder, passed 25 of 25 steps in 24 min 25 s, while a
stand-in sign-off ran on the same machine. The ECO scripts had changed, so
every level's ECO ran again, and the final DEFs came out as before:
``6f6b9a6b...`` (run 36), ``d2d3d5e0...`` (run 50), and the grade's
``0bff7987...`` (tile) and ``d0c9efd9...`` (run 77's top).

Clean-checkout sign-off (run 78)
--------------------------------

Run 78 is ``make signoff`` on a fresh clone of commit ``120c384``, with an
empty home folder and build folder and the lock folder beside the clone, on
8 threads. It started at 11:10 UTC on 25 December and took 174 min 36 s,
the first hour beside runs 79 and 80 on the same machine. 19 of its 20
steps passed:

.. code-block:: text

   SIGNOFF PASS xbar_tile: 28 passed
   SIGNOFF PASS xbar: 30 passed
   SIGNOFF PASS xbar_drops: 31 passed
   SIGNOFF OPEN xbar_tile_1750 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF OPEN xbar_1750 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, levels
   own-checks: FAIL: flat-timing clock-figures      (g1750-own-checks, the step that failed)
   19 passed, 1 failed

The final DEFs were ``6f6b9a6b...`` (run 36), ``d2d3d5e0...`` (run 50),
``0bff7987...`` and ``d0c9efd9...`` (run 77). The ``record`` check of both
grade levels matched run 77's figures.

Not run
-------

- Straight pre-routed H nets for the tiles' branch (design review I2).
- The ECO with the crossing constraints on releases 1.0 and 1.1, whose
  hand-off reports hold the crossings by 1,252.8 ps and more as laid out.
