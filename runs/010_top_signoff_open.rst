Top: whole sign-off with only slack open
========================================

Run 16 is the top as committed: M7 straps every 5.4 um, ports on the nets of
their own names, the AHB crossings listed, and the routed repair mending the
slew of the test mode net. It was put through a whole ``signoff run`` with
``--record`` in ``func`` and ``shift`` at SS, TT and FF, after the tile's
passing run (run 10), and wrote the top's figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock size placement structure design grid equiv crossings macros rtl
         bench coverage parasitics electrical corners power lvs routing ir
         gatesim exceptions clocks constrained sdc mutants drc levels goals
   OPEN  slack  setup/func/SS: -0.16714 ns, rst_n to reset_first$_DFF_P_/D;
                650 of 13406 endpoints miss, by 67.67 ns in all
                setup/func/TT: -0.031631 ns, rst_n to reset_first$_DFF_P_/D;
                211 of 13406 endpoints miss, by 0.9279 ns in all
   N/A   record 22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN xbar (not signed off): 28 passed; open: slack

The worst path at SS (``timing/func/SS/setup.rpt``, shortened): the port's
budget counts from a reference register among the ingress registers, which
the late derate places at 490.8 ps, while the capturing register's clock
arrives at 441.5 ps under the early derate; six hold buffers follow the port
buffer.

.. code-block:: text

   0.4908 ^ gen_input[1].u_ingress.beat_data[34]$_DFF_P_/CLK   (reference)
   0.4160    0.9068 v input external delay
   0.0350    0.9441 v rst_n_port_buffer/Y (BUFx2_ASAP7_75t_R)
   0.0439    0.9880 v hold11876/Y (BUFx4_ASAP7_75t_R)
   ...       (four more hold buffers)
             1.2120 v reset_first$_DFF_P_/D             data arrival
   1.0815 ^ reset_first$_DFF_P_/CLK                    (640 ps later)
  -0.0200    1.0615   clock uncertainty
  -0.0167    1.0449   library setup time
            -0.1671   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS / TT / FF; shift SS
     - -167.1 ps / -31.6 ps / +39.0 ps; +387.7 ps
   * - hold slack, func and shift, SS / TT / FF
     - +24.3 ps / +14.4 ps / +8.5 ps
   * - clock arrival of clk at SS / TT / FF; of shift phase 0 at SS
     - 456 ps / 332 ps / 261 ps; 562 ps
   * - static drop at the functional peak, VDD (worst rail)
     - 1.78% (limit 1.9%)
   * - power over the power window, tiles at their own run's power
     - 214.8 mW
   * - coverage, lines and branches; mutants, all and control
     - 99.5%, 98.6%; 93.3%, 100%
   * - utilization of the die (cells, taps, macros), cell area, placed cells
     - 62.2%, 3,914 um2, 31,241
   * - router violations, DRC violations
     - 0, 0

The layout pictures in doc/images are of this run's layout.

Run 17 repeated the whole run on the same layout without ``--record``, with
its own ``--out``. Its record check compared the 24 figures with
``runs/signoff.csv`` and passed:

.. code-block:: text

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF OPEN xbar (not signed off): 29 passed; open: slack; not applicable:
         frozen, antenna, rebuilt, faults
