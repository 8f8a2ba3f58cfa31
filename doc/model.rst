Protocol models
===============

The crosspoint credit protocol and the scheduler pipeline are model-checked in
Murphi with Rumur, at 2 inputs by 2 outputs and 2-beat cells, which is the
smallest crossbar in which requests collide at an output. Two models are kept
in ``model/``. ``credit_protocol.m`` treats every transfer as a message that
may be delayed for any time, and ``scheduler_pipeline.m`` advances every
register of the scheduler and the tile by one clock cycle per step.

Running the models
------------------

You run the models with ``make model``: the credit protocol, the scheduler
pipeline at depth 1 and the scheduler pipeline at depth 2. Each is turned into
C by Rumur, compiled with ``cc -O2 -mcx16``, and run on 4 threads under a
limit of 300 s. The generated files and logs go to ``build/model/``. A model
passes only when its verifier exits 0, prints "No error found" and reports a
state count, so a missing tool, a parse error, a violated property, a failed
liveness or drain check or a timeout fails the target. The last line reads
``model: N passed, N failed``.

Rumur's deadlock check is off. Every run offers a finite number of cells, so
it ends in a state where nothing is left to do, which that check would
report. Progress is checked by the liveness property of the message model and
by the drain check of the pipeline model instead.

``make model-mutants`` plants one bug in a copy of a model under
``build/model/mutants/`` and expects the named check to report it. The
depth-2 mutants start from the run-time copy of the pipeline model.

.. list-table:: Results of ``make model`` on 4 threads
   :header-rows: 1

   * - model
     - depth
     - queue cells
     - cells offered by inputs 0 and 1
     - states
     - rules fired
     - time
   * - ``credit_protocol``
     - 2
     - 2
     - 3 and 3
     - 2,120,250
     - 23,485,245
     - 204 s
   * - ``scheduler_pipeline``
     - 1
     - 2
     - 3 and 2
     - 1,290,501
     - 12,180,696
     - 142 s
   * - ``scheduler_pipeline_depth2``
     - 2
     - 1
     - 3 and 2
     - 3,043,229
     - 21,909,406
     - 243 s

All three pass, compiled with ``-O2`` while both sign-off runs shared the machine, so the times are
upper figures. The depth-2 pipeline run is made from a copy of the model
(``build/model/scheduler_pipeline_depth2.m``) with ``XP_DEPTH`` set to 2 and
``QUEUE_CELLS`` to 1. Input 0 offers a third cell, so that at depth 2 it
writes a slot again after its first cell was read from it, and it can find
the rest of a multicast cell ready while the sequencer sends its last beat.
With two cells an input, the depth-2 model reached neither case and missed
two of the planted bugs. At depth 1 the queue holds two cells, so an input
can also issue two different cells back to back. At depth 2 a second queue
cell had passed 5.3 million states after 300 s, and was left out.

Two changes keep the runs within the limit without leaving out any
behaviour. Software may write an output enable at any time, so the models no
longer keep the enables in the state. Each decision and each grant of the
message model, and each cycle of the pipeline model, takes any setting of
them, which covers every sequence of writes. This alone took the message
model from 8,462,787 to 2,120,250 states. In the pipeline model, an empty
crosspoint with no beat on its way and none being read has its write pointer
set back to slot 0, because its two slots are then alike. The pipeline model
also replaces Rumur's liveness check by the drain check below. Rumur proves
liveness in a single thread after the search, and in the depth-2 model with
two cells an input that pass took 332 s of a 401 s run on 4 threads.

Credit protocol model
---------------------

The scheduler issues the head cell of its queue to every output in its residue
that is enabled and has a crosspoint credit. Outputs that are disabled are
removed from the residue at the decision, and the cell retires once its
residue is empty. The row bus carries the cell as beats with destination-valid
bits, and each beat is written to the crosspoint of every named output. The
output arbiter may grant any crosspoint whose cell is complete, which covers
every arbitration order. A grant on an enabled output starts the cell on the
egress link if the outstanding count is below the limit, and a grant on a
disabled output discards it. Either way a credit message is sent back, and it
may arrive at any later time. The egress neighbor frees cells and returns
credits with its own delay. Each decision and each grant sees any setting of
the output enables.

