Interface
=========

Tetouan-Xbar switches 64-byte cells from eight ingress links to eight egress
links. Every cell carries an 8-bit destination bitmap, and it is copied to each
enabled output named in that bitmap. This page specifies everything that can be
seen at the ports of ``xbar`` and of the column tile ``xbar_tile``, and the
registers behind the AHB-Lite port. You can verify the design from it alone.

Clocks and ports
----------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period
     - drives
   * - ``clk``
     - 640 ps
     - the core: ingress, queues, schedulers, tiles, egress
   * - ``hclk``
     - 2.5 ns, asynchronous to ``clk``
     - the AHB-Lite side of the register block
   * - ``test_clk``
     - 1.25 ns
     - the shift-phase divider, used only with ``test_mode`` high

.. list-table:: Ports of ``xbar``
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     -
     - core clock, core reset (active low)
   * - ``in_valid``
     - in
     - 8
     - ``clk``
     - bit *i*: ingress link *i* carries a beat in this cycle
   * - ``in_sop``, ``in_eop``
     - in
     - 8
     - ``clk``
     - bit *i*: the beat is the first, or the last, of a cell
   * - ``in_dest``
     - in
     - 64
     - ``clk``
     - bits 8i+7..8i: destination bitmap of link *i*, read on the first beat
   * - ``in_data``
     - in
     - 512
     - ``clk``
     - bits 64i+63..64i: the beat of link *i*
   * - ``in_credit``
     - out
     - 8
     - ``clk``
     - bit *i*: one credit returned to the neighbor of link *i*
   * - ``out_valid``, ``out_sop``, ``out_eop``
     - out
     - 8
     - ``clk``
     - bit *j*: egress link *j* carries a beat, the first, the last
   * - ``out_data``
     - out
     - 512
     - ``clk``
     - bits 64j+63..64j: the beat of egress link *j*
   * - ``out_credit``
     - in
     - 8
     - ``clk``
     - bit *j*: one credit returned by the neighbor of egress link *j*
   * - ``hclk``, ``hresetn``
     - in
     - 1
     -
     - AHB clock and reset (active low)
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hwdata``,
       ``ahb_hready``
     - in
     - 1, 12, 2, 1, 3, 3, 4, 32, 1
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - out
     - 1, 32, 1
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``test_clk``, ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - test clock, test mode, scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 59
     - ``test_phase``
     - scan chains (see Test)
   * - ``test_phase``
     - out
     - 4
     -
     - the four shift phases, forwarded while ``test_mode`` and ``scan_en``
       are both high, and low at all other times

In functional operation ``test_mode`` and ``scan_en`` are held low and
``test_clk`` may be stopped.

Cells and links
---------------

A cell is 8 beats of 64 bits. Beat 0 carries ``sop``, beat 7 carries ``eop``,
and the bitmap is read with beat 0. Bit *j* of the bitmap names output *j*.

Both link directions use per-cell credits. The sender counts the cells that it
has started and that the receiver has not yet returned, and it starts a cell
only while that count is below the receiver's credit limit. The receiver pulses
the credit signal for one cycle for each credit that it returns, so at most one
credit comes back per cycle on each link.

Ingress links
~~~~~~~~~~~~~

Each ingress neighbor holds 16 credits for its link, one for each cell slot of
the input queue. A beat is a cycle with ``in_valid[i]`` high. Beats of one cell
may have idle cycles between them. The ingress judges each cell that starts
with ``sop``:

.. list-table:: Fate of an arriving cell
   :header-rows: 1

   * - case
     - outcome
     - credit
   * - 8 beats, ``sop`` only on the first, ``eop`` only on the last, bitmap
       not zero, input enabled at beat 0, a free slot at beat 0
     - queued
     - returned when the cell leaves the queue
   * - input disabled in ``IN_ENABLE`` at beat 0
     - dropped whole, even if the input is enabled during the cell
     - returned at once
   * - bitmap zero at beat 0
     - dropped
     - returned at once
   * - ``eop`` before beat 7, or beat 7 without ``eop``
     - dropped at that beat
     - returned at once
   * - a new ``sop`` while a cell is open
     - the open cell is dropped, and the new beat starts a cell, for which
       the dropped cell's slot counts as free
     - returned at once for the dropped cell
   * - no free queue slot at beat 0 (the neighbor overran its credits)
     - dropped
     - returned at once
   * - a beat without ``sop`` while no cell is open
     - ignored
     - none, since no cell was started

