First synthesis and tile size
=============================

The first synthesis of each level at full size, with the crosspoint depth at
2, gave about half the planned cell count.

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - synthesized cells
     - registers
     - cell area (um2)
   * - ``xbar_tile``
     - 38,000
     - 15,943
     - 9,467
     - 3,530
   * - ``xbar`` (own logic)
     - 25,000
     - 14,697
     - 4,211
     - n/a

The register count matches the plan (9,467 against about 9,400), so the
plan's estimate of about three other cells per register was high rather than
logic missing. Depth 1 gave 9,985 cells and 5,330 registers in a trial, which
is further from the planned size, so the depth stays at 2 and the planned
size in the implementation plan was corrected instead. Synthesis keeps every
register, and all of them map to DFFHQN so that they can be swapped for scan
flops.

With the scan flops swapped in, the tile holds 4,220 um\ :sup:`2` of cells.
At 68% starting utilization that is an 81.0 um square (core 78.84 um,
67.9%), against the 93 um of the plan. The top follows from it: four tiles
with 11.98 um channels and 6 um margins give 372 um, and two tile rows, the
86 um spine and two 4 um edge bands give 256 um.

.. list-table:: Tile through placement
   :header-rows: 1

   * - stage
     - cells
     - area (um2)
     - utilization
     - WNS (ps)
   * - floorplan, scan flops in
     - 15,942
     - 4,220
     - 67.9%
     - +44.3
   * - global placement, chains stitched
     - 17,581
     - 4,379
     - 70.4%
     - +14.1
   * - detailed placement
     - 17,581
     - 4,379
     - 70.4%
     - +20.4

The worst path after placement runs from the egress select register through
a three-level buffer tree to the egress data register (+20.4 ps), and the
next from a crosspoint's slot pointer through the round-robin pick to the
arbiter (+22 ps). Both meet. The crosspoints formed columns above their own
pins with no guidance beyond the pins; the egress logic did not form a band
along the north edge, which is the first place to look if egress paths fail
after routing.