Each live cell records which outputs it is still owed to. The checks are:

- no beat reaches a crosspoint that has no free slot,
- per pair, counter plus credits in flight plus cells issued and not yet
  granted equals the depth,
- the outstanding count equals the cells the neighbor holds plus its credits
  in flight, and the neighbor never holds more than the limit,
- a grant finds no older cell of the same input still owed to that output
  (per-flow order),
- a grant finds its output still owed (exactly once, and never outside the
  bitmap),
- from every reachable state, a state with empty queues and crosspoints, every
  credit home and no cell outstanding can be reached (liveness).

The model leaves out the ingress link and so the input enable, whose only
effect is a drop at beat 0 with an immediate credit. It leaves out the egress
limit register (the limit is fixed at 1), the data of the beats, and
cut-through. A grant takes a whole cell, and the queue slot is freed at the
decision that empties the residue. A beat that would overwrite an unread beat
of a cell being sent waits, because the pipeline model shows that this never
happens at the latencies of the design.

Scheduler pipeline model
------------------------

This model keeps the latencies of the credit loop in
*Tetouan-Xbar architecture*, section *Data path and pipeline*, and scales the
cell down to 2 beats. Counted from the issue decision in cycle 0, the SRAM
address register holds beat 0 in cycle 1, the row launch register in cycle 2
and the tile input register in cycle 3. Beat 0 is in its slot in cycle 4, the
arbiter grant takes effect in cycle 5, the tile credit register is set in
cycle 6 and the top credit register in cycle 7, and the counter holds the
credit in cycle 8. The next decision of an input is taken while the previous
cell streams its last beat. A queue slot is freed after the last SRAM read of
its last issue. The arbiter is round-robin and grants the next cell while the
egress reads the last beat of the current one. A cell granted on a disabled
output is read out over 2 cycles like any other and is not counted on the
link.

Every cycle the model chooses an arrival (none, unicast to either output, or
both) at each input, whether each egress neighbor frees a cell, and the enable
of output 1 for that cycle. It checks the same credit balance, order and
exactly-once properties as the message model, and also that:

- a slot beat is never written while it holds a beat not yet read,
- a slot beat is never read before it was written,
- an input whose head cell could be sent in cycle *t* has a beat on its row
  launch register in cycle *t* + 2, so back-to-back issue leaves no idle cycle
  on the row bus,
- the queue count of each input matches the cells in its table.

The drain check stands in for a liveness property. From every reachable
state, traffic stops, both outputs are enabled and each neighbor frees its
cell in every cycle that it holds one. Every queue, register and crosspoint
must then be empty, every credit home and no cell outstanding within
(``QUEUE_CELLS`` + 1) x 8 cycles, which is 24 cycles at depth 1 and 16 at
depth 2. Each cell left in the queue may wait one credit loop of 8 cycles for
a credit, and the last credit is home 8 cycles after its decision. The
longest drains found are 22 and 14 cycles. The drain passes through states
that the search may not have reached yet, so it holds each of them to the
invariants as well. Since it follows one schedule to the end, a pass also
shows that an empty state can be reached from every state, without an output
disable.

Planted bugs
------------

``make model-mutants`` catches every planted bug below, each at every depth
listed. A check that the drain repeats can report from there, as an
assertion with the name of the invariant.

