Clean-checkout sign-off of both levels
======================================

Run 36 is ``make signoff`` on a fresh clone of commit ``c20b617``, with an
empty home folder and an empty build folder, on 8 threads. The lock folder
stood beside the clone, so the lock check judged the locked limits and the
counts below are 28 checks at the tile and 30 at the top. A clone with no
lock folder beside it passes 27 and 29, the lock check having nothing to
judge. The run rebuilt both levels to GDS, the top's ECO included, and ran
the sign-off command at each level and the project's own checks. It took
68 minutes.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - tile to GDS, views
     - passed
     - 58 s, 8 s
   * - top to GDS with its ECO (66 swaps)
     - passed
     - 310 s
   * - ``signoff run signoff/xbar_tile.toml``
     - ``SIGNOFF PASS xbar_tile: 28 passed``
     - 708 s
   * - ``signoff run signoff/xbar.toml``
     - ``SIGNOFF PASS xbar: 30 passed``
     - 1,796 s
   * - power and drop under sustained unicast, tile and top
     - passed (12.96 mW, 0.34%; 236.7 mW, 1.64%)
     - 432 s, 423 s
   * - ``make own-checks``
     - failed: ``shift-ir`` stopped on a missing bump file of the top
     - 343 s
   * - ``make check-floorplan``
     - passed
     - 4 s

Both layouts were the same as those of runs 34 and 35 (the final DEFs carry
the same checksums), and every sign-off figure matched the record of run 35,
so the ``record`` check passed at both levels.

The own check of the drop in shift feeds the top at the bump squares that
the early drop analysis of the floorplan writes, and a clean build had never
run that analysis. Commit ``a9194ea`` makes the check run it first. The own
checks were then run again on the same layouts, at commit ``56bb777``:

.. code-block:: text

   equivalence: PASS xbar_tile, PASS xbar
   scan-sim: PASS 7 chains of 1352 to 1353 flops (tile), 59 chains of 1352 to 1403 flops (top)
   four-state: PASS rtl, tile-netlist, top-netlist
   flat-timing: PASS, no negative slack in func and shift at SS and FF
   slvt-share: PASS xbar_tile 0.0%, xbar 0.0% of cells (limit 25%)
   hold-buffers: PASS xbar_tile 3.02%, xbar 5.13% of cell area (limit under 7%)
   chains: PASS xbar_tile, PASS xbar
   clock-figures: PASS, every figure within its limit
   shift_ir: PASS xbar_tile 0.072%, xbar 0.481%
   own-checks: PASS

With both levels signed off, ``signoff run --release`` was run at each level
on the same layouts:

.. code-block:: text

   signoff run signoff/xbar_tile.toml --release   SIGNOFF PASS xbar_tile: 28 passed
   signoff run signoff/xbar.toml --release        SIGNOFF PASS xbar: 30 passed

``make handoff hold-reports ir-maps`` then filled both hand-off folders on
the same clone, each with its manifest, and every hold report and drop map
passed.