Every ``sop`` therefore returns exactly one credit. "At once" means that the
neighbor samples the credit by the fourth ``clk`` edge after the edge that
sampled the deciding beat, later only by credits queued ahead of it. A queued
cell leaves the queue when the last beat of its last issue has been read out,
and its credit is returned within 4 cycles of that. When every copy is sent,
the neighbor samples the credit at most 3 ``clk`` edges after the edge that
samples ``out_sop`` of the cell's last copy, later only by credits queued
ahead of it. When drops and a departure fall in the same cycles, the credits
are returned one per cycle with none lost.

Input enable changes apply from beat 0 of a cell. A write to ``IN_ENABLE``
applies to every cell whose beat 0 arrives after the AHB write has completed;
a cell whose beat 0 arrives while the write is in its wait states may see
either value.

Switching
~~~~~~~~~

Each input queue is served in order. Its head cell is offered on that input's
row bus to every destination in its remaining bitmap (its residue) that is
enabled and whose crosspoint buffer has room. Those bits are cleared from the
residue, and the cell stays at the head until the residue is empty. A cell can
therefore reach its outputs at different times, but never twice.

- Per-flow order: cells from input *i* to output *j* leave on output *j* in
  the order in which they arrived on input *i*. Cells from different inputs
  have no defined order.
- Exactly once: a queued cell leaves on each output of its bitmap that stays
  enabled from its arrival until it has left, exactly once and unchanged. It
  never leaves on an output outside its bitmap, and never on an output that
  was disabled from its arrival until the end of the test.
- A cell arrives at its beat 0. A write to ``OUT_ENABLE`` reaches the
  output within 3 ``clk`` cycles after the ``hclk`` edge that completes it,
  so a cell whose ``out_sop`` is sampled at the fourth ``clk`` edge after
  that edge or later obeys the new value.
- An output disabled in ``OUT_ENABLE`` is removed from the residue of every
  head cell at each issue decision, so no input waits for it. A cell already
  issued to that output but not yet started on its egress link is discarded
  when the tile reaches it: it is read out of its crosspoint buffer without
  being sent, and its crosspoint credit is returned as usual. A discard takes
  the egress link for 8 cycles with ``out_valid`` low, as a sent cell would. A cell that
  started before the disable is sent whole. A cell whose output is disabled
  and enabled again while it waits may be sent or discarded.
- A cell whose residue holds only disabled outputs leaves the queue unsent.
- Each output serves the inputs round robin. After a cell from input *i*, it
  starts the next cell from the first input after *i* (in the order *i+1*,
  *i+2* and so on, wrapping after 7) whose crosspoint buffer holds a cell. So
  when every input keeps cells waiting for one output, that output sends
  exactly one cell of each input in every 8 consecutive cells.

Egress links
~~~~~~~~~~~~

A cell leaves as 8 beats in 8 consecutive cycles, ``out_sop`` on the first and
``out_eop`` on the last, ``out_valid`` high on all 8. ``out_sop`` and
``out_eop`` are low whenever ``out_valid`` is low. The next cell can follow
with no idle cycle. A started cell never stalls.

Output *j* keeps an outstanding count of cells that it has started and whose
credit has not come back on ``out_credit[j]``. It starts a cell only while
this count is below ``OUT_CREDIT_LIMIT[j]``. The check at a start uses the
count before that cycle's credit. At the ports, a credit sampled at ``clk``
edge *c* falls in the cycle of the start of a cell whose ``out_sop`` is
sampled at edge *c*\ +5, and is first used by a cell whose ``out_sop`` is
sampled at edge *c*\ +6. The limit is read at each cell start. Writes to
``OUT_CREDIT_LIMIT`` and ``OUT_CREDIT_CLEAR`` act within the same 3 cycles
as one to ``OUT_ENABLE`` (Switching). A limit lowered below the count stops
the output until enough credits return. A limit of 0 stops the output.

.. list-table:: Outstanding count of an output
   :header-rows: 1

   * - event in one cycle
     - count after it
   * - cell start
     - plus 1
   * - credit on ``out_credit[j]``
     - minus 1, but never below 0 (an extra credit is ignored)
   * - start and credit together
     - unchanged (at a count of 0 too, since the count is the largest of 0
       and the count plus starts less credits)
   * - write of 1 to bit *j* of ``OUT_CREDIT_CLEAR``
     - 0 plus a start in that cycle; a credit in that cycle is ignored
   * - core reset
     - 0

