First run of the own checks
===========================

The project's own checks (``make own-checks``) were run on the routed tile and
on a routed top taken at the same time, before the top's timing was closed.

.. list-table::
   :header-rows: 1

   * - check
     - ``xbar_tile``
     - ``xbar``
     - limit
   * - equivalence of the last netlist with the RTL
     - proved
     - proved (tiles and SRAMs at their pins)
     - proof found
   * - scan shift, capture, shift again
     - pass, 4 chains
     - pass, 34 chains of 2,103 to 2,367 flops, one edge per shift
     - every bit out as expected
   * - control outputs after reset, four-state
     - pass
     - pass on the RTL and the netlist
     - no unknown
   * - SLVT share of cells
     - 0%
     - 0%
     - at most 25%
   * - hold-buffer share of cell area
     - 4.06%
     - 6.15%
     - under 7%
   * - chain lengths
     - 2,366 to 2,367
     - 2,103 to 2,367 (12.6%)
     - within 10%
   * - port registers against the mean clock arrival, SS
     - 6.3 ps
     - 29.4 ps
     - 30 ps
   * - static drop at the shift peak
     - 0.16% (5.85 mW)
     - 0.28% (62.6 mW)
     - 0.5% tile, 1.9% top
   * - flat timing, both netlists with their parasitics
     - n/a
     - setup -192.3 ps (func, SS), hold -13.0 ps (shift, FF)
     - no negative slack

Two checks fail. The chain lengths cannot meet 10% with the top's 4,207
flops in two chains on phase 0, since each tile chain holds 2,367 flops and a
top chain would need at least 2,152. The flat setup miss runs from ``rst_n``
to the first reset register of the top, which carries six hold buffers; the
top timed alone with the tile's views shows the same path at -187.6 ps, so it
belongs to the top's unfinished timing closure, not to the hierarchy. The
flat hold miss at ``in_credit[4]`` in shift comes from the mean arrival of
``shift_clk0``, which flat timing takes over the tiles' registers too.

Every check was also run on a bad input and failed on it: a changed gate, a
broken chain link, a reset tied off, bypassed hold buffers, all logic in
SLVT, enlarged hold buffers, a register clocked off the tree, a tile fed at
one corner, and a tile pair clocked straight from ``test_clk`` in shift.
