Design review
=============

The plan was reviewed against the requirements before design work, by
readers who had no part in it. Each finding below gives its failing case,
the fix taken into the plan and the specification, and the test or run that
covers it. Bench runs are named by their ``+test`` plusarg. The status of
each test or run stands in the run table and in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R1
     - high
     - Input 3 is disabled at beat 4 of a cell. Beats 4 to 7 and the next 15
       cells are dropped without credits, so after re-enable the neighbor has
       none left. Framing errors, a core reset with cells queued, and a beat
       sent during reset lose credits the same way.
     - Every cell that starts with ``sop`` is either queued, with its credit
       returned when it leaves, or dropped with its credit returned at once.
       The enable is read at beat 0 only. A core reset restarts all sixteen
       links, and each port's first accepting edge is specified.
     - ``disable``, ``malformed``, ``reset_core``
   * - R2
     - high
     - The egress credit counter is loaded with the limit, so a limit write
       with 3 cells outstanding either does nothing or overruns the neighbor
       by 3 cells. After the neighbor alone is reset, the output never sends
       again.
     - The egress counts outstanding cells against the limit, which is read
       at each cell start. The count clears at core reset and by a write to
       ``OUT_CREDIT_CLEAR``, which software issues after restarting the
       neighbor.
     - ``egress_credit``
   * - R3
     - high
     - ``hresetn`` passes a two-register synchronizer, so the slave is still
       in reset when the first transfer arrives, and the write is lost with
       an OKAY response.
     - Both resets are released synchronously at the pin and used in their
       own domain; only the copies that cross domains are synchronized.
     - ``reset_core``, ``reset_min``
   * - R4
     - medium
     - A stopped divider leaves one phase high, so switching between shift
       and capture gives that tile pair an extra edge and its chains shift
       one bit more.
     - Each phase is a ring bit gating ``test_clk`` (ring on the falling
       edge, reset while ``test_mode`` is low), so all phases are low
       whenever ``test_clk`` stops low.
     - scan shift simulation on the netlists: shift, capture, shift again
       through all 34 chains (passes, runs 6 and 14); ``test_clocks``
   * - R5
     - high
     - 38,000 cells with 8,900 scan flops need about 5,900 um\ :sup:`2`,
       88% of an 82 um tile, and the die left no rows for the ``out_*``
       buffers.
     - Tile of about 93 um at 68%, sized from the first scan netlist; bands
       of standard-cell rows along the north and south die edges; die of
       about 420 x 280 um.
     - first synthesis counts (run 1); floorplan check script (passes);
       sign-off ``electrical`` at the top (passes, run 16)
   * - R6
     - high
     - With VDD and VSS alternating on the 50 um bump pitch, the spine at
       1.8 W/mm\ :sup:`2` drops about 2.9% in the top against a 1.6% share.
     - IR limit split as 1.9% top and 0.5% tile; wide M8 and M9 straps on
       every bump row and column, fed only at the bump sites; SRAM columns at
       least 50 um apart.
     - early IR run on the floorplan grid (0.94%, run 4); sign-off ``ir``
       at the tile (0.62%, fails, run 7; 0.29% with M5 at 2.7 um, passes,
       run 10); shift-mode IR check (0.083% tile, 0.259% top, run 14);
       sign-off ``ir`` at the top, fed at the bumps (1.91%, fails, run 9;
       1.78% with M7 at 5.4 um, passes, run 16; 1.81% under unicast, run 13)
   * - R7
     - medium
     - The SRAM view is typical only. Its 50 ps hold on every input costs
       about five buffers each and adds about 150 ps to the read enable
       inside the one-cycle issue decision.
     - The view is derated at SS by the kit's SS-to-TT ratio (1.47); SRAM
       clock pins on their own branch about 50 ps early; read address from
       the head pointer and beat counter.
     - placed timing at SS and FF with the derate in the SDC; hold-buffer
       area script at the top (6.15%, run 6; 8.58%, fails, run 14, most of
       it on the ingress paths, see L2)
   * - R8
     - medium
     - One ICGx1 driving 64 beat flops gives about 300 ps of clock slew,
       against 60 ps.
     - ICGx4 in the gate wrapper and the tree builder's buffers below it;
       ungated port registers balanced to within 30 ps of the mean.
     - sign-off ``clocks`` at the tile (passes: 32.5 ps slew, 8.6 ps port
       skew, run 10) and at the top (passes, run 16); own clock-figure
       script (runs 6 and 14)

