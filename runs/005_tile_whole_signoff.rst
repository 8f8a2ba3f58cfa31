First whole sign-off run of the tile
====================================

The routed tile, with its port buffers renamed and the bench complete, was
put through a whole ``signoff run`` in ``func`` and ``shift`` at SS, TT and FF.
Twenty-five checks passed, among them bench, gate-level simulation on both
netlists, coverage, mutants, equivalence, crossings, slack, clocks,
electrical, parasitics, routing, DRC and LVS. Two failed.

.. code-block:: text

   FAIL  ir
           fail drop/VDD: 0.62043 % (at most 0.5), 4.34 mV at clkbuf_leaf_5_clk (57.618, 42.39)
           fail drop/VSS: 0.54214 % (at most 0.5), 3.8 mV at clkbuf_leaf_2_clk (32.562, 48.06)
   ERROR record       runs/signoff.csv has no row for xbar_tile: run once with --record, and commit it
   SIGNOFF FAIL xbar_tile (not signed off): 25 passed; failed: ir, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack (worst mode and corner)
     - +18.3 ps
   * - hold slack (worst mode and corner)
     - +2.4 ps
   * - power over the workload's window
     - 11.04 mW
   * - static drop, VDD and VSS
     - 0.62%, 0.54% (limit 0.5%)
   * - clock skew, port-register skew, clock slew at TT
     - 11.5 ps, 6.4 ps, 27.0 ps
   * - utilization, cell area
     - 76.6%, 4,730 um2
   * - router violations, DRC markers beyond stock
     - 0, 0

The drop is measured in the window of the functional peak (the opening burst
of all eight inputs broadcasting, 29.76 to 45.12 ns), which draws 11.0 mW,
against the 9 mW that the grid was sized for. The worst points lie in the
middle of the tile. The grid feeds the M1 and M2 rails only from M5 straps
every 5.4 um, and the rails are 18 nm wide, so most of the drop is along the
rails between straps. The M5 straps now run at 2.7 um, which halves the
longest rail run; the M6 straps and pins stay at 5.4 um.

The record check needs a committed ``runs/signoff.csv``, which the next whole
run writes with ``--record``.

After the change, the power, drop and slack checks were run again on the
rebuilt tile (``--only power,ir,slack``).

.. list-table::
   :header-rows: 1

   * - figure
     - M5 at 5.4 um
     - M5 at 2.7 um
   * - power over the window
     - 11.04 mW
     - 10.93 mW
   * - static drop, worst rail
     - 0.62%
     - 0.29%
   * - setup slack, func SS
     - +18.3 ps
     - -1.2 ps (49 endpoints, 22.7 ps in all)
   * - hold slack
     - +2.4 ps
     - +8.9 ps

The drop now meets its limit with room. The setup miss is on the row-bus
input registers at the spine edge, whose pins now have fewer M5 tracks
beside them; it is listed as open and is left for a routed ECO.
