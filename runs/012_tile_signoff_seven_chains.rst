Tile signed off with seven chains and a shorter tree
====================================================

The tile was rebuilt with seven scan chains (``scan_in[6:0]``,
``scan_out[6:0]``, 1,352 and 1,353 flops each), its pins at the middle of
each seventh of the spine edge, and a shorter clock tree. The tree step swaps
each of the 128 beat-register gates for the low-threshold ICGx8DC, which
drives its leaf buffers directly (about 26 ps at SS, against 54 ps for ICGx4
and the buffer behind it), builds the tree of the fast low-threshold buffers
(BUFx6f, 12f, 16f, 24, with BUFx16f at the leaves) and bounds its skew at
30 ps. Tighter skew bounds (8 to 20 ps) made the tree deeper and about 14 ps
later; sink cluster sizes, diameters, inverters and the root buffer were
tried and gave nothing (run 21).

Run 22 was the tile's whole ``signoff run`` with ``--record`` in ``func``
and ``shift`` at SS, TT and FF, on commit ``80118d3``:

.. code-block:: text

   PASS  lock placement size structure design lvs equiv crossings electrical
         parasitics slack corners routing rtl grid power exceptions clocks
         constrained sdc bench ir coverage drc gatesim mutants goals
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xbar_tile: 27 passed; not applicable: frozen, macros,
         antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - run 22
   * - setup slack, func SS / TT / FF
     - +3.7 / +70.1 / +102.4 ps
     - +20.3 / +83.3 / +111.4 ps
   * - hold slack, SS / TT / FF (shift alike)
     - +30.4 / +19.8 / +8.9 ps
     - +30.2 / +14.8 / +3.3 ps
   * - clock arrival at SS / FF, skew, port-register skew, slew at TT
     - 201.0 ps, 16.1 ps, 8.6 ps, 32.5 ps
     - 178.9 / 106.8 ps, 9.8 ps, 4.4 ps, 26.4 ps
   * - insertion in the SS view, min / max clock tree path
     - 175.5 / 207.0 ps
     - 158.1 / 183.4 ps
   * - static drop at the functional peak (limit 0.5%)
     - 0.29%
     - 0.31%
   * - power over the power window, of which clock
     - 10.98 mW
     - 11.94 mW, 3.04 mW
   * - utilization, cell area, placed cells
     - 76.5%, 4,724 um2, 21,012
     - 77.0%, 4,758 um2, 19,810
   * - coverage, mutants (all, control)
     - 100%, 97.9%; 93.3%, 90%
     - 100%, 97.9%; 93.3%, 90%
   * - router and DRC violations
     - 0, 0
     - 0, 0

The hold slack at FF fell to +3.3 ps, which the 3 ps that the routed repair
keeps in hand allows. Power rose by 1 mW with the larger gates and the
leaf buffers; the drop stays within its share.
