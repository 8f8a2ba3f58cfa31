First sign-off run of the routed tile
=====================================

The tile was taken through clock tree, routing and fill with its first
settings, and the sign-off command was run on it for the logic, timing,
layout and deck groups (``--only logic,timing,layout,decks``). The bench was
not ready yet, so the function group did not run.

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  equiv        5 of 5 items passed
   PASS  rtl          5 of 5 items passed
   PASS  routing      6 of 6 items passed
   FAIL  parasitics   0 of 3 items passed
           fail SS: 16 of 21550 loaded nets have no or partial parasitics (unrouted or open?): scan_in[0], ...
   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   ERROR power        the parasitics do not fit the layout (instance scan_in\[0\]_port_buffer:A not found)
   PASS  drc          3 of 3 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS
     - +8.9 ps
   * - hold slack, func FF
     - +3.7 ps
   * - clock latency, SS
     - 246 ps
   * - clock skew
     - 19.7 ps
   * - port-register skew
     - 8.5 ps
   * - clock slew at TT
     - 27.5 ps
   * - utilization
     - 77.2%
   * - cell area
     - 4,766 um2
   * - router violations, DRC markers beyond stock
     - 0, 0

The parasitics and power failures have one cause. The script that puts a
buffer on every bare port named the buffer and its inner net after the port,
brackets included. The parasitics writer escapes the brackets and the readers
did not match the escaped names, so 16 nets on the scan ports had no
parasitics, and the power analysis could not read the file. The buffers and
nets are now named without brackets. The next run must show both checks
passing.
