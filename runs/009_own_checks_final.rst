Own checks on the current layouts
=================================

Run 14: ``make own-checks OWN_THREADS=4`` on the signed-off tile (run 10) and
the top of run 16 (M7 grid, mended port nets, test-mode slew repair). It
ended ``own-checks: FAIL: flat-timing hold-buffers chains``; all three are in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - check
     - ``xbar_tile``
     - ``xbar``
     - verdict
   * - equivalence of the last netlist with the RTL
     - proved
     - proved
     - pass
   * - scan shift simulation (shift, capture, shift) through every chain
     - 4 chains, 0 captured flops unknown
     - 34 chains, 0 captured flops unknown
     - pass
   * - four-state reset (RTL, tile netlist, top netlist)
     - 78 checks, no unknown control output
     - 96 checks, no unknown control output
     - pass
   * - flat timing, both netlists with each copy's parasitics
     - n/a
     - func SS setup -161.2 ps; func FF +43.2 ps; shift +382.6 / +500.9 ps;
       hold +24.6, +8.8, +21.5, +7.9 ps
     - fail (setup at SS)
   * - SLVT share of cells (at most 25%)
     - 0.0%
     - 0.0%
     - pass
   * - hold-buffer share of cell area (under 7%)
     - 4.85% (2,931 buffers)
     - 8.58% (4,628 buffers)
     - fail at the top
   * - chains: trace, order, phase, balance within 10%
     - 2,366 to 2,367 flops
     - 34 chains traced; 2,103 to 2,367 flops (12.6%)
     - fail (balance)
   * - clock figures: port registers within 30 ps of the mean
     - insertion 193 / 202 / 209 ps at SS, skew 15.7 ps
     - insertion 357 / 455 / 483 ps at SS, skew 126.7 ps, port offset 25.4 ps
     - pass
   * - static drop in shift, every chain shifting random patterns
     - 0.083%
     - 0.259% (tiles at their own runs' functional power)
     - pass

The chain check now follows each tile chain end through its AND gate with
``test_mode``, which the RTL added after run 6; before that change it could
not trace the 32 tile chains at the top.
