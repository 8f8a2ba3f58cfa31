Top: layout faults mended, grid and unicast power
=================================================

Runs 11 to 15 took the top from the first whole sign-off (run 9) to a run
in which only slack, one slew item and the record failed.

Layout faults (found by run 9)
------------------------------

The scripts that buffer the ports and stitch the chains moved each port
onto a new net and left the old net, which kept the port's name, on the
logic. Sign-off reads the layout back from DEF by name, so the old net and
the port merged: loops and double drivers through the tile chain ends, and
the phase-2 test clock gate's scan enable on a chain end. The flow's own
netlist writer renamed the old net, so the flow's equivalence check never
saw it. Ports now keep their nets; the flow check fails on any net that
carries a port's name, and ``make flow-check-bad LEVEL=xbar`` shows it
failing. With the AHB crossings listed, and the top's chains kept from
ending on an AHB register, ``--only`` runs on the rebuilt top passed
structure, crossings, equiv, rtl, electrical and gatesim.

Run 11: M7 strap pitch
----------------------

The static drop failed by 0.01 points at the memories (VSS 1.91% against
1.9%). Denser M6 straps in the memories' own grid raised the drop to 25.7%
(the memories lost their M6 landing) and were dropped. M7 straps every
5.4 um instead of 10.8 um gave 1.73% on VDD and 1.51% on VSS, with the
deck clean (``--only ir,grid,drc``).

Run 12: whole sign-off with ``--record``
----------------------------------------

.. code-block:: text

   SIGNOFF FAIL xbar (not signed off): 27 passed; failed: electrical, record;
         open: slack
   FAIL  electrical  slew/func/SS: 46 pins over; worst _15963_/B 0.4591 ns (at most 0.32)
   OPEN  slack       setup/func/SS: -0.16734 ns, rst_n to reset_first; 652 of 13406 endpoints miss
                     setup/func/TT: -0.031739 ns; 216 of 13406 endpoints miss
   FAIL  record      nothing fails under the pending row xbar:record

The slew failure is the test mode net into the 64 gates of the tile chain
ends, which the routed repair did not see because case analysis held it;
the repair now lifts the test mode's case analysis as it did the scan
enable's. The figures that this run recorded were not kept, since the
layout was rebuilt.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS / TT / FF
     - -167.3 ps / -31.7 ps / +39.0 ps
   * - hold slack, func and shift, SS / TT / FF
     - +24.3 ps / +14.4 ps / +8.5 ps
   * - clock arrival of clk at SS / TT / FF; of shift phase 0 at SS
     - 456 ps / 332 ps / 261 ps; 562 ps
   * - static drop at the functional peak, VDD and VSS
     - 1.78%, 1.54% (limit 1.9%)
   * - power over the power window, tiles at their own run's power
     - 214.8 mW
   * - coverage, lines and branches; mutants, all and control
     - 99.5%, 98.6%; 93.3%, 100%
   * - utilization of the die (cells, taps, macros), wire length
     - 62.2%, 631 mm
   * - router violations, DRC violations
     - 0, 0

Run 13: sustained permutation unicast
-------------------------------------

``signoff run signoff/xbar_unicast.toml --only power,ir`` took the power
from the bench's unicast run between 113.6 and 441.3 ns, while every input
streams to its own output: 220.5 mW, and a worst drop of 1.81% on VDD and
1.62% on VSS, under the 1.9% limit. This answers the second reading's case
S4 at the top.

Run 15: ingress registers moved to the mean arrival (rejected)
--------------------------------------------------------------

A step after the clock tree fed each leaf buffer of the ingress and reset
registers one tree level higher while that brought it nearer the mean
arrival at FF (14 leaves, 10 levels raised). Hold repair then added more
buffers (5,502 against 4,628) and the ingress setup got worse (-188.6 ps
against -170.2 ps for the committed flow after routing), so the step was not
taken. The reference register of the port budgets sits among the ingress
registers, so moving them moves the reference too.
