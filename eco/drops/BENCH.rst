Drop counter testbench
======================

Release 1.1 checks ``IN_DROPS`` with the release testbench, changed by
``eco/drops/tb.patch``. The patch applies to the copy of ``tb/`` that
``make drops-sources`` writes beside the patched RTL, so the release bench in
``tb/`` stays as signed off. The design file still lists the same 12 runs,
and every new check sits in one of them.

Running it
----------

You run the 12 runs on the patched copy with::

    make drops-bench BUILD=<build folder>

The target builds the patched sources if needed and then runs the release
recipe of ``make bench`` on them, with the same Verilator options, under
``$(BUILD)/eco/drops/tb/verilator``. A run passes when its last line is
``BENCH PASS``, as for the release bench.

How the model counts
--------------------

The reference model keeps, for every input, the core edge at which each
drop is counted and the edge of the last clear. It takes the counting rule,
lag, saturation, clear and resets from the Drop counters section of the
Interface document. A read must return the number of drops counted after the
last clear and before the edge that served the read, limited to 0xFFFF.

The interface does not fix the core edge that serves an access, and the lag
is exact only against that edge. The bench therefore takes the serving edge
from the register block's serve strobe (``dut.u_regs.serve``), which is its
only look inside the design. A clear of ``IN_DROPS`` acts at the serving edge
of its write, so a drop counted at that edge is lost. With the serving edge
known, every served read of ``IN_DROPS`` is compared with an exact value. The
one exception is a cell whose beat 0 arrives while an ``IN_ENABLE`` write is
in its wait states: it may or may not be dropped at beat 0, so reads after it
accept a range.

Reads are compared whenever the core served them and the core was out of
reset from the last rise of ``rst_n``. A read that ends in ERROR is checked
only for its response, as for the other registers.

Tests
-----

Every run reads the eight ``IN_DROPS`` registers at its end. The runs below
carry the drop tests.

.. list-table:: Drop checks by run
   :header-rows: 1

   * - run
     - what it adds
   * - ``malformed``
     - Every drop row of the fate table at every input, and a refused
       ``sop`` that aborts an open cell for an ``eop`` on beat 0, an empty
       bitmap and a disabled input. Then one stretch of 65,534 single drops
       on all eight inputs at once takes each counter from 0 to 0xFFFE,
       followed by two drops in one cycle at 0xFFFE, two more at 0xFFFF and
       single drops at 0xFFFF.
   * - ``ahb``
     - Reset values from 0x0A0 to 0x0BC, ERROR at 0x09C and 0x0C0, a
       write to ``IN_DROPS`` ignored and a partial clear. A sweep moves one
       drop across the serving edge of a read, and all eight counters are
       cleared while every input drops a cell each cycle.
   * - ``reset_core``
     - ``rst_n`` alone while every input drops a cell each cycle, with an
       ``IN_DROPS`` read at ``hclk`` edge 1 after the rise and a drop on the
       first accepting edge. ``hresetn`` alone in traffic with drops, with an
       ``IN_DROPS`` read as the first access after it.
   * - ``reset_min``
     - An ``IN_DROPS`` read after every reset of the run, while the bench
       drives random beats during the reset and on the two edges before the
       first accepting one. A read also follows each access of the sweep
       over the first five ``hclk`` edges after ``rst_n`` rises.
   * - ``random``
     - ``IN_DROPS`` reads and clears of bits 23..16 among the random
       actions.

The sweep moves one drop by a clk cycle at a time against a read. In the
patched design it counted a drop at the edge before the serving edge in one
read, which then saw it, and at the serving edge in two reads, which did not.
The bench fails if either case is missing. The clear test fails unless a drop
of every input was counted at the edge that served the clear.

The saturation stretch cannot be shorter. An input takes at most one beat a
cycle, and two drops in one cycle need an open cell first, so a counter rises
by at most one a cycle on average.

Bad designs
-----------

Each variant below was applied to a scratch copy of the patched RTL, and the
12 runs were built and run on it. None of them is kept.

