Release 1.1: drop counters
==========================

Release 1.1 adds ``IN_DROPS[i]`` (see the interface, section Drop counters)
as a functional ECO on the routed top of release 1.0. Release 1.0 keeps its
RTL, testbench and scripts; this folder holds the change and the ECO's
scripts.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``rtl.patch``
     - the RTL change, applied to a copy of ``rtl/`` under the build folder
   * - ``tb.patch``
     - the testbench change, applied to a copy of ``tb/``
   * - ``bench.mk``
     - ``make drops-bench``, the testbench's twelve runs on the patched copy
   * - ``BENCH.rst``
     - what the testbench change checks, its run times, and the faulty
       counters that it was seen to catch
   * - ``eco.mk``
     - the make targets of the ECO
   * - ``design_file.py``
     - the design file of the patched sources

How the patch is found
----------------------

``make drops-synth`` synthesizes the patched top with the top's own
synthesis script. ``make drops-patch`` compares that netlist with the
released top's final netlist (after its timing ECO) by random simulation
from free register, macro and port values (``flow/common/functional_patch.py``):

- registers are paired by name, and a register that the released top lacks
  is added;
- every released register, macro input and output port must compute the
  same next value in both, except the registers that ``DROPS_CHANGED`` names
  (``u_regs.state[1]``, which now takes addresses 0x0A0 to 0x0BC as mapped,
  and ``u_regs.serve_data[15:0]``, the read value). Any other difference
  stops the ECO;
- the cone of each new register is copied from the new netlist until it
  meets a register, a port, a macro or a released net that computes the same
  value, so the released logic is reused where it already exists;
- the cones of the changed released registers are copied whole, because a
  change that shows only on rare inputs (one address word in 64, behind the
  transfer and size checks) would let the simulation pair a new net with an
  old one that differs from it. The released cells that then drive nothing
  are removed and listed.

Uniform random patterns miss differences that need a rare pattern, such
as an all-zero bitmap, so most of the patterns are drawn in stretches in
which each source is 1 with a probability between 1/64 and 63/64. Random
simulation only chooses the patch. Equivalence of the ECO's netlist
with the patched RTL is proved by the sign-off's equivalence checks and by
the equivalence checker.

Estimate
--------

Written before the first ECO run, from the patch of the first synthesis:
168 registers (8 counters of 16 bits, 16 ingress and 16 register-block stages
of the drop count, 8 ``hclk`` clear bits), 981 logic cells (649 for the new
registers, 332 for the read value and the mapped-address bit), about 10 clock
leaf buffers and about 140 buffers for the 320 um crossing, slew and hold:
about **1,300 cells added**. The sign-off configuration's goal allows twice
that, 2,600.

Status
------

``make drops-place`` applies the patch to the released top's final
database with no released cell moved, and ``make drops-equivalence``
proves the patched netlist equal to the patched RTL. The incremental route
(``make drops-route``) does not close yet; run record 015 gives the
figures, the cause and the next step. The timing repair, extraction,
threshold-swap passes, hand-off and sign-off of ``xbar_drops`` have not run.