Second reading
--------------

A second reading of the plan raised four cases. Each is settled in the
specification and has its test.

.. list-table::
   :header-rows: 1
   :widths: 5 40 33 22

   * - case
     - failing case
     - outcome
     - test or run
   * - S1
     - Re-enabling an output cleared its outstanding count while the
       neighbor still held cells, so the tile could overrun it.
     - The count is kept through disable and enable, and credits are still
       taken while disabled. Only a core reset or ``OUT_CREDIT_CLEAR``
       clears it.
     - ``egress_credit``
   * - S2
     - Cells already issued to an output that is then disabled had no
       defined fate.
     - A disabled tile discards each unstarted cell when its arbiter reaches
       it, returning the crosspoint credit once; a started cell is sent
       whole. A cell whose output is disabled and enabled again while it
       waits may be sent or discarded.
     - ``disable``, ``random``
   * - S3
     - The scan ports shift on divided clocks, but no shift clock reached
       the boundary, so the tester could not align ``scan_in`` with the
       later phases.
     - The four phases are forwarded on ``test_phase``, and each chain's
       ports are timed against its own phase. ``test_clk`` is stopped only
       after phase 3.
     - shift-mode constraints; scan shift simulation through all 34
       chains of both netlists (own checks, runs 6 and 14)
   * - S4
     - Sustained broadcast from all inputs keeps only one row bus busy at a
       time, so its average activity understates the functional IR peak.
     - Power is taken over the opening burst of the broadcast load, when
       all eight row buses stream into empty crosspoints. Sustained
       permutation unicast is checked against the same limit.
     - ``workload`` window (29.76 to 45.12 ns); unicast power runs of both
       levels over 113.6 to 441.3 ns on the layouts of runs 22 and 29 (tile
       12.96 mW, worst drop 0.34% against 0.5%; top 235.4 mW, 1.47%
       against 1.9%). The tile draws more under unicast than over the
       broadcast burst (11.94 mW).

Findings of the layout runs
---------------------------

The runs on the routed layouts found these faults, which no reading of the
plan had raised.

