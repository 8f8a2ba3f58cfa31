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
drop is counted. It takes the counting rule, lag, saturation, clear and
resets from the Drop counters section of the Interface document. The
testbench sees the design only at its ports, so it works on the netlists
as well as on the RTL.

The interface does not fix the core edge that serves an access. The bench
therefore takes every clk edge after the hclk edge that sampled the address
phase, up to the last clk edge before the data phase completes, as a
possible serving edge. A read must return at least the drops counted
before the first such edge and at most those counted before the last, both
counted from the last clear and limited to 0xFFFF. A clear of ``IN_DROPS``
has the same window, and a drop counted at its serving edge is lost, so a
drop counted after the window of the clear always counts and one counted
inside it may. Where no drop is counted inside either window, the read is
compared with an exact value. A clear cut off by ``hresetn`` may or may not
have acted, so reads after it accept both. The window of an access is
about 20 clk edges at the bench's clocks.

A cell whose beat 0 arrives while an ``IN_ENABLE`` write is in its wait
states may or may not be dropped at beat 0, so reads after it accept a
range as well.

Reads are compared whenever the core served them and the core was out of
reset from the last rise of ``rst_n`` before the address phase. A read that
ends in ERROR is checked only for its response, as for the other
registers.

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
       drop across the serving window of a read, and all eight counters
       are cleared 12 times while every input drops a cell each cycle.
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

The sweep moves one drop by a clk cycle at a time over 48 offsets, from
before the address phase of a read to after its data phase. In the patched
design the drop was counted at the last clk edge before the serving window
in two reads, which then had to see it, and at the last edge of the window
in two reads, which then must not. The other 17 counted it inside the
window, where either value passes. The bench fails if either end is never
met. The clear test fails unless drops of every input were counted inside
the window of a clear.

The saturation stretch cannot be shorter. An input takes at most one beat a
cycle, and two drops in one cycle need an open cell first, so a counter rises
by at most one a cycle on average.

Bad designs
-----------

Each variant below was applied to a scratch copy of the patched RTL, and the
12 runs were built and run on it with the bench that sees only the ports.
None of them is kept.

.. list-table:: Variants of the drop counter
   :header-rows: 1

   * - variant
     - runs that fail
     - first error
   * - saturation written as "add unless at 0xFFFF", so two drops at 0xFFFE
       wrap
     - ``malformed``
     - ``IN_DROPS[0] reads 0, served from edge 68310 to 68329, expected
       65535..65535``
   * - a count in the cycle of a clear wins and the clear is lost
     - ``ahb``
     - ``IN_DROPS[1] reads 88, served from edge 9291 to 9309, expected
       4..41``
   * - counter not cleared by ``rst_n``
     - ``reset_core``
     - ``IN_DROPS[4] reads 37, served from edge 349 to 368, expected 1..1``
   * - drop counted at edge n+2 (one register less)
     - none, a miss
     -
   * - drop counted at edge n+4 (one register more)
     - none, a miss
     -
   * - a clear that keeps the drops counted at its own edge (the counter
       reads 1 or 2 after it)
     - none, a miss
     -

Both lag variants and the clear that keeps a count at its own edge pass
every run. In the sweep the lag variants move the drop by one edge into the
serving window of the reads at its ends, where either value is allowed, and
the extra count after a clear stays inside the window's bound (see Not
covered). A clear that loses to a count entirely is still caught, because
drops stream every cycle and the clear then never acts. The variants of two drops counted as one, a
counter also cleared by ``hresetn`` and a clear taken from bits 15..8 were
caught by the earlier bench through reads outside any race and were not run
again.

The bench's own checks were also seen to fail once, in a scratch copy of the
patched bench with a sweep of eight offsets and a drop stream that ends
before the clears. The ``ahb`` run then reported ``bench: the sweep never
counted a drop at either end of a read's serving window`` and ``bench: no
drop of input 0 was counted inside the window of a clear``. The saturation
check is unchanged and was seen to fail with the earlier bench.

Run times
---------

Both columns were measured on the same machine with the release settings of
``tb/bench.mk`` (Verilator with ``--threads 1``), each the median of three
runs for before and of one run for after. Before is ``make bench`` (release
bench on the release RTL), after is ``make drops-bench``. Other work shared the machine, so the short runs vary by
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
     - 0.46
     - 5,515
     - 5,671
   * - ``broadcast``
     - 0.23
     - 0.24
     - 2,944
     - 3,101
   * - ``workload``
     - 0.09
     - 0.11
     - 1,234
     - 1,390
   * - ``random``, seed 1
     - 0.22
     - 0.22
     - 2,538
     - 2,612
   * - ``random``, seed 2
     - 0.58
     - 0.67
     - 8,300
     - 8,667
   * - ``malformed``
     - 0.19
     - 7.09
     - 2,394
     - 69,316
   * - ``ahb``
     - 0.46
     - 0.80
     - 6,046
     - 11,261
   * - ``reset_core``
     - 0.17
     - 0.22
     - 2,234
     - 2,722
   * - ``reset_min``
     - 0.27
     - 0.33
     - 3,976
     - 4,847
   * - ``egress_credit``
     - 0.54
     - 0.54
     - 6,870
     - 7,026
   * - ``disable``
     - 0.28
     - 0.33
     - 3,937
     - 4,093
   * - ``test_clocks``
     - 0.10
     - 0.13
     - 1,237
     - 1,545
   * - total
     - 3.66
     - 11.14
     - 47,225
     - 122,251

The ``malformed`` run now ends at 44.4 us of simulated time, under the
bench's 100 us watchdog.

Not covered
-----------

- The lag and the clear against a count in the same cycle are checked only
  to within the serving window of about 20 clk edges. Seen from the ports,
  a lag one edge longer or shorter, or a clear that loses to a count, looks
  like the same design serving the access one edge earlier or later, so
  such a design fails only when it serves at the very first or last edge of
  the window. The interface would have to tie the serving edge to the AHB
  phases for an exact check.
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