Disabling and enabling an output keeps its count, and credits are still taken
while it is disabled, because the neighbor may still hold cells. After
software restarts the egress neighbor alone, it writes ``OUT_CREDIT_CLEAR``
so that both ends agree again. The clear must come after the last credit that
the neighbor sent before its restart has arrived; a credit that arrives after
the clear would be counted against the new cells and let the output overrun
the neighbor. Discarded cells are not sent and take no
egress credit.

Throughput
~~~~~~~~~~

With credits returned by the egress neighbors within 8 cycles, every output
sends one cell per 8 cycles, sustained, both under full-permutation unicast
(input *i* to output *p(i)* for a permutation *p*) and with one input
broadcasting to all eight outputs. The crosspoint credit loop is 8 cycles, and
each crosspoint buffer holds 2 cells, so a single flow also runs at one cell
per 8 cycles.

Latency
~~~~~~~

Latency is not binding. A cell can start on an egress link once its last
beat is in the queue and the scheduler has issued it; the bench reports the
measured figure.

Registers
---------

The AHB-Lite slave takes 32-bit accesses (``ahb_hsize`` = 2) at word-aligned
addresses. Every register lives in the core clock domain, so each access
waits (``ahb_hreadyout`` low) while it is passed to the core and back. IDLE
and BUSY transfers get a zero-wait OKAY. ``ahb_hburst`` and ``ahb_hprot`` are
not used, and each beat of a burst is served as a single access.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 0x58424152
     - identification
   * - 0x004
     - ``IN_ENABLE``
     - RW
     - 0x000000FF
     - bit *i* enables ingress *i*; bits 31..8 read 0
   * - 0x008
     - ``OUT_ENABLE``
     - RW
     - 0x000000FF
     - bit *j* enables output *j*; bits 31..8 read 0
   * - 0x00C
     - ``OUT_CREDIT_CLEAR``
     - WO
     - 0
     - write 1 to bit *j* to clear the outstanding count of output *j*; reads 0
   * - 0x010 + 4j
     - ``OUT_CREDIT_LIMIT[j]``
     - RW
     - 8
     - bits 3..0: egress credit limit of output *j* (0 to 15); bits 31..4 read 0
   * - 0x040 + 4i
     - ``IN_CELLS[i]``
     - RO
     - 0
     - cells queued at input *i*, modulo 2^32
   * - 0x060 + 4j
     - ``OUT_CELLS[j]``
     - RO
     - 0
     - cells started on egress link *j*, modulo 2^32 (discarded cells are
       not counted)
   * - 0x080
     - ``COUNTER_CLEAR``
     - WO
     - 0
     - write 1 to bit *i* to clear ``IN_CELLS[i]``, to bit 8+j to clear
       ``OUT_CELLS[j]``, and from release 1.1 to bit 16+i to clear
       ``IN_DROPS[i]``; reads 0
   * - 0x0A0 + 4i
     - ``IN_DROPS[i]`` (from release 1.1)
     - RO
     - 0
     - bits 15..0: cells dropped at input *i*, stopping at 0xFFFF; bits
       31..16 read 0 (see Drop counters)

.. list-table:: Responses
   :header-rows: 1

   * - access
     - response
   * - mapped address, core out of reset
     - OKAY after wait states
   * - unmapped address, ``ahb_hsize`` other than 2, or address not aligned
     - ERROR, no effect
   * - write to an RO register
     - OKAY, ignored
   * - any access while the core is in reset (see Resets)
     - ERROR, no effect

Where a write and the hardware meet on one register in the same core cycle:
a counter cleared in the cycle in which it counts reads 0 afterwards; the
outstanding count follows the table above. A counter is read as it stands in
the core cycle that serves the read. ``IN_CELLS`` counts a cell at ``clk``
edge *n*\ +3, where edge *n* samples its last beat, and ``OUT_CELLS`` counts a
start at edge *s*\ +1, where edge *s* samples its ``out_sop``. A read served
at a later edge sees the count. Accesses are served one at a time, in
order.

Drop counters
~~~~~~~~~~~~~

From release 1.1, ``IN_DROPS[i]`` counts every cell of input *i* that the
ingress drops with its credit returned at once: the rows of the fate table
(Ingress links) for an input disabled at beat 0, a zero bitmap, ``eop``
before beat 7 or beat 7 without ``eop``, a new ``sop`` while a cell is open
(the open cell), and no free slot. A beat without ``sop`` while no cell is
open starts no cell and is not counted. In release 1.0 the addresses 0x0A0
to 0x0BC are unmapped and give ERROR, and bits 23..16 of ``COUNTER_CLEAR``
are ignored.

