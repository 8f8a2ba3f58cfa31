First whole sign-off run of the top
===================================

The top was built from a clean clone at commit ``6572dd7`` (tile with the
first grid, top through routing and GDS) and put through a whole ``signoff
run``. It ended ``SIGNOFF FAIL xbar (not signed off): 20 passed; failed:
gatesim, equiv, rtl, structure, crossings, ir, electrical, levels, record;
open: slack``. DRC and mutants passed.

.. code-block:: text

   PASS  placement, size, design, grid, parasitics, corners, macros, lvs,
         coverage, bench, power, routing, clocks, exceptions, constrained, sdc
   FAIL  structure    fail loop: 36 combinational loops not listed ...
                      fail drivers: 37 nets with drivers that can fight ...: scan_out[0], ...
   FAIL  equiv        fail outputs: 4 of 582 outputs differ ...: test_phase[0] ... test_phase[3]
                      fail loops: only in the final netlist: the loop through scan_out[0] ...
   FAIL  electrical   fail slew/func/SS: 45 pins over; worst max_length17366/A 0.4375 ns (at most 0.32)
   OPEN  slack        fail setup/func/SS: -0.19557 ns, rst_n to reset_first; 685 of 13406 endpoints miss
   FAIL  rtl          as equiv
   FAIL  crossings    fail unlisted/func: 4775 crossings with no [[crossing]] entry ...
   FAIL  ir           fail drop/VSS: 1.905 % (at most 1.9), 13.3 mV at gen_input[1].u_queue.u_sram.u_macro
   FAIL  gatesim      fail final/test=unicast: ... ERROR cycle 1: test_phase is 1110 with test_mode low

The synthesized netlist passes every gate-level run, and equivalence finds
the faults only in the final netlist, so they were made by the layout steps. Two of them stand out. The scan_out ports of the tile chains, which the
RTL now gates with ``test_mode``, come out of the layout with two drivers and
with loops through them. The clock gate of shift phase 2 has its scan enable
tied to a functional reset net instead of ground, so the phase pulses outside
test mode. Both point at the scripts that stitch, trim and buffer the scan
ports and the scan enable at the top; finding the exact step is the next
work.

The setup miss at SS is the path from ``rst_n`` to the top's first reset
register, padded with six hold buffers; 685 endpoints miss in all. The IR
drop misses by 0.005 points at an SRAM. The crossings of the AHB handshake
need their entries in the configuration.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS and TT
     - -195.6 ps, -49.7 ps
   * - static drop, worst rail
     - 1.905% (limit 1.9%)
   * - checks passed
     - 20, with slack open and 9 failed
