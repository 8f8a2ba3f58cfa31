Tile signed off
===============

The tile was rebuilt with 5 ps of setup kept in hand by the routed repair
(flow: worst setup +5.2 ps, hold +8.5 ps after routing), its denser M5 grid
unchanged, and put through two whole ``signoff run`` passes in ``func`` and
``shift`` at SS, TT and FF. The first ran with ``--record`` and wrote the
tile's figures to ``runs/signoff.csv``; it failed only its record check, on
the pending row that the recording made obsolete. With that row removed and
the figures committed, the second run passed:

.. code-block:: text

   PASS  lock placement size grid structure design crossings equiv lvs
         parasitics electrical slack corners rtl routing exceptions
         constrained clocks sdc bench coverage gatesim drc mutants power ir
         record
   SIGNOFF PASS xbar_tile: 27 passed; not applicable: frozen, macros,
         antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS / TT / FF
     - +3.7 ps / +70.1 ps / +102.4 ps
   * - hold slack, func SS / TT / FF (shift alike)
     - +30.4 ps / +19.8 ps / +8.9 ps
   * - clock arrival at SS, clock skew, port-register skew, clock slew at TT
     - 201.0 ps, 16.1 ps, 8.6 ps, 32.5 ps
   * - static drop at the functional peak, VDD and VSS
     - 0.27%, 0.29% (limit 0.5%)
   * - power over the power window (29.76 to 45.12 ns)
     - 10.98 mW
   * - utilization, cell area, placed cells
     - 76.5%, 4,724 um2, 21,012
   * - router violations, DRC violations
     - 0, 0 (the deck ran on 36 of the die's 81 windows)