- Up to two cells can drop at one input in one cycle: a ``sop`` that is
  refused (disabled input, zero bitmap or ``eop`` on beat 0) while a cell
  is open drops both the open cell and the new one. Each counts.
- The count stops at 0xFFFF however many drops arrive in a cycle: two drops
  at 0xFFFE give 0xFFFF, and drops at 0xFFFF leave it there. Only a clear
  or ``rst_n`` brings it back.
- Lag: let the beat that decides a drop be sampled from the pins at the
  ``clk`` edge *n*. The drop is registered in the ingress at edge *n*\ +1,
  beside the register block at edge *n*\ +2, and counted at edge *n*\ +3,
  two edges later than a counter fed at once by the ingress decision. A
  read served by the core at edge *n*\ +3 or earlier does not see it; one
  served at edge *n*\ +4 or later does. Edges are those of ``clk`` at which
  the core is out of reset.
- Clear: a write of ``COUNTER_CLEAR`` with bit 16+i set clears
  ``IN_DROPS[i]`` at the core edge that serves the write. A drop counted at
  that same edge is lost, so the counter reads 0 afterwards, as for the
  other counters. Drops counted at later edges count from 0.
- Reset: ``rst_n`` clears the counters and both registers of the count in
  flight, so a drop decided in the last cycles before the core reset acts
  is not counted. ``hresetn`` alone leaves the counters as they stand and
  drops go on being counted.
- The first access after each reset ends follows the table First accepting
  edge after reset: after ``rst_n`` an ``IN_DROPS`` read reads 0 until a
  drop of a cell whose beat 0 came at edge 3 or later is counted (earlier
  beats are ignored and cost nothing); after ``hresetn`` alone the first
  served read gives the count as it stands.

Resets
------

All registers reset synchronously. Both resets must be released
synchronously to their own clock.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``rst_n``
     - 16 ``clk`` cycles (10.24 ns at 640 ps, 9.14 ns at 571 ps)
     - the whole core: queues, residues, credits, crosspoint buffers,
       outstanding counts, counters and every register of the map. Cells in
       the design are lost, and all sixteen links restart, so the link
       neighbors must reset their credit state with it. An AHB access in
       progress ends with ERROR, unless the core served it before the reset
       reached the AHB side: an access that completes within 4 ``hclk``
       edges after ``rst_n`` falls may end OKAY.
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - the AHB-Lite side and the handshake into the core. Registers, traffic
       and counters keep their state. A write in flight when ``hresetn``
       falls may or may not take effect.

The minimum of ``rst_n`` follows from what it must clear. The core takes the
reset at the third ``clk`` edge at which ``rst_n`` is sampled low, and the
tiles at the fourth, so every core register is cleared well within 16
cycles. The AHB side learns of the core reset through a two-register
synchronizer on ``hclk``, which is sure to sample the core reset only if it
lasts longer than one ``hclk`` period (2.5 ns). The core holds its reset for
the full 16 cycles, so 16 ``clk`` cycles serve at 640 ps and at 571 ps alike,
although at 571 ps they are 3.65 ``hclk`` periods rather than four. The
testbench's ``reset_min`` run applies exactly the minimum at both periods.

Each port accepts its first transfer as follows. Count the rising edges of
the port's clock at which its reset is sampled high, the first such edge
being edge 1.

.. list-table:: First accepting edge after reset
   :header-rows: 1

   * - port
     - first edge that samples a transfer
     - earlier transfers
   * - ``in_*``
     - edge 3 of ``clk``
     - ignored; they cost the neighbor no credit
   * - ``out_credit``
     - edge 4 of ``clk``
     - ignored
   * - AHB-Lite (``hresetn``)
     - edge 1 of ``hclk``: the address phase sampled there is served
     - ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY from the first
       ``hclk`` edge at which ``hresetn`` is sampled low
   * - AHB-Lite (``rst_n``)
     - an address phase sampled 4 or more ``hclk`` edges after ``rst_n``
       rises is served
     - an earlier one gets ERROR or is served; an ERROR has no effect

The core reset is retimed inside the design, so the top's registers take it
at the third rising ``clk`` edge at which ``rst_n`` is sampled low and the
tiles' at the fourth. ``in_credit`` is low after the third such edge, and
``out_valid``, ``out_sop`` and ``out_eop`` after the fourth, until traffic
after the reset causes them.

