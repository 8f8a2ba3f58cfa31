Release notes
=============

Release 2.0
-----------

Release 2.0 is the 1.75 GHz speed grade: release 1.1's crossbar, drop
counters included, laid out again at a core period of 571 ps as
``xbar_tile_1750`` and ``xbar_1750`` (*Implementation plan*, Release 2.0).
It is a drop-in for release 1.1, with the same top outline, ports, pin
shapes and pin order, and the same tile outline. The RTL and testbench are
release 1.1's. Releases 1.0 and 1.1 keep rebuilding with the final DEFs of
runs 36 and 50, which CI on a clean clone confirmed.

The grade is **not signed off**. ``signoff run`` gives ``SIGNOFF OPEN`` at
both levels (runs 68 and 77, recorded with ``--record``), with every check passing
except those that run the testbench: two of its twelve runs fail at 571 ps
on the locked testbench's own stimulus, and coverage and mutants cannot run
without them. The top's ``levels`` check is open because the tile's run is.

.. list-table::
   :header-rows: 1

   * - figure
     - ``xbar_tile_1750``
     - ``xbar_1750``
   * - sign-off verdict
     - OPEN, 23 passed; open: bench, coverage, mutants, gatesim
     - OPEN, 25 passed; open: bench, coverage, mutants, gatesim, levels
   * - setup slack at SS
     - +5.8 ps
     - +3.9 ps
   * - hold slack at FF, ``func`` and ``shift``
     - +2.6 and +2.6 ps
     - +1.4 and +4.1 ps
   * - static drop at the functional peak
     - 0.38% (limit 0.5%)
     - 1.51% (limit 1.9%)
   * - power over the power window
     - 13.47 mW
     - 245.5 mW, tiles included
   * - SLVT share of cells (own check)
     - 4.8%
     - 2.8%
   * - hold buffers, share of cell area (own check)
     - 4.55%
     - 3.82%
   * - mean clock arrival at SS (own check, limit 330 ps)
     - n/a
     - 318.5 ps
   * - tile registers from that mean, SS / FF (own check, limit 10 ps)
     - n/a
     - -0.5 to +7.6 / +11.5 to +17.9 ps, fails at FF
   * - shift latency over the functional one at FF (own check, limit 40 ps)
     - n/a
     - 39.4 ps
   * - phase crossings in shift at FF (hand-off hold report, above 1,250 ps)
     - none at this level
     - 1,252.0 ps
   * - flat timing, setup at SS / hold at FF (own check)
     - n/a
     - -23.8 / +4.1 ps, fails on ``in_credit``
   * - scan shift simulation, four-state reset, chains, equivalence (own checks)
     - pass
     - pass, 59 chains of 1,352 to 1,459 flops
   * - unicast and broadcast cycles per cell
     - 8.0, 8.0
     - 8.0, 8.0

.. image:: images/xbar_1750_routed.png
   :alt: Release 2.0 top, coloured by input

What changed
~~~~~~~~~~~~

- The constraints take the period and port budgets as variables, which the
  grade sets in ``constraints/xbar_1750.sdc`` and
  ``constraints/xbar_tile_1750.sdc``; release 1.x's values are the defaults.
- ``make g1750-*`` builds the grade under ``build/g1750`` with the settings
  in ``grades/1750``: SLVT clock trees at both levels, SDFHx1 SLVT first
  ingress, reset and credit registers, repairs before the top's ECO kept off
  SLVT, the swap ECO on the tile, and the tile's M5 straps at 2.16 um.
