Top placement and the ingress credit return
===========================================

The first placement of the top missed 640 ps by 123.5 ps (TNS -1,083 ps).
Eighteen of the nineteen failing endpoints were the same path in each input:
the queue departure register in the scheduler (near the SRAM, at x of about
200 um) drove the ingress credit counter at the west edge (x of about 33 um)
through about 165 um of wire and the counter's adder in one cycle. The worst
slack moved between -90 and -163 ps from one placement to the next, since the
placer could not put both ends near each other.

The departure is now registered inside the ingress before the counter. The
specification allows a credit to come back within 4 cycles of the departure,
and it now leaves 3 cycles after the last read.

The next placement reached -22.1 ps. Its worst path was row bus 2 to tile 7,
the farthest tile, with 486 ps of arrival against 464 ps required. The check
of the floorplan targets also found two tile channels of 12.02 um against the
12 um limit, because the macro placer rounds to a 48 nm grid; the tiles are
now stepped by a pitch snapped down to that grid, so every channel is 11.98
um. The placement after that met timing.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ps)
   * - 2
     - first placement
     - -123.5
     - -1,083
   * - 3
     - departure registered in the ingress
     - -22.1
     - -23.5
   * - 4
     - tile pitch snapped to the grid
     - +3.4
     - 0

These figures use ideal clocks. The clock tree was only tried at this point;
it gave 347 ps of skew between the tile pins and the top's registers and is
the next work.
