Clean-checkout sign-off of release 1.1, and the ingress stage of the drop count (runs 51 to 59)
===============================================================================================

Run 51 is ``make signoff`` on a fresh clone of commit ``7142826``, with an
empty home folder, an empty build folder and the lock folder beside the
clone, on 8 threads. It started at 22:26 UTC on 24 December and took
113 min 55 s. It rebuilt release 1.0 to GDS, signed off both levels, applied
release 1.1's ECO to the rebuilt top, proved it, signed it off and ran the
own checks of both releases. All 13 steps passed.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - tile to GDS, views
     - passed
     - 74 s, 8 s
   * - top to GDS with its timing ECO
     - passed
     - 320 s
   * - ``signoff run signoff/xbar_tile.toml``
     - ``SIGNOFF PASS xbar_tile: 28 passed``
     - 726 s
   * - ``signoff run signoff/xbar.toml``
     - ``SIGNOFF PASS xbar: 30 passed``
     - 1,663 s
   * - power and drop under sustained unicast, tile and top
     - passed
     - 422 s, 386 s
   * - ``make own-checks``, ``make check-floorplan``
     - passed
     - 387 s, 5 s
   * - ``make drops-final`` (the ECO to its final views)
     - passed
     - 290 s
   * - ``make drops-equivalence``
     - passed: the equivalence checker proves the final netlist equal to the patched RTL
     - 52 s
   * - ``signoff run signoff/xbar_drops.toml``
     - ``SIGNOFF PASS xbar_drops: 31 passed``
     - 2,021 s
   * - ``make drops-own-checks``
     - passed
     - 481 s

The final DEFs have the checksums of the layouts that were signed off
before: the tile's and the top's those of run 36
(``6f6b9a6b...`` for the top), and the ECO's that of run 50 (``d2d3d5e0...``).
Every sign-off figure matched the recorded one, so the ``record`` check
passed at all three levels. That check is why ``xbar_drops`` counts 31
checks here and 30 in run 50, which wrote the figures with ``--record``.

The own checks of the ECO's top read as in run 50, except the hold-buffer
share, which now counts the ECO's 336 scan delay cells (design review E10):

.. code-block:: text

   scan-sim: PASS 59 chains of 1352 to 1462 flops, 192 captured flops unknown
   flat-timing: PASS, no negative slack in func and shift at SS and FF
   hold-buffers: PASS xbar 2662 hold buffers, 217.2 um2, 5.53% of cell area (limit under 7%)
   clock-figures: tile u_tile3 registers, SS func   358.8 ps, -9.8 ps from 368.6 ps   limit 10 ps   PASS
   shift_ir: PASS xbar 0.481% within the 1.9% limit

Run 59 repeated ``make signoff`` on a fresh clone of commit ``472a262``,
which adds the option of runs 52 to 56 (off), in the same way. It started
at 01:13 UTC on 25 December and took 112 min 12 s. All 13 steps passed,
with ``SIGNOFF PASS`` for ``xbar_tile`` (28 checks), ``xbar`` (30) and
``xbar_drops`` (31), the same three final DEFs, and the same own-check
figures as run 51. The commits after it add a second option that is off,
and documents.

The ingress stage of the drop count
-----------------------------------

The first register of each drop count is to stand in the ingress (design
review E1), but the ECO places it at the mean of what it connects to, which
in run 50 is x 162 to 189 um, next to the register block (E7). Runs 52 to 56
tried to put it in the ingress, on run 51's release build, with an option of
``functional_eco.tcl`` that is off by default (``DROPS_INPUT_SIDE``):

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup at SS before / after swaps
     - hold at FF after swaps
     - what it showed
   * - 52
     - the stage at the mean of its inputs alone
     - placement only
     - n/a
     - it stands at x 108 to 185 um, since the drop logic also reads the
       port enables and the queue's free slot
   * - 53
     - the stage at the mean of its own ingress unit's released cells
       (x 34 to 76 um), on one copied leaf shared with four register-block
       flops
     - -21.3 / +3.0 ps
     - -15.4 ps
     - the shared leaf spans 150 um and reaches the scan inputs up to 15 ps
       late
   * - 54
     - a copied leaf for each ingress unit
     - -20.8 / +3.1 ps
     - +0.6 ps, 19 ends short of 2 ps
     - copies of the released ``BUFx10`` and ``BUFx12f`` leaves load the
       parents of the ingress port registers, whose hold fell from 1.7 to
       0.1 ps
   * - 55
     - a ``BUFx4f`` leaf for each ingress unit
     - -18.2 / +2.9 ps
     - +1.8 / +5.9 ps
     - ``SIGNOFF PASS xbar_drops`` (30 checks, setup +2.4 ps, hold +1.8 and
       +6.1 ps, drop 1.56%, 1,546 cells added); own checks fail
   * - 56
     - run 55 with the released clock nets dont-touch through the route
     - -20.4 / +2.7 ps
     - +1.4 ps
     - the top's registers still 376.1 ps at SS; not signed off