- The top's ECO swaps the four phase gates as one and times the phase
  crossings in shift with the quarter shift period as hold uncertainty
  (``constraints/xbar_1750.crossings.sdc``), so that every crossing holds
  by more than 1,250 ps (run 77, which otherwise has run 68's layout).
- ``make g1750-stand-in-signoff`` runs sign-off's function checks with the
  stand-in testbench (``grades/1750``).
- ``make handoff`` writes the grade's two levels to
  ``build/handoff/xbar_tile_1750`` and ``build/handoff/xbar_1750``, beside
  releases 1.0 and 1.1.

Open items
~~~~~~~~~~

- The testbench's ``egress_credit`` and ``ahb`` runs fail at 571 ps on the
  RTL and the netlists. Both failures were traced to the locked testbench's
  stimulus, and the RTL meets the interface in both (run record *Release
  2.0, the 1.75 GHz speed grade*). Coverage and mutants need every run to
  pass. All stand in ``signoff/pending``. A stand-in testbench with those
  two stimulus faults mended passes all twelve runs on the RTL at 571 ps
  (``make g1750-stand-in-bench``). Run through sign-off's bench, coverage,
  mutant and gate-level checks on both levels (``make
  g1750-stand-in-signoff``), it passes all twelve runs on the RTL and both
  netlists, with 99.5% line and 98.8% branch coverage and 90% and 100% of
  mutants caught at the top (run 77). That is no sign-off.
- At FF the tiles' registers run 11.5 to 17.9 ps behind the top's mean
  arrival, against the limit of 10 ps, and flat setup at SS misses by
  23.8 ps on the ``in_credit`` outputs. Five attempts (runs 66, 67, 69,
  71 to 76, and 79 and 80) did not level both corners. One spaced the
  tiles' H nets from their neighbours, which brought the two top pairs
  within 10 ps at both corners, but the router's detours on the two bottom
  pairs left them up to 19 ps behind at FF (run record *Release 2.0: the tiles' clock
  branch on non-default wires, and the phase crossings*).
- A clean-checkout ``make signoff`` of commit ``120c384`` (run 78, 175
  minutes on 8 threads) rebuilt and signed off releases 1.0 and 1.1 with the
  layouts of runs 36 and 50, and rebuilt the grade with run 77's layouts,
  giving ``SIGNOFF OPEN`` at both grade levels. Its one failed step is the
  grade's own checks, on the two items above.

Release 1.1
-----------

Release 1.1 adds a drop counter per input, ``IN_DROPS[i]`` at 0x0A0 + 4i
(*Interface*, Drop counters), as a functional ECO on release 1.0's routed
top. The tile is release 1.0's. The top's layout is run 50's
(run record *Release 1.1 ECO: route, timing and sign-off of the drop
counters*), made by ``make drops-final`` from the released top's final
database. Release 1.0's RTL, testbench and flow are unchanged, and a clean
clone rebuilt release 1.0's final DEF with run 36's checksum.

What changed
~~~~~~~~~~~~

- The RTL change and the testbench change are patches in ``eco/drops``,
  which make applies to a copy of the sources under the build folder. The
  register map gains ``IN_DROPS``, and ``COUNTER_CLEAR`` bits 23..16 clear
  the counters.
- The ECO adds 1,530 cells (168 registers), removes the 16 released cells of
  the old mapped-address logic, which drive nothing after the change, and
  moves none. It routes 2,763 nets again. The new registers join the top's
  three phase-0 chains, which come to 1,451, 1,462 and 1,462 flops.
- The top is signed off with ``signoff/xbar_drops.toml``, which includes the
  top's locked limits and holds ports, pins, pin order, outline and placement
  to release 1.0's layout.

.. image:: images/xbar_drops_routed.png
   :alt: Release 1.1 top with the ECO's cells coloured

Sign-off
~~~~~~~~

``signoff run signoff/xbar_drops.toml`` gave ``SIGNOFF PASS`` in ``func`` and
``shift`` at SS, TT and FF, 30 checks with the lock folder beside the
checkout (run 50, which wrote the figures with ``--record``), and the own
checks passed on the same layout. A clean checkout of commit ``7142826``
then ran ``make signoff`` (run 51): it rebuilt release 1.0 with run 36's
layouts, applied the ECO with run 50's layout, and gave ``SIGNOFF PASS`` for
``xbar_tile`` (28 checks), ``xbar`` (30) and ``xbar_drops`` (31, the
``record`` check comparing every figure with run 50's), with the own checks
passing, in 114 minutes on 8 threads. Run 59 repeated it on commit
``472a262`` in 112 minutes with the same layouts and results.

.. list-table::
   :header-rows: 1

   * - figure
     - ``xbar``, release 1.1
   * - setup slack at SS
     - +2.4 ps
   * - hold slack at FF, ``func`` and ``shift``
     - +2.8 and +6.9 ps
   * - flat timing, setup at SS / hold at FF (own check)
     - +3.2 / +1.1 ps
   * - static drop at the functional peak / in shift (own check)
     - 1.54% / 0.48%
   * - power over the power window, tiles included
     - 223.9 mW
   * - cells added, removed, moved
     - 1,530 (goal at most 2,600), 16 (16 listed), 0
   * - coverage (lines, branches), mutants caught (all, control)
     - 99.5%, 98.8%; 90%, 100%
   * - clock figures at SS: top mean, worst tile offset, AHB port registers
     - 368.6 ps, -9.8 ps (tile 3), 4.1 ps
   * - hold buffers and scan delay cells, share of cell area (own check)
     - 5.53% (run 51)

``make drops-handoff`` (also the last step of ``make handoff``) writes the
top to ``build/handoff/xbar_drops/`` with its manifest, hold reports of both
modes at SS and FF, which pass, and drop maps of both modes
(*Hand-off to chip integration*).

Open items
~~~~~~~~~~

- The ingress register of the drop count stands between the ingress and
  the register block, not in the ingress (design review E7). Placed in the
  ingress (runs 53 to 56), the layout signed off but the own clock check
  failed, because the ECO's new loads and wires slow the released clock
  tree (E13).
- The ECO takes the top's mean clock arrival at SS from 364.2 to 368.6 ps,
  and tile 3 sits 9.8 ps from it against the 10 ps limit (E13).
- The bench sees the design only at its ports, so a lag one edge longer or
  shorter than the interface states passes it (release 1.1 testbench notes).

Release 1.0
-----------

Release 1.0 is the crossbar as two hardened levels, the column tile
``xbar_tile`` and the top ``xbar``, in ASAP7 at 640 ps. Its layouts are those
that ``make signoff`` built from a clean checkout of commit ``c20b617``
(run 36). The commits after it change the project's own checks, the protocol
models, the layout picture and the documents, not the design or its layout
stages, so you rebuild the same
layouts from the release commit with ``make signoff``, followed by
``make handoff hold-reports ir-maps``.

Contents
~~~~~~~~

- The RTL of both levels and its testbench, the protocol models and the
  constraints of the ``func`` and ``shift`` modes.
- The flow of both levels: synthesis, scan, floorplan, power grid,
  placement, clock tree, routing, the routed repair and the top's timing
  ECO, as scripts, with the sign-off configuration of each level.
- For each level, in ``build/handoff/LEVEL/``: the routed database, DEF,
  GDS, LEF abstract, timing models at SS, TT and FF, netlist, parasitics and
  the constraints of both modes, with a manifest of checksums
  (*Hand-off to chip integration*).
- Hold reports of both modes at SS and FF, and maps of the static drop of
  both levels in every mode (*Hand-off to chip integration*, section IR
  drop).
- The integration notes (*Integration notes*) and this page.

Sign-off
~~~~~~~~

The sign-off command judged both levels in ``func`` and ``shift`` at SS, TT
and FF, on layouts that a clean checkout rebuilt with ``make signoff``
(run 36), and the project's own checks passed on the same layouts. Run 36
had the lock folder beside the checkout, so the lock check judged the locked
limits and the count is 28 checks at the tile and 30 at the top. A clean
checkout with no lock folder beside it passes 27 and 29 checks, because the
lock check then has nothing to judge.

.. list-table::
   :header-rows: 1

   * - figure
     - ``xbar_tile``
     - ``xbar``
   * - verdict
     - ``SIGNOFF PASS``, 28 checks
     - ``SIGNOFF PASS``, 30 checks
   * - setup slack at SS
     - +20.3 ps
     - +2.1 ps
   * - hold slack at FF, ``func`` and ``shift``
     - +3.3 and +3.3 ps
     - +1.7 and +6.9 ps
   * - static drop at the functional peak
     - 0.31%
     - 1.52%
   * - power over the power window
     - 11.94 mW
     - 223.0 mW with the tiles
   * - cell area, placed cells
     - 4,758 um\ :sup:`2`, 19,810
     - 3,740 um\ :sup:`2`, 29,209
   * - coverage (lines, branches), mutants caught (all, control)
     - 100%, 97.9%; 93.3%, 90%
     - 99.5%, 98.6%; 93.3%, 100%

``signoff run --release`` then gave ``SIGNOFF PASS`` at both levels on the
same layouts, with nothing open (run record *Clean-checkout sign-off of
both levels*).

The static drop is within its budget on both rails. The specification's 3%
at 1.25 times the peak is 2.4% at the measured peak, and 1.9% of that is the
top's share. The top reaches 1.52% at its functional peak and 1.64% under
unicast. At 1.25 times the peak its VSS rail comes to 1.90% and 2.05%, which
the share allows, because the share applies at the measured peak. Both
levels together reach 2.29% and 2.47% at 1.25 times the peak, against 3%.

Open items
~~~~~~~~~~

The pending list is empty. These limits of the release stand:

- The memory ``fakeregfile_128x64`` has a typical view only, so every
  figure on a memory path and every power and drop figure at the top is an
  estimate (*Hand-off to chip integration*, Caveats).
- The tile draws 8.6% more under sustained unicast than over the broadcast
  burst that the specification names as the functional peak.
- Sign-off reads the first ingress registers up to 3.8 ps worse in setup
  than the timing ECO does, so those ends hold 2.1 ps of setup at SS where
  the ECO aimed at 3 ps.
- Only TT was solved for static drop. No dynamic drop or current density is
  judged.
- The protocol models run at 2 inputs by 2 outputs with 2-beat cells; what
  they leave out is listed in *Protocol models*, Limits.