.. list-table:: Planted bugs
   :header-rows: 1

   * - model
     - bug
     - depth
     - reported as
   * - ``credit_protocol``
     - grant returns two credits
     - 2
     - invariant "crosspoint credit conservation" failed
   * - ``credit_protocol``
     - masking clears the residue bit but not the owed bit
     - 2
     - assertion "per-flow order: an older cell is still owed"
   * - ``credit_protocol``
     - credit messages are never delivered
     - 2
     - liveness property violated
   * - ``scheduler_pipeline``
     - counter adds two credits per return
     - 1 and 2
     - "crosspoint credit conservation"
   * - ``scheduler_pipeline``
     - decision waits until the sequencer is idle
     - 1 and 2
     - assertion "no idle row bus cycle while the head can be sent"
   * - ``scheduler_pipeline``
     - slot read does not clear the beat
     - 1 and 2
     - assertion "slot write overtakes a read or overflows the crosspoint"
   * - ``scheduler_pipeline``
     - arbiter looks only at the input its pointer names
     - 1 and 2
     - assertion "drain: a cell or a credit is stuck after traffic stops"

Decisions for the specification
-------------------------------

A clear of the outstanding count while a credit from the neighbor is still on
its way overruns the neighbor. With the clear allowed at any time, the message
model found this sequence at limit 1: a cell starts, the neighbor frees it and
sends a credit, ``OUT_CREDIT_CLEAR`` sets the count to 0, a second cell
starts, the stale credit arrives and lowers the count to 0, and a third cell
starts while the neighbor still holds the second. The checked model therefore
clears only when no credit is in flight, and *Interface*, section *Egress
links*, gives the same rule: software writes ``OUT_CREDIT_CLEAR`` only after
the last credit that the neighbor sent before its restart has arrived.

*Tetouan-Xbar architecture*, section *Ports*, says that the outstanding count
clears when the output is enabled, whereas *Interface*, section *Egress
links*, keeps the count across disable and enable. The models follow the
interface. A clear at enable would lead to the same overrun whenever the
neighbor still holds cells.

A discarded cell is read out at the beat rate, so it occupies its egress for a
cell time with ``out_valid`` low. *Interface*, section *Switching*, states
this: a discard takes the egress link for 8 cycles with ``out_valid`` low.
The throughput figures hold only while every output is enabled.

Cases for the testbench
-----------------------

Each case below follows a counterexample of the models.

.. list-table:: Testbench cases
   :header-rows: 1

   * - case
     - stimulus
     - expected
   * - stale egress credit
     - limit 1 on output *j*, one cell, write ``OUT_CREDIT_CLEAR`` while the
       neighbor's credit pulse is pending, then two more cells
     - the neighbor comes to hold two cells against its limit of 1, since
       the clear breaks the rule above; the case shows why the rule is there
   * - credit returned twice
     - one flow of 6 cells with the egress neighbor returning no credits
       until all are issued
     - no more than 2 cells wait in the crosspoint, and every cell leaves
       once and in order after credits return
   * - masked residue
     - output 1 disabled, input 0 sends a cell to outputs 0 and 1 and then a
       cell to output 0
     - both cells leave on output 0 in order, nothing on output 1
   * - back-to-back issue
     - single unicast flow with credits returned within 8 cycles
     - row bus busy in every cycle after the first, 8 cycles per cell
   * - slot reuse
     - single flow at full rate, each beat carrying its cell and beat number
     - every beat leaves unchanged
   * - drain
     - random traffic with enables toggled, then no traffic and all outputs
       enabled
     - every queue empties and a new cell reaches each output

Limits
------

The message model runs at the design's depth 2 with two queue cells and three
cells an input. The pipeline model runs at depth 1 with two queue cells and
at depth 2 with one, and in both, input 0 offers three cells and input 1 two.
At depth 2, therefore, only input 0 writes a slot a second time, and an input
never issues two different cells back to back, so the row bus check there
covers only the rest of a multicast cell. The liveness property of the
message model asks only that an empty state can be reached, and the drain
check follows one schedule, so neither shows that round-robin arbitration is
fair. Input enables, egress limit writes and beat data are not modeled. The
pipeline model has no ingress and no ``OUT_CREDIT_CLEAR``, and never disables
output 0. The message model uses symmetry reduction over inputs and outputs.