.. list-table:: Variants of the drop counter
   :header-rows: 1

   * - variant
     - runs that fail
     - first error
   * - saturation written as "add unless at 0xFFFF", so two drops at 0xFFFE
       wrap
     - ``malformed``
     - ``IN_DROPS[0] reads 0 at edge 68316, expected 65535..65535``
   * - drop counted at edge n+2 (one register less)
     - ``ahb``, ``reset_core``
     - ``IN_DROPS[0] reads 2 at edge 6847, expected 1..1`` (sweep)
   * - drop counted at edge n+4 (one register more)
     - ``ahb``, ``reset_core``
     - ``IN_DROPS[7] reads 0 at edge 6820, expected 1..1`` (sweep)
   * - a count in the cycle of a clear wins and the clear is lost
     - ``ahb``
     - ``IN_DROPS[3] reads 37 at edge 7250, expected 23..23``
   * - two drops in one cycle counted as one
     - ``malformed``
     - ``IN_DROPS[0] reads 48 at edge 2425, expected 58..58``
   * - counter not cleared by ``rst_n``
     - ``reset_core``
     - ``IN_DROPS[4] reads 37 at edge 355, expected 1..1``
   * - counter also cleared by ``hresetn``
     - ``reset_core``
     - ``IN_DROPS[5] reads 0 at edge 1316, expected 10..10``
   * - clear taken from bits 15..8 of ``COUNTER_CLEAR``
     - ``ahb``, ``malformed``
     - ``IN_DROPS[2] reads 1 at edge 4976, expected 0..0``

The bench's own checks were also seen to fail once, in a scratch copy of the
patched bench with a sweep of three offsets, a drop stream that ends before
the clear is served and a saturation stretch one drop short. The
``ahb`` run then reported ``bench: the sweep never counted a drop next to the
edge that served a read`` and ``bench: no drop of input 0 was counted at the
edge that served the clear``, and ``malformed`` reported ``bench: input 0
stands at 65533..65533 drops, not 0xFFFE``.

Run times
---------

Both columns were measured on the same machine with the release settings of
``tb/bench.mk`` (Verilator with ``--threads 1``), each the median of three
runs. Before is ``make bench`` (release bench on the release RTL), after is
``make drops-bench``. Other work shared the machine, so the short runs vary by
about 0.1 s. A build takes about 6 minutes in either case and is not counted.

.. list-table:: Simulation time of each run
   :header-rows: 1

   * - run
     - before (s)
     - after (s)
     - clk cycles before
     - clk cycles after
   * - ``unicast``
     - 0.53
     - 0.45
     - 5,515
     - 5,671
   * - ``broadcast``
     - 0.23
     - 0.36
     - 2,944
     - 3,101
   * - ``workload``
     - 0.09
     - 0.13
     - 1,234
     - 1,390
   * - ``random``, seed 1
     - 0.22
     - 0.20
     - 2,538
     - 2,612
   * - ``random``, seed 2
     - 0.58
     - 0.76
     - 8,300
     - 8,667
   * - ``malformed``
     - 0.19
     - 6.72
     - 2,394
     - 69,316
   * - ``ahb``
     - 0.46
     - 0.64
     - 6,046
     - 8,456
   * - ``reset_core``
     - 0.17
     - 0.20
     - 2,234
     - 2,722
   * - ``reset_min``
     - 0.27
     - 0.35
     - 3,976
     - 4,847
   * - ``egress_credit``
     - 0.54
     - 0.51
     - 6,870
     - 7,026
   * - ``disable``
     - 0.28
     - 0.38
     - 3,937
     - 4,093
   * - ``test_clocks``
     - 0.10
     - 0.14
     - 1,237
     - 1,545
   * - total
     - 3.66
     - 10.84
     - 47,225
     - 119,446

The ``malformed`` run now ends at 44.4 us of simulated time, under the
bench's 100 us watchdog.

Not covered
-----------

- The serving edge comes from ``dut.u_regs.serve``. A design that renames
  that strobe stops the build, and a strobe that is wrong would mislead the
  exact checks.
- A refused ``sop`` for want of a free slot while a cell is open is not
  made. The model counts the open cell's credit as taken, while the queue may
  count only stored cells, so the two could disagree on whether that ``sop``
  finds a slot. The other three refusals are made with a cell open.
- The ``IN_DROPS`` reads at ``hclk`` edge 1 (``reset_core``) and edge 3
  (``reset_min``) after ``rst_n`` rose ended in ERROR, which the interface
  allows. The rule that such a read gives 0 is therefore seen only from
  edge 4 on, where the served reads at edges 4, 5, 9 and 10 gave 0.
- Reads served after ``rst_n`` falls and before the core reset acts are not
  compared, and no test lets ``hresetn`` cut off a ``COUNTER_CLEAR`` write.
- Reads after a cell that met an ``IN_ENABLE`` write accept a range, as
  described above.
- The sign-off's bench, coverage and mutant checks were not run on the
  patched design.