Test
----

In test mode (``test_mode`` high) ``scan_en`` selects the clocks. While
``scan_en`` is high (shift), the four shift phases replace ``clk`` and
``hclk``: phase 0 clocks every register of the top, the AHB side included,
and phase *j* clocks tiles 2j and 2j+1. While ``scan_en`` is low (capture),
``clk`` clocks the core and ``hclk`` the AHB side. ``scan_en`` opens every
clock gate. The tester changes ``scan_en`` only while ``test_clk``, ``clk``
and ``hclk`` are stopped low.

The divider turns ``test_clk`` into four 200 MHz shift phases whose rising
edges are 1.25 ns apart. One shift takes four ``test_clk`` cycles, starting
with phase 0, so stop ``test_clk`` only after phase 3. The divider is cleared
at each falling edge of ``test_clk`` while ``test_mode`` is low, and no phase
pulses while ``test_mode`` is low. Before raising ``test_mode``, run
``test_clk`` for at least one cycle with ``test_mode`` low, so that the
divider is cleared. After ``test_mode`` rises, the first falling edge of
``test_clk`` starts the divider, and phase 0 comes at the next rising edge.
The phases then follow in order 0, 1, 2, 3 on successive rising edges. The
divider also runs in capture, so if ``test_clk`` runs there, run it in whole
shifts of four cycles to keep phase 0 first in the next shift.

``test_phase[j]`` forwards phase *j* while shifting, that is while
``test_mode`` and ``scan_en`` are both high. At all other times it is low,
in capture too, even while ``test_clk`` runs. Each phase is forwarded from
behind the clock multiplexer of the registers that it shifts (the top's for
phase 0, that of tiles 2j and 2j+1 for phase *j*), so the pin follows those
registers' clock.

.. list-table:: Scan chains
   :header-rows: 1

   * - chains
     - phase
     - content
   * - ``scan_in[7t+6:7t]`` to ``scan_out[7t+6:7t]``, t = 0..7
     - t/2
     - the seven chains of tile *t*, chain *c* on port 7t+c
   * - ``scan_in[58:56]`` to ``scan_out[58:56]``
     - 0
     - the registers of the top

Phase *j* therefore shifts the 14 chains on ports 14j to 14j+13, and phase 0
the top's three chains as well. Each chain's ``scan_in`` is sampled at, and
its ``scan_out`` changes after, the rising edge of its own ``test_phase``. In
shift, the ports of the top's own registers (the ingress links, ``rst_n``,
``hresetn`` and the AHB-Lite port) are timed against ``test_phase[0]`` as
well. The chain order and lengths are listed with the netlist.

A shift overwrites every register. Before functional traffic, in test mode
or out of it, assert ``rst_n`` and ``hresetn`` for at least their minimum
lengths.

Column tile
-----------

``xbar_tile`` is the hardened block for one output. You only need its ports
to integrate the top; they are timed against ``clk`` at the tile's pins.

.. list-table:: Ports of ``xbar_tile``
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock; core reset, already retimed in the top
   * - ``row_valid``
     - in
     - 8
     - bit *i*: row bus *i* carries a beat for this tile
   * - ``row_sop``, ``row_eop``
     - in
     - 8
     - first and last beat on row bus *i*
   * - ``row_data``
     - in
     - 512
     - beats of the eight row buses
   * - ``xp_credit``
     - out
     - 8
     - bit *i*: one crosspoint credit back to scheduler *i*
   * - ``cfg_enable``
     - in
     - 1
     - output enabled
   * - ``cfg_credit_limit``
     - in
     - 4
     - egress credit limit
   * - ``cfg_credit_clear``
     - in
     - 1
     - one-cycle pulse: clear the outstanding count
   * - ``stat_cell_sent``
     - out
     - 1
     - one-cycle pulse at each cell start on the egress link
   * - ``out_valid``, ``out_sop``, ``out_eop``, ``out_data``, ``out_credit``
     - out, in
     - 1, 1, 1, 64, 1
     - egress link
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 7, 7
     - scan shift enable and the tile's seven chains

A row bus streams the 8 beats of a cell in consecutive cycles. The scheduler
sends a cell to a tile only while it holds a crosspoint credit for it, and
each crosspoint buffer starts with ``XP_DEPTH`` = 2 credits after reset. The
tile returns the credit on ``xp_credit[i]`` when its egress starts or
discards that cell.