.. list-table::
   :header-rows: 1
   :widths: 5 40 33 22

   * - case
     - failing case
     - outcome
     - test or run
   * - L1
     - The scripts that buffer the ports and stitch the chains moved each
       port onto a new net and left the old net, with the port's name, on
       the logic. Sign-off reads the layout back by name, so the old net
       merged with the port: 36 loops and 37 doubly driven nets through the
       tile chain ends, and the phase-2 test clock gate's scan enable tied
       to a chain end, which pulsed ``test_phase`` outside test mode.
     - Ports keep the nets of their own names, and the logic moves to the
       new inner net. The flow check fails on any net that carries a port's
       name without being that port's net.
     - run 9 found it; runs 12 and later pass structure, equiv, rtl,
       gatesim and crossings; ``make flow-check-bad LEVEL=xbar`` in CI
   * - L2
     - The ingress links and ``rst_n`` may arrive 416 ps after the core
       clock's mean arrival and as early as that arrival. With the top's
       clock latency of about 455 ps at SS and 260 ps at FF (316 ps in
       shift), the 5% derates on launch and capture take about 45 ps of
       setup at SS and about 30 ps of hold at FF, without reconvergence
       credit, since the budget counts from a reference register. Hold in
       shift at FF then needs about 80 ps of path, six hold buffers at SS,
       where setup leaves about 60 ps. The ingress registers miss setup by
       up to 167 ps, and the hold buffers reach 8.6% of the top's area
       against 7%.
     - Moving the ingress leaf buffers to the mean arrival (run 15) made
       both worse. The second revision of the plan rebuilds the clock tree
       and counts the window in SS picoseconds (V1 below): at about 372 ps of
       latency at SS, with low-threshold hold cells, the worst ingress path
       is within 1.2 ps of setup with hold met (run 24).
     - runs 9, 12; flat timing (own checks, run 14)
   * - L3
     - Row-bus launch registers of all eight inputs kept between the two
       middle SRAM columns, on the spine's centre line, as the second
       revision asks: 592 launch registers fanning out to 4,736 tile pins
       leave that 48 um gap only over the SRAM columns, and the router left
       14,453 violations at the columns' edges.
     - The launch stays beside each SRAM. The far-tile row buses are closed
       by the repair price and by larger repeaters on the last missing
       paths, a step at the end of the route stage.
     - run 19 found it; runs 24 and 25 (``runs/011_clock_rebuild``)
   * - L4
     - The routing stage's repairs ignore the flow's list of barred cells,
       and its session holds both corners, where the latency of the divided
       and forwarded test clocks mixes them. The shift repair read the
       ingress and egress ports about 100 ps short of a hold that the
       one-corner timing shows met, and padded them with delay cells: 5,300
       hold buffers, 11.9% of the cell area, and -154 ps of setup.
     - The routed repair applies the barred-cell list, leaves the ports
       (scan ports aside) out of the shift hold repair, and mends hold with
       the two smallest low-threshold buffers. Port hold in shift is judged
       by sign-off, one corner at a time.
     - run 20 found it; run 24 (hold buffers 6.77%)
   * - L5
     - The hand-built clock nets took the names of the buffers that drive
       them. Sign-off reads the layout back as a netlist, where a net and a
       cell of one name clash: 33 clock nets read without parasitics and the
       power run stopped.
     - Each hand-built net takes its buffer's name with the suffix ``_net``.
     - run 24's sign-off found it; run 25
   * - L6
     - The AHB side's multiplexer, whose shift input is the core clock, was
       hung by the tree builder at a leaf of the core tree, so in shift the
       AHB registers ran 126 ps behind the core registers that share their
       chains.
     - After the tree is built, its input climbs the core tree to the depth
       that meets the core registers (within 11 ps at SS and 2 ps at FF).
     - run 23; own clock-figure check
   * - L7
     - The router's own extraction reads about 13% more capacitance and
       less coupling than OpenROAD's, which sign-off runs. The routed
       repair therefore saw hold at FF 1.5 ps better and setup at SS up to
       10 ps worse than sign-off, left eight ingress ends 1.4 ps short of
       hold, and the flow check read the row bus into tile 4 at -5.5 ps
       where sign-off met it.
     - Every step after the final stage reads parasitics that OpenROAD
       extracts from the DEF with the platform's via resistance. They match
       sign-off's file exactly. A timing ECO of threshold swaps then mends
       the last hold and setup misses on those wires.
     - run 29 found it; run 33 (``runs/013_routed_eco``)
   * - L8
     - The clock tree stage levels the top's registers with the tiles' on
       estimated wires. On the routed top the top's registers came out
       31 ps behind the tiles' at SS and 7 ps at FF (mean 387 ps at SS
       against 380), since the tile pins hang on M6 and M7 wires whose
       delay does not scale with the corner, while the top's branch is
       mostly buffers. Flat timing, which counts the port budgets from all
       registers, failed by 28 ps of setup and 12 ps of hold.
     - The ECO swaps the top's root stages, root and half buffers for
       faster twins, which gain about three times as much at SS as at FF,
       and keeps the count that meets the tiles best at both corners.
     - run 33; own clock-figure and flat timing checks
   * - L9
     - The AHB multiplexer's climb up the core tree (L6) left the leaf
       buffer that had fed it without a load. Its net had no wire, so the
       clock-figure check stopped on a clock net without parasitics.
     - The climb removes the buffers that it leaves without a load.
     - run 33; own clock-figure check

Review of the second revision
-----------------------------

