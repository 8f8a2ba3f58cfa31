Integration notes
=================

This page is for the team that places ``xbar`` in the fabric chip. The
interface specification gives the ports, registers and protocols; the notes
below cover what the chip around the crossbar must do.

Clocks and resets
-----------------

``clk`` and ``hclk`` are asynchronous to each other. Both resets must be
released synchronously to their own clock, and each must be held for at
least its minimum length (16 ``clk`` cycles for ``rst_n``, 4 ``hclk`` cycles
for ``hresetn``). ``rst_n`` may be asserted alone at any time.

A core reset drops every cell in the crossbar and restarts all sixteen links.
Reset the credit state of the eight ingress neighbors and the eight egress
neighbors with the same reset, or with one that is released no later, so
that both ends of each link start from their reset counts: 16 credits at each
ingress neighbor and 0 outstanding cells at each egress port. Ingress
neighbors must not send a beat before the third rising ``clk`` edge at which
``rst_n`` is high; earlier beats are ignored and cost no credit.

Restarting an egress neighbor
-----------------------------

To reset one egress neighbor while the crossbar runs:

1. Clear bit *j* of ``OUT_ENABLE``. Cells that have started are sent whole,
   and cells that wait for output *j* are discarded.
2. Wait until ``OUT_CELLS[j]`` stops counting, then reset the neighbor, and
   make sure that no credit it sent before the reset is still on its way.
3. Write bit *j* of ``OUT_CREDIT_CLEAR`` so that the outstanding count
   matches the neighbor's empty buffer.
4. Set bit *j* of ``OUT_ENABLE`` again.

Disabling and enabling an output without step 3 keeps its outstanding count,
which is right whenever the neighbor keeps its cells.

Throughput
----------

Each output sends one cell per 8 cycles only if its neighbor returns a credit
within the time the limit allows. With the reset limit of 8, a neighbor that
returns each credit within 56 cycles of the cell start never stalls the
output.

Test
----

Before raising ``test_mode``, run ``test_clk`` for at least one cycle with
``test_mode`` low. That clears the phase divider, which may come out of
power-up with no phase or several phases set. In test mode, hold ``scan_en``
high for shift and low for capture, and change it, ``test_mode`` and the
clocks' selection only while ``test_clk``, ``clk`` and ``hclk`` are stopped
low. One shift is four ``test_clk`` cycles, phase 0 first, and ``test_clk``
must stop only after phase 3. Drive and sample each chain on its own phase,
forwarded on ``test_phase``, which pulses only while shifting. The kit's scan
flop has an inverted output, so each chain inverts at every flop. The chain
lengths and orders come with the netlists.

A shift overwrites every register, so assert ``rst_n`` and ``hresetn`` for
at least their minimum lengths before functional traffic.

Power
-----

The die carries a bump array at a 50 um pitch on both rails, VDD and VSS
alternating in a checkerboard. The IR-drop limit of 3% at 1.25 times each
mode's peak is shared as 1.9% in the top and 0.5% in each tile. Each SRAM is
taken at 3 mW in functional mode.
