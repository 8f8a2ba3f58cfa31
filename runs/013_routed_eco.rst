Routed wires read as sign-off reads them, and a timing ECO
==========================================================

Run 29 left the top 1.4 ps short of hold at FF on eight ingress ends, where
the flow had met them, and the project's own flat timing and clock-figure
checks failed. All three came from reading the routed wires differently from
sign-off.

Extraction
----------

On run 29's layout the router's own extraction gave every net a median 13%
more total capacitance than the OpenROAD extraction that sign-off runs, half
as much ground capacitance again and a quarter less coupling. It also ignores
a resistance set on the cut layers. OpenROAD, reading the final DEF with the
platform's rules and via resistance, wrote a parasitics file equal to
sign-off's to the last digit. Timed on it, run 29's layout read -1.23 ps of
hold at FF and +5.3 ps of setup at SS (sign-off: -1.4 and +4.7), where the
router's file gave about +0.1 and -4.7 ps.

Every step after the final stage now reads ``results/final.spef`` from that
extraction: the ECO, the flow check on the routed top, flat timing, the clock
figures, the hold reports and the views. The flow check on the routed top
reads the ECO's database, so its row-bus miss (-5.5 ps, a key of its own in
the pending list) is gone.

Timing ECO
----------

A new stage after the final one swaps cells on the routed top for twins of
another threshold flavour with the same footprint, so no cell or wire moves.
It runs in sessions of one mode and one corner on the OpenROAD parasitics.
Run 33 tried the hold and setup passes alone on a layout that the new tile
views had changed:

.. code-block:: text

   eco choose: hold func FF: 115 swaps in all, 7 ends short of 2 ps
   eco choose: setup func SS: 118 swaps in all, 0 ends short of 3 ps
   eco verify: func at SS setup WNS 3.05 ps (-0.12 before), hold WNS 14.19 ps
   eco verify: func at FF setup WNS 94.07 ps, hold WNS 0.91 ps (-1.31 before)

Sign-off's slack check then passed in every mode and corner, but flat timing
failed by 28 ps of setup and 12 ps of hold at SS, and the clock figures, now
measured, showed why.

Clock balance on routed wires
-----------------------------

The clock tree stage levels the top's registers with the tiles' on estimated
wires (5 root stages: top 360.5 ps, tiles 351.1 ps at SS, 222.8 and 224.8 ps
at FF). On the routed layout the top's registers came out at 387.1 ps at SS
and 232.2 ps at FF, and the tiles' at 350.0 to 362.3 ps and 221.3 to
231.1 ps, so the top ran 31 ps behind at SS and 7 ps at FF. The tile pins
hang on long M6 and M7 wires, whose delay does not scale with the corner,
while the top's branch is mostly buffers. Flat timing counts the port budgets
from all registers, tiles included, so it read the ingress and credit ports
31 ps off.

A faster twin gains about three times as much at SS as at FF on the root
stages (all eight cells of the top's root chain: -33 ps at SS, -9.8 ps at
FF), which is the ratio that the offset asks for. The ECO's clock pass swaps
the groups of ``LEVEL_ECO_BALANCE_GROUPS`` one by one, reads the top's mean
and the tiles' (pin arrival plus the insertion of the tile's model) at SS and
FF after each, and keeps the count with the least offset. A second pass takes
the test clock's path to faster twins and, where that is not enough, the
functional trunk to its slower twin, until the shift latency at FF is within
38 ps of the functional one. A repeater halfway along the test clock's
178 um run was tried first and made it worse (53.6 ps against 48.5 ps).

Run 34 is that ECO on the layout of commit ``0ec5001``'s flow: 8 balance
swaps, 4 shift swaps, the trunk, and 53 hold and setup swaps, 66 cells in
all (54 to the regular threshold, 11 to the super-low one, 0.04% of the
cells).

.. list-table::
   :header-rows: 1

   * - figure
     - run 29
     - run 34
   * - sign-off setup slack, func SS
     - +4.7 ps
     - +2.1 ps
   * - sign-off hold slack, func FF / shift FF
     - -1.4 / +2.0 ps
     - +1.7 / +6.9 ps
   * - top registers' mean arrival SS / FF (own check)
     - not measured
     - 364.2 / 225.5 ps (limit 380 at SS)
   * - tiles' registers from that mean, SS / FF
     - not measured
     - -6.4 to +6.0 / -1.7 to +8.0 ps (limit 10)
   * - shift latency at FF over the functional one
     - not measured
     - 38.1 ps (limit 40)
   * - flat timing, worst setup / hold over both modes and corners
     - -23.0 / -5.3 ps
     - +4.6 / +1.4 ps
   * - port skew at sign-off
     - 13.7 ps
     - 6.9 ps
   * - cells, cell area
     - 27,843, 3,625 um2
     - 28,689, 3,740 um2

Remaining items
---------------

Sign-off's ECO items differ from the ECO's own reading by up to 3.8 ps of
setup on the ingress ends (+2.1 ps at sign-off where the ECO read +5.9 ps),
so the setup target of 3 ps is not met at sign-off, though setup is.