The second revision of the plan (clock distribution, row-bus launch and scan
chains) was given one independent reading against the requirements and the
whole plan. Each finding below gives its failing case and what the plan now
says. Tests and runs marked "to come" do not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - V1
     - high
     - The ingress window was compared across corners: 140 ps at SS against
       40 ps of hold at FF. The first layout's paths cost 3.4 ps at SS for
       each picosecond of hold at FF, and the 40 ps left out the flop's hold
       time of about 15 ps. With it the shift hold at FF comes to about
       58 ps, or about 200 ps at SS, so ``in_*`` and ``rst_n`` would still
       miss by 60 ps. A mean arrival of 360 ps is also optimistic, since the
       first layout's wire share scales to about 415 ps.
     - The window is counted in SS picoseconds with the flop's hold time,
       and the mean arrival target is 380 ps. Hold cells are chosen for
       their SS cost per picosecond at FF (about 2.2 with the derates in the
       kit's tables, so the 3.4 is read first). In shift, the phase-0 ports
       count from the forwarded ``test_phase[0]``, and the tile's insertion
       delay is cut where its tree allows. The margin is small, so each item
       is measured (*Implementation plan*, Ingress and reset window).
     - own clock-figure script at SS and FF in both modes after the tree;
       the run record of the worst ingress path, stage by stage, before and
       after (``runs/011_clock_rebuild``); the top's whole sign-off
   * - V2
     - high
     - A fallback gate on the ingress data and ``rst_n`` in test mode: with
       ``test_mode`` held by case analysis in shift, 601 clocked input ports
       lose their hold check, which sign-off requires in every mode. Without
       the case analysis the gate gains nothing, and it blocks those pins in
       capture.
     - The gate is dropped from the plan (*Implementation plan*, Ingress
       and reset window).
     - none beyond V1
   * - V3
     - medium
     - The phase divider is reset synchronously by ``test_clk``, which was
       taken to be idle outside shift. From a power-up state the ring could
       then run no phase, two phases together or all four.
     - Already settled in the specification: ``test_clk`` runs at least one
       cycle with ``test_mode`` low before shift, the ring clears to zero,
       and its feedback drops any extra bit within four cycles
       (*Interface*, Test; *Implementation plan*, Test clocks).
     - ``test_clocks`` from a random ring state and the four-state
       simulation with the ring unknown at the start (both to come); the
       integration notes state the clearing cycle

The reading also checked these and found them sound: the die and floorplan
sums, the trunk and H distances, the wire from the SRAMs to the launch
registers at the centre, the row-bus and credit timing between the top and
the tiles, the egress and AHB-Lite windows, the chain arithmetic (59 chains
of 1,352 to 1,403 flops, 1,403 shift cycles), the shift paths between phases
with no chain crossing a phase, and the pin counts of the east and west
edges.

Review of release 1.1
---------------------

Release 1.1 adds the per-input drop counters ``IN_DROPS`` as a functional
ECO on the released top (*Interface*, Drop counters), with the sign-off
configuration ``xbar_drops``. The change was given one independent reading
against the specification and the layouts and sign-off of release 1.0. Each
finding below gives its failing case, the fix taken into the change and the
test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - E1
     - high
     - A drop is decided combinationally from the ingress beat registers,
       which lie in the west 20 um of the spine, while the counters sit
       beside the register block at the east end, about 320 um away. A
       ``sop`` refused at input 0 would have to cross the die and pass a
       saturating 16-bit add within 640 ps. The first synthesis's credit
       return, over 165 um and through a 6-bit adder, missed setup by 90 to
       163 ps.
     - Each drop is registered in the ingress and again beside the register
       block, so a counter moves two cycles after the drop. The interface
       and the bench's reference model both state this lag. The ingress-side
       flops hang on a new clock leaf buffer and not on the leaves of the
       ingress registers, whose ports hold by 1.7 ps at FF.
     - bench reads of ``IN_DROPS`` swept across a drop, passing; seen from
       the ports they bound the lag only to the read's serving window, and
       a lag one edge longer or shorter passes (a listed miss, release 1.1
       testbench notes); the whole sign-off of ``xbar_drops`` (run 50,
       record 016). The layout does not keep the first register in the
       ingress, see E7
   * - E2
     - medium
     - The ECO's repair would read other parasitics than sign-off does. Run
       29 met hold in the flow and missed it by 1.4 ps in sign-off, and
       sign-off and the swap pass still differ by up to 3.8 ps at the
       ingress ends. New cells and rerouted wires land beside ends that hold by
       1.7 ps and meet setup by 2.1 ps, and the shift latency stands at
       38.1 ps against 40 ps.
     - After the incremental route the top is extracted as sign-off
       extracts it, the threshold-swap passes of the release are run again
       on that extraction, and the top is then extracted once more.
     - run record 016, with the slack before and after each step; own
       clock-figure check on the ECO's top, passing in run 50 (tile 3 at
       9.8 ps from the top's mean at SS, against 10 ps)
   * - E3
     - medium
     - A count written as "add unless at 0xFFFF" passes a single drop at
       saturation and two drops in one cycle when each is tested alone. A
       refused ``sop`` that aborts an open cell at 0xFFFE adds two and wraps
       the count to 0x0000.
     - The count stops at 0xFFFF for any number of drops in a cycle.
     - bench: a double drop at 0xFFFE and another at 0xFFFF in the
       ``malformed`` run; a counter written as "add unless at 0xFFFF" fails
       it (release 1.1 testbench notes, Bad designs)
   * - E4
     - medium
     - The design file already lists twelve bench runs, which is the most
       that sign-off's ``design`` check accepts, so a run of its own for
       saturation would fail that check. Saturation needs at least 65,536
       cycles, and gate-level simulation and every surviving mutant run
       them again.
     - Saturation is tested inside the ``malformed`` run, with all eight
       inputs dropping together, so one stretch of traffic saturates every
       counter.
     - simulation time of the bench, before and after: 3.66 s and 11.14 s
       for the twelve runs, 0.19 s and 7.09 s for ``malformed`` (release 1.1
       testbench notes, Run times); CI on a clean clone took 16 min 26 s
       before the change and 27 min 18 s with the function checks, patch
       and proof of ``xbar_drops`` (run record 015)
   * - E5
     - low
     - Bits 23..16 of ``COUNTER_CLEAR`` reach the core through
       ``access_data``, an ``hclk`` register whose upper bits synthesis had
       removed, so the change adds eight ``hclk`` flops. Clocked on ``clk``,
       they would sample the write data outside the handshake and break the
       scheme listed for that crossing.
     - The eight flops hang on ``hclk`` leaves, shift on phase 0 through the
       ``hclk`` multiplexer and are kept away from the chain ends.
     - sign-off ``crossings`` of ``xbar_drops`` and the scan shift
       simulation through every chain of the ECO's top, both passing in run
       50 (record 016)

The reading also checked these and found them sound:

- At most two cells drop at one input in a cycle, because a beat that
  carries ``sop`` aborts the open cell and never also counts as its
  malformed end.
- The frozen check passes over filler cells.
- A removed release cell passes only when it is listed with its reason.
- The lock check accepts ``xbar_drops`` when its configuration includes the
  top's locked limits.
- With the counters beside the register block, the read multiplexer fits in
  the cycle.
- The chains come to about 1,455 flops, within 10% of the tiles' 1,352.

The way the ECO was closed changed the plan in several places: the read
value is patched as an OR beside the released read multiplexer, the counters
stand in free rows below the register block, released nets that new cells
read get isolation buffers, synthesis gets a bound of its own on the
counters' loop, the ``hclk`` flops join a released AHB leaf, and delay cells
surround each new scan flop. These changes were given one independent
reading after runs 41 to 49 had made them, not before. Its findings follow.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - E6
     - high
     - The delay cell before each new scan flop is placed at the new flop,
       but its input is the released flop's output, which is also that
       flop's functional net. 151 of the 168 stitches add up to 63 um of
       wire to a released functional net, and the isolation buffers, placed
       before the stitching, do not cover them. The scheduler's
       ``release_slot`` path fell from +14.4 ps in release 1.0 to between
       -23.6 and -33 ps at SS in runs 46 to 49 and came back to +2.5 ps only
       through threshold swaps.
     - The input-side delay cell stands beside the released flop (run 50).
       The worst setup slack before the swaps went from -29.3 ps to
       +1.25 ps at SS, and the swaps fell from 29 to 10.
     - sign-off slack of ``xbar_drops`` at SS (run 50, record 016)
   * - E7
     - medium
     - The first register of the drop count is to stand in the ingress
       (E1), but the ECO places each new cell at the mean of what it
       connects to, so the ``drop_count`` flops stand at x 162 to 189 um,
       between the ingress and the register block.
     - Both hops meet timing at sign-off, so the interface's lag holds.
       Open: with the flops in their ingress units (runs 53 to 56, option
       ``DROPS_INPUT_SIDE``) the layout signed off, but the top's clock
       came 7 ps later and the tiles 13.5 ps from its mean (E13), so the
       option stays off.
     - sign-off slack of ``xbar_drops`` (run 50); runs 52 to 56 (record 017)
   * - E8
     - medium
     - ``make handoff`` ends with release 1.1's hand-off, which needs the
       ECO's final views and its sign-off run, so a build of release 1.0
       alone stops there.
     - *Hand-off to chip integration* says so; the order of the commands
       is given there.
     - open: no run of ``make handoff`` without the ECO
   * - E9
     - low
     - The release's swap pass now ended its table quietly at a clock group
       with no twin left, where release 1.0 stopped with an error.
     - The early end needs ``ECO_SPENT_GROUPS=end``, which only the ECO
       sets; release 1.0's pass stops as before.
     - the release's pass rebuilt from a clean clone in CI (record 016)
   * - E10
     - low
     - The hold-buffer share counts only cells named ``hold`` and a number,
       so the ECO's 336 scan delay cells are not counted. Counted, the share
       rises from about 4.9% to about 5.5%, under the 7% limit.
     - The check counts the scan delay cells too. On run 50's layout it
       reads 2,662 hold buffers, 5.53% of cell area (2,326 and 4.88% before).
     - own ``hold-buffers`` check on the ECO's top (record 017)
   * - E11
     - low
     - CI applies the patch twice, once for the check of the patched netlist
       and once inside ``drops-final``, and kept old background results.
     - Background results are cleared at the start. The double application
       costs about 20 s and is kept.
     - CI on a clean clone (record 016)
   * - E12
     - low
     - The routed repair checked released cells for moves, not for changes
       of cell, and the ``except`` list was not compared with the cells
       that the ECO removes.
     - Both are checked now and stop the ECO; the comparison was seen to
       fail on a shortened list.
     - ``make drops-final``

The reading also found these sound: the OR keeps release 1.0's read value
(``read_value`` is 0 at the ``IN_DROPS`` words and ``serve_data`` holds
without a serve), the reuse of a released next value is limited to the nets
that the command line names and is proved, the synthesis bound appears in no
sign-off or repair constraint, the 16 removed cells match the ``except``
list, no released cell moved, the chains are within 10%, and the AHB flops
sit on an AHB leaf with the port registers 4.2 ps from their mean.

The analysis of runs 55 and 56, after that reading, found one more fault.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - E13
     - medium
     - The ECO slows the released clock tree. Each copied leaf loads a
       released parent net, and new cells and wires stand around the clock
       root at the die center (x 182 to 194 um, y 126 to 131 um), where the
       router reworks the pin access of the trunk and the roots (the trunk
       carries 17.4 fF in release 1.0, 17.7 fF in run 50 and 18.9 fF in run
       55). In run 50 the top's mean arrival at SS rose from 364.2 to
       368.6 ps and tile 3 sits 9.8 ps from it, against the limit of 10 ps.
       In run 55 the tiles were 13.5 ps off. Holding the released clock nets
       dont-touch in the route did not stop the rework (run 56).
     - Open. With new cells and copied leaves kept out of a box around the
       clock root (option ``DROPS_KEEPOUT``, run 57, not signed off) tile 3
       came 8.2 ps from the top's mean and flat setup rose from +3.2 to
       +6.6 ps.
     - own ``clock-figures`` check on the ECO's top (runs 51 and 55)

Review of release 2.0
---------------------

Release 2.0 is release 1.1's crossbar at a core period of 571 ps, with the
sign-off configurations ``xbar_tile_1750`` and ``xbar_1750``. The plan's
section on it and the grade's locked limits were given one independent
reading, which worked cases through release 1.x's records, constraints and
checks. Each finding below gives its failing case, the fix taken into the
plan and the test or run that covers it. Ids start with G, since S is taken.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - G1
     - high
     - At 571 ps the ingress window inside the pin shrinks from 224 to
       200 ps, so the first ingress registers start about 22 ps short
       (+2.1 ps in release 1.x). Only the derated part of the clock paths
       scales with latency, so an SLVT tree returns about 10 ps. Row-bus
       work and RTL stages cannot help the first register after the pin.
     - The ingress window is the grade's first gate, with levers of its
       own: SDFHx1 SLVT port registers, whose setup is the shortest of the
       scan flops, the SLVT tree for a lower latency, and the swap ECO on
       the port paths' hold cells. The first grade top (run 60, LVT tree)
       missed setup on 552 ingress ends by up to 21 ps before its ECO and
       7.2 ps after it. With the SLVT tree and port registers (run 64) the
       ingress ends meet setup at SS with 6.6 ps or more and hold at FF.
     - runs 60 to 64 (record 018); sign-off slack of ``xbar_1750`` in
       ``func`` at SS and FF
   * - G2
     - medium
     - A register stage in the top breaks the chain rule: the top's three
       chains hold 1,451 to 1,462 flops against the tiles' 1,352, and 10%
       allows 1,487. A spine stage on the row buses (592 flops) would take
       them to about 1,659.
     - Stages in the top are limited to about 75 flops, and a larger one
       needs the chain plan re-derived first. The grade closed without an
       RTL stage, so no grade patch exists.
     - own ``chains`` check and scan shift simulation on ``xbar_1750``
   * - G3
     - medium
     - The tile's outline is fixed at 81 um, and the floorplan check fails
       outside 66 to 70% starting utilization, so the scan netlist must stay
       under about 4,350 um2. Stages or an area-blind synthesis would break
       it.
     - No stages in the tile. Its speed comes from the SLVT tree and swaps
       on the routed database. The grade tile's synthesis gives 3,532 um2
       (run 60) and its floorplan 4,222 um2 with scan, 67.9%.
     - floorplan check on ``xbar_tile_1750`` in CI; run 60
   * - G4
     - low
     - The interface gives ``rst_n`` a minimum of 16 cycles, 10.24 ns at
       640 ps, which also covers four ``hclk`` cycles. At 571 ps it is
       9.14 ns, 3.65 ``hclk`` cycles.
     - The interface restates the minimum from what the reset must clear
       (*Interface*, Resets): the core's retiming and the AHB side's
       core-ready synchronizer, which 16 cycles cover at either period.
     - bench ``reset_min`` at 571 ps on the RTL and the netlists
   * - G5
     - low
     - Two starting figures were release 1.0's: release 1.1's top reads
       1.2% SLVT (run 50), and its mean arrival is 368.6 ps, not 364 ps.
     - Restated from release 1.1.
     - none needed

The reading also found these sound: both locked limits files, the one
pending list, the bench taking the grade's period from its design file, the
drop counters' 290 um path and the SRAM read paths at 571 ps, the egress
ports, the scaling of power and drop, and the levels check finding the
grade's tile run by its GDS.

The way the grade was closed changed the plan in several places: the tile's
budgets, the 330 ps clock target, SLVT clock trees with a routing allowance
for the top's root stages, repairs kept off SLVT before the top's ECO, the
tile's M5 pitch, and the testbench runs left pending. These changes were
given one independent reading after runs 60 to 69 had made them, not
before. Its findings follow, with what was done about each.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - H1
     - high
     - The run record named run 66 as the signed-off layout, while run 68,
       which slowed the functional trunk, is the one that ships, and the
       clean-checkout run was named before it had a row.
     - The sign-off runs of both levels were made on run 68's layout (the
       figures in ``runs/signoff.csv``; sign-off counts tap cells in the
       area, which the run table leaves out). The record names run 68.
     - ``signoff run`` of both grade levels with ``--record`` (run 68); run
       70
   * - H2
     - medium
     - The routing allowance of 18 and 12 ps came from run 62's tree, and
       the FF value was assumed. Run 66 measured 13 and 6 ps on the tree in
       use, and that setting was not run with the SLVT tile tree.
     - Not run. Worked through run 68's figures, no allowance can level both
       corners: the tiles sit -0.5 to +7.6 ps from the top's mean at SS and
       +11.5 to +17.9 ps at FF, so delaying the top by s ps at SS (about
       0.63 s at FF) needs s at most 9.5 and at least 12.5. A fourth
       attempt took wire delay out of the tiles' branch by non-default
       rules (runs 71 to 76, I1 and I2) and missed as well. Open in
       ``signoff/pending``.
     - own ``clock-figures`` on ``xbar_1750``
   * - H3
     - medium
     - The flat miss on ``in_credit`` was put down to the credit registers
       following the flat mean by 22 ps, which the clock figures (port
       registers within 6.7 ps of the top's mean) do not explain alone.
     - The flat check times the budget against one reference register,
       which the constraints choose as the one nearest the mean at both
       corners. With the tiles 14 ps behind the top at FF, that register
       sits about 10 ps ahead of the mean at SS, and the credit registers
       follow it by 22 ps. Open, with the clock offset at FF.
     - own ``flat-timing`` on ``xbar_1750``
   * - H4
     - medium
     - With ``ahb`` and ``egress_credit`` pending, no run at 571 ps puts a
       drop on a read's last serving edge, the credit case runs only on a
       scratch copy of the testbench on the RTL, and coverage and mutants
       are release 1.1's at 640 ps, where the clock ratio differs.
     - A stand-in testbench, the locked one with a patch of the project's
       own (``tests/cases/tb_1750_stand_in.patch``), resets the neighbour
       before the clear and tries each lag offset at four phases of ``clk``
       against ``hclk``. Its twelve runs pass on the grade's RTL at 571 and
       at 640 ps, and the sweep hits both ends of the serving window four
       times at 571 ps. Sign-off's bench, coverage, mutant and gate-level
       checks, run with the stand-in on both grade levels, pass every item
       but the locked testbench's pending rows (run 77, record 019).
     - ``make g1750-stand-in-bench`` in CI; ``make
       g1750-stand-in-signoff``
   * - H5
     - low
     - Each slower twin of the functional trunk adds about 7.8 ps at SS as
       well as 2.4 ps at FF, and the two phase crossings of ``out_credit[6]``
       and ``out_credit[7]`` in the hand-off's hold report are 6 and 2 ps
       short of 1,250 ps.
     - Sign-off slack at SS stayed +3.9 ps with both twins (run 68). The
       ECO now swaps the four phase gates as one and times the crossings
       with the quarter period as hold uncertainty, and the two crossings
       hold by 1,252.0 ps and more (run 77, record 019).
     - sign-off slack of ``xbar_1750``; ``make g1750-handoff``
   * - H6
     - low
     - Nothing keeps the port and credit registers on SDFHx1 SLVT once the
       repairs that follow may not use SLVT: in run 68, 86 of the 633 are
       SDFHx1 LVT or RVT, or upsized.
     - Open; the paths meet timing at sign-off as they stand. Holding the
       registers from the repairs needs the tree builder to still connect
       their clock pins.
     - sign-off slack of ``xbar_1750``
   * - H7
     - low
     - The tile's 420 ps row-bus budget was a wire figure, not a share of
       the period; 371 ps is 0.15 ps under 65%; the setup gain of SDFHx1 SLVT
       is about 10 ps against release 1.x's SDFHx1 LVT and 17 ps against
       SDFHx2; the grade's README and run record had stale lines.
     - The plan says so, and the documents were corrected. The 371 ps is
       the locked limit's.
     - none needed

Runs 71 to 77 tried non-default rules on the tiles' clock branch and added
the phase crossings to the top's ECO (record 019). The crossing change was
given one independent reading before the layout that ships was signed off.
Its findings, and two from the runs themselves, follow.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - I1
     - medium
     - The extraction rules hold one width per layer, so a wire of a wider
       non-default rule is extracted at the narrow wire's resistance, while
       the tree stage's estimate prices it by its width. With the tiles'
       H on 0.16 um wires the estimate moved the tiles 21 ps earlier and
       extraction 6 to 8 ps, and sign-off would have judged wires whose
       resistance it misstates.
     - No wide clock wires. Only the spacing of a non-default rule is
       used, which extraction sees.
     - run 71
   * - I2
     - medium
     - With wider spacing on the tiles' H the router takes the bottom
       pairs round staircases of short jogs, up to 24 um longer than the
       top pairs, so the tiles spread over 11 to 18 ps at FF, more than the
       7 ps that the spacing gains. The clock figures stay open.
     - Not fixed. Run 77 keeps run 68's clock structure. More wire in the
       top's own H (runs 79 and 80) moved the tiles' routes too and left
       the spread as wide. Straight pre-routed H nets are the next step.
     - own ``clock-figures`` on ``xbar_1750``; runs 73 to 76, 79 and 80
   * - I3
     - low
     - The crossing constraints said that the functional mode defines no
       shift clocks, and that their 1,258 ps of uncertainty comes on top of
       the clocks' 8 ps. The functional constraints define the phases,
       which reach no register there, and the value replaces the 8 ps.
     - Comments corrected. The ECO's functional hold found the same ends
       with the file read.
     - run 77, the ECO's functional hold at FF (+1.6 ps)
   * - I4
     - low
     - The four phase gates are swapped as one group, so a group that has
       no faster twin left for one gate stops the ECO with an error.
     - None needed: the stop is loud, and the four gates start in one
       flavour.
     - run 77
   * - I5
     - low
     - The ECO scripts are inputs of every level that runs an ECO, so
       their change reruns releases 1.0 and 1.1's ECOs and the tile's,
       and a rerun writes a GDS that differs in its header date. Sign-off's
       ``levels`` check then wants a fresh run of the tile before the top.
     - The tile's sign-off was run again on the rewritten GDS before the
       top's. CI compares releases 1.0 and 1.1's final DEFs with runs 36
       and 50.
     - ``signoff run`` of ``xbar_tile_1750`` and ``xbar_1750`` (run 77);
       CI
   * - I6
     - low
     - The run record gave run 68's crossing figures without the report
       lines behind them, and the shift latency only as the own check
       measures it (39.4 ps), not as the ECO's estimate (41.8 ps).
     - The record quotes both.
     - none needed
