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
   * - ``synth_extra.sdc``
     - a synthesis-only bound on the counters' loop (section How the ECO is
       placed, routed and closed)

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
  old one that differs from it. The one exception is a net that the patched
  RTL keeps by name as a register's released next value and that the command
  line names (``--released-next``): ``u_regs.serve_next[15:0]``, the read
  value of release 1.0 before the drop counters' share is ORed in. Each
  ``serve_data`` bit then takes one OR gate beside the released read
  multiplexer, which stays as it is. The released cells that drive nothing
  after the change are removed and listed (section Removed cells).

The RTL patch is written for this: ``serve_next`` and ``serve_drops`` carry
``(* keep *)``, so synthesis leaves them as nets of their own. A first patch
that copied the whole read cones of ``serve_data[15:0]`` put about 400 new
loads on the released counters' outputs in the densest part of the spine
(run record 015).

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

How the ECO is placed, routed and closed
---------------------------------------

``make drops-final`` runs these steps, each on the database of the one
before; each step's settings are in ``eco.mk``.

#. ``drops-synth``: synthesis of the patched RTL with the top's own script.
   ``synth_extra.sdc`` adds, for synthesis only, a bound of 300 ps on the
   counters' loop (``in_drops`` to ``in_drops``). Without it synthesis, which
   sees no wires, built the carry as a chain of 13 small cells that missed
   setup by 340 ps at SS once placed. Sign-off times the level's own
   constraints.
#. ``drops-patch``: the patch, as above.
#. ``drops-place`` (``flow/common/functional_eco.tcl``): the fillers are
   taken out and the patch applied. Each released net that two or more new
   cells read gets an isolation buffer of its own beside its driver, so that
   the released driver sees one input more and no new wire (the counters'
   resets on the released reset nets had slowed released registers by up to
   46 ps). The new cells are placed at the mean of what they connect to; those
   that would land in the register block (x 190 to 290 um, y 112 to 170 um)
   are mapped into the free rows below it (y 88 to 112 um), except the cells
   that drive a released pin. New registers are clocked from new leaf buffers
   that copy the nearest released leaf on its parent net, 20 registers to a
   leaf; a clock of eight new registers or fewer (the ``hclk`` clear bits)
   joins the nearest released leaf net itself and stands beside its driver.
   ``DROPS_INPUT_SIDE``, empty by default, names registers that stand
   instead at the mean of their own unit's released cells, each unit's on a
   small leaf buffer of its own (``DROPS_INPUT_SIDE_LEAF``). With the drop
   counts' ingress stage named (``u_ingress.drop_count``) the layout signed
   off, but the top's clock came 7 ps later and the tiles up to 13.5 ps from
   its mean, over the 10 ps limit (run record *Clean-checkout sign-off of
   release 1.1, and the ingress stage of the drop count*).
   ``DROPS_KEEPOUT``, also empty by default, is a box around the clock root
   (for example ``176 120 200 140``) out of which new cells are moved to its
   nearest edge and in which no released leaf is copied.
   Each new register is stitched into a top chain between two released
   flops, with a delay cell on each side of it: the one ahead stands beside
   the released flop that drives it, whose output is also a functional net,
   and the one behind beside the released flop that it drives. The new cells are legalized
   with every released cell locked, and the step stops if one moves. The new
   logic is then repaired on placement wires with every released cell and
   net dont-touch (``tools/functional_repair.tcl``), and legalized again.
#. ``drops-route`` (``flow/common/functional_route.tcl``): the session
   reads the libraries and the flow's constraints, since the router weighs
   each net by its slack; without them it laid the first wires of the
   changed nets over the released ones and stopped with about 14,000
   violations. The changed nets are routed incrementally, the new logic is
   repaired on extracted wires with released cells and nets held
   (``tools/functional_routed_repair.tcl``), the repaired nets are routed
   again, and the rows are filled.
#. ``drops-final``: the routed top is extracted as sign-off extracts it, the
   release's threshold-swap passes (clock balance, shift latency, hold,
   setup, with the release's targets) run on that extraction, the swaps are
   applied, the GDS is merged and the top is extracted again. The clock and
   shift groups of release 1.0 are already at their fastest twins, so those
   passes measure and swap nothing.

``make drops-own-checks`` runs the project's own checks on the result, and
``make drops-equivalence`` proves its netlist against the patched RTL.

Removed cells
-------------

The change removes 16 released cells, listed under ``except`` in
``signoff/xbar_drops.toml``: the logic that tells a mapped address from an
unmapped one for ``u_regs.state[1]`` (HRESP), whose cone the patch builds
anew because the words 0x0A0 to 0x0BC become mapped. After the change they
drive nothing. No other released cell is removed, resized by the ECO's
placement or moved; the swap passes change the threshold of released cells
in place, as in release 1.0.

Status
------

``signoff run signoff/xbar_drops.toml`` gives ``SIGNOFF PASS`` on the ECO's
top, and the own checks pass on it (run 50). Run record 016 gives the
figures of the ECO and of its sign-off, and the release notes the open
items.