Run 55 passed sign-off but not the own checks:

.. code-block:: text

   clock-figures: top mean arrival, clk, SS func           375.8 ps                            limit 380 ps   PASS
   clock-figures: tile u_tile3 registers, SS func          362.3 ps, -13.5 ps from 375.8 ps    limit 10 ps    FAIL
   flat: func  SS setup WNS     -0.9 ps TNS       -0.9 ps  hold WNS     13.7 ps TNS        0.0 ps
   flat: func  FF setup WNS     93.2 ps TNS        0.0 ps  hold WNS     -1.3 ps TNS      -61.3 ps

By the swap pass's own count at SS, the clock reached the top's registers
7.3 ps later than in run 50 (375.1 against 367.8 ps) and the tiles' 3.5 ps
later (357.5 against 354.0 ps). The clock root stands at the die center
(the multiplexers and the root and stage buffers at x 182 to 194 um, y 126
to 131 um), and the ECO's register-block stage and six of its copied leaves
stand around it. The router rewired the trunk's and roots' pin access
there: on the extracted top, the trunk carries 17.4 fF in release 1.0,
17.7 fF in run 50 and 18.9 fF in run 55, and tile root 2 22.9, 23.1 and
24.2 fF. The eight ingress leaves load four more parent nets of the top's
tree. Holding the released clock nets dont-touch (run 56) did not keep the
router off their wires, and the figures stayed. Run 50 shows the same
effect on a smaller scale: its top mean is 4.4 ps later than release 1.0's, and
tile 3 sits 9.8 ps from it against the limit of 10 ps (design review E13).

The ECO therefore stays as in run 50, with the option off, and E7 stays
open. A clean run of ``make drops-final`` with the option off rebuilt run
50's final DEF (``d2d3d5e0...``).

A box around the clock root
---------------------------

Runs 57 and 58 add a second option, ``DROPS_KEEPOUT``: new cells placed
inside a box around the clock root (x 176 to 200 um, y 120 to 140 um) move
to its nearest edge, and released leaves inside it are not copied. Both ran
on 7 threads beside run 59, so their routes are not those that 8 threads
would give, and neither was signed off.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup at SS before / after swaps
     - hold at FF, ``func`` / ``shift``
     - own checks
   * - 50
     - (as signed off)
     - +1.3 / +3.1 ps
     - +3.1 / +4.0 ps
     - pass: top mean 368.6 ps, tile 3 at -9.8 ps, flat setup +3.2 ps,
       flat hold +1.1 ps
   * - 57
     - the box, ingress stage as in run 50 (207 cells moved out)
     - +1.0 / +3.1 ps
     - +2.7 / +3.9 ps
     - pass: top mean 369.0 ps, tile 3 at -8.2 ps, flat setup +6.6 ps,
       flat hold +1.3 ps
   * - 58
     - the box and the ingress stage in the ingress (858 cells moved out)
     - +1.2 / +3.2 ps
     - +1.8 / +3.0 ps
     - fail: top mean 370.8 ps, tile 3 at -10.6 ps, flat hold -0.4 ps at FF

The box takes 1.6 ps off tile 3's distance and gains 3.4 ps of flat setup.
The ingress stage still costs about 2 ps of the top's mean, through the
eight leaves on the ingress parents. Both options stay off until a layout
with them is signed off.

CI
--

A clean clone of commit ``77802c2``, which holds both options off, ran
``bash .ci/run`` with an empty home while run 59 used 8 threads beside it:
15 of 15 steps passed in 16 min 33 s. The release's final DEF and the ECO's
final DEF that it rebuilt have the checksums of runs 36 and 50
(``6f6b9a6b...`` and ``d2d3d5e0...``), so the options change nothing while
they are off.

Not run
-------

- ``make handoff`` was not run on the builds of runs 51 and 59.
- Runs 52 to 58 ran on a copy of the release build, not from a clean
  checkout, and runs 57 and 58 on 7 threads.
