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
C by Rumur, compiled with ``cc -O2 -mcx16``, and run on 3 threads under a
limit of 1,500 s.
The generated files and logs go to ``build/model/``. A model passes only when
its verifier exits 0, prints "No error found" and reports a state count, so a
missing tool, a parse error, a violated property, a failed liveness check or a
timeout fails the target. The last line reads ``model: N passed, N failed``.

``make model-mutants`` plants one bug in a copy of a model under
``build/model/mutants/`` and expects the named check to report it.

.. list-table:: Results on 3 threads
   :header-rows: 1

   * - model
     - depth
     - queue cells
     - cells per input
     - states
     - rules fired
     - time
   * - ``credit_protocol``
     - 2
     - 2
     - 3
     - 8,462,787
     - 77,991,259
     - 462 s
   * - ``scheduler_pipeline``
     - 1
     - 1
     - 2
     - 519,526
     - 3,192,288
     - 138 s
   * - ``scheduler_pipeline_depth2``
     - 2
     - 1
     - 2
     - 1,472,538
     - 8,149,160
     - 424 s

All three pass. The credit protocol model runs at the design's crosspoint
depth of 2 (at depth 1 it had 1,773,909 states in 93 s on 2 threads; depth 2
did not finish within the first limit of 300 s, which is now 1,500 s). The
scheduler pipeline model runs at depth 1, where the second cell of a flow
reuses the slot of the first, and again at depth 2 from a run-time copy
(``build/model/scheduler_pipeline_depth2.m``), where each of the two cells
of an input has a slot of its own.

The planted bugs run on the committed models: the credit protocol's at depth
2 and the scheduler pipeline's at depth 1, where all six are caught. At
depth 2 the scheduler pipeline model misses two of them: the read that keeps
its beat (``read_keeps_beat``), because with two cells an input no slot is
ever reused, and the decision that waits for a free address stage
(``decide_when_idle``), whose idle row bus cycle that model did not reach.
Both were seen surviving in a run of the planted bugs against the depth-2
copy, and they are why the depth-1 run stays.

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
credits with its own delay. Output enables toggle at any time.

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
egress reads the last beat of the current one. A discarded cell is read out
over 2 cycles with ``out_valid`` low.

Every cycle the model chooses an arrival (none, unicast to either output, or
both) at each input, whether each egress neighbor frees a cell, and the enable
of output 1. It checks the same credit balance, order, exactly-once and
liveness properties as the message model, and also that:

- a slot beat is never written while it holds a beat not yet read,
- a slot beat is never read before it was written,
- an input whose head cell could be sent in cycle *t* has a beat on its row
  launch register in cycle *t* + 2, so back-to-back issue leaves no idle cycle
  on the row bus.

Output 0 is never disabled here, and there is no ingress, no limit write and
no ``OUT_CREDIT_CLEAR``.

Planted bugs
------------

Each planted bug was caught, and ``make model-mutants`` repeats the runs.

.. list-table:: Planted bugs
   :header-rows: 1

   * - model
     - bug
     - reported as
   * - ``credit_protocol``
     - grant returns two credits
     - invariant "crosspoint credit conservation" failed
   * - ``credit_protocol``
     - masking clears the residue bit but not the owed bit
     - assertion "per-flow order: an older cell is still owed"
   * - ``credit_protocol``
     - credit messages are never delivered
     - liveness property violated
   * - ``scheduler_pipeline``
     - counter adds two credits per return
     - invariant "crosspoint credit conservation" failed
   * - ``scheduler_pipeline``
     - decision waits until the sequencer is idle
     - invariant "no idle row bus cycle while the head can be sent" failed
   * - ``scheduler_pipeline``
     - slot read does not clear the beat
     - assertion "slot write overtakes a read or overflows the crosspoint"

Decisions for the specification
-------------------------------

A clear of the outstanding count while a credit from the neighbor is still on
its way overruns the neighbor. With the clear allowed at any time, the message
model found this sequence at limit 1: a cell starts, the neighbor frees it and
sends a credit, ``OUT_CREDIT_CLEAR`` sets the count to 0, a second cell
starts, the stale credit arrives and lowers the count to 0, and a third cell
starts while the neighbor still holds the second. The checked model therefore
clears only when no credit is in flight. *Interface*, section *Egress links*,
should state that software writes ``OUT_CREDIT_CLEAR`` only after the
restarted neighbor can no longer return a credit from before its restart, and
with the output disabled.

*Tetouan-Xbar architecture*, section *Ports*, says that the outstanding count
clears when the output is enabled, whereas *Interface*, section *Egress
links*, keeps the count across disable and enable. The models follow the
interface. A clear at enable would lead to the same overrun whenever the
neighbor still holds cells.

A discarded cell is read out at the beat rate, so it occupies its egress for a
cell time with ``out_valid`` low. The interface does not say so, and the
throughput figures hold only while every output is enabled.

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
     - the neighbor never holds more than the limit (fails under the present
       text, see above)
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

Both models reach the design's depth 2 (the pipeline model also runs at
depth 1, for the planted bugs), with at most 3 cells (message model) or 2
cells (pipeline model) offered by each input. At depth 2 the pipeline model
never reuses a slot and misses two of its planted bugs (above). The
liveness check asks only that an empty state can be reached. It does not show
that round-robin arbitration is fair, and it may use an output disable to
empty a queue. Input enables, egress limit writes and beat data are not
modeled, and the pipeline model never disables output 0. The message model
uses symmetry reduction over inputs and outputs.
