Run 19: setup closed by the ECO rounds
======================================

Run 19 is ``make signoff FLOW_THREADS=8`` in run 17's clone at commit
f225cbc. The clone and its build folder started empty at run 17. Every stage
up to the route kept run 17's database, since their inputs have not changed
since (the flow compares their content), and the ECO stage and every later
one ran at f225cbc. Against run 18, the ECO stage takes useful skew up to
the slack of the paths that a register launches, and its setup repairs
leave pins unswapped (runs/r18_incremental_eco.rst, trial from eco_3).

ECO rounds
----------

``build/flow/reports/eco_rounds.txt``, each line measured on the extraction
of its input (slow corner):

.. list-table::
   :header-rows: 1

   * - round
     - input
     - setup WNS / TNS
     - hold
     - electrical / antenna
     - SRAM lead core / card
     - useful skew
     - nets laid again / kept
   * - 1
     - route
     - -0.490 / -1.172 ns
     - -0.060 ns
     - 11 / 3
     - 0.870 / 0.686 ns
     - 8
     - 786 / 35,954
   * - 2
     - eco_1
     - -0.205 / -0.205 ns
     - +0.043 ns
     - 0 / 3
     - 0.248 / 0.247 ns
     - 6
     - 127 / 36,638
   * - 3
     - eco_2
     - +0.006 / 0 ns
     - +0.055 ns
     - 0 / 0
     - 0.248 / 0.236 ns
     - 
     - 

Round 2 put a second buffer in front of ``u_queue.chosen_slot[0]`` and a
first in front of ``u_queue.chosen_slot[1]``, whose launched paths had room
for it. eco_2 needed no repair, so the stage ended there and chose it. The
stage took 3,723 s; each round's antenna repairs lay the trunks again and
took most of it.

Sign-off of revision A
----------------------

Three runs of the command on run 19's build, all at f225cbc:

.. code-block:: text

   make signoff:                SIGNOFF PASS monal_cqe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run --record:        SIGNOFF PASS monal_cqe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff run --release:       SIGNOFF PASS monal_cqe: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  slack        39 of 39 items passed, 94 s
   PASS  electrical   19 of 19 items passed, 91 s
   PASS  antenna      1 of 1 items passed, 58 s
   figures: ... power_mw=38.331 period_ns=7.5 setup_slack_ns=0.006269 hold_slack_ns=0.071733
            timed_endpoints=33104 exceptions=16 excepted_endpoints=10346 max_delays_ns=57.5

The record run wrote ``runs/signoff.csv``, and ``make signoff``'s own run,
which reached its record check after that, compared with it and passed.

.. list-table::
   :header-rows: 1

   * - figure
     - run 18
     - run 19
   * - setup, slow corner
     - -0.047 ns, 1 endpoint
     - +0.006 ns
   * - hold
     - +0.073 ns
     - +0.072 ns
   * - placed cells
     - 36,495
     - 36,447
   * - power, IR drop
     - 38.60 mW, 0.089%
     - 38.33 mW, 0.087%
   * - core_clk spread, slow corner (project's check)
     - 0.583 ns
     - 0.699 ns
   * - SRAM lead core / card
     - 0.130 / 0.268 ns
     - 0.237 / 0.224 ns

The project's checks: scan shift, X, utilization and TopMetal2 pass. The
clock tree check fails at the slow corner in both modes: core_clk spreads
0.699 ns against 0.6 ns (typical 0.516 ns, fast 0.362 ns). The eight
``u_dma.fetch_entry`` registers arrive at 2.462 ns, 0.13 ns after every
other register. Their two leaf buffers, which the first ECO round moves
about 260 um to their registers, hang on one buffer of 16 about 400 um
away. In run 19 that net came out at 0.223 pF (0.173 pF in run 18), and
the leaf's delay rose from 0.225 to 0.350 ns from the slow edge at its
input. A trial on run 19's eco_2 gave that one net the trunk rule (double
width and spacing) and routed it again: the spread fell to 0.662 ns only.
A second trial put a buffer of 16 halfway along that net (633, 717 um):
0.692 ns, a gain of 7 ps. Only one register, ``u_core_reset_sync.stages[1]``
at 1.763 ns, lies more than 0.6 ns ahead of the fetch registers (the next is
at 1.864 ns), so delaying it would leave 9 ps. The fetch registers stand
about 400 um from their clock gate ``u_dma.u_sg_fetch.u_low_gate``, and the
delay of that distance stays in the branch however its buffers are placed;
a clone of the gate near them, or a placement that keeps them by their gate,
is what is left to try.

Sign-off of revision B
----------------------

Revision B's route laid again only the nets that differ from revision A's
routed database, and the trunks (543 s). Its setup is revision A's
(+0.006 ns at the slow corner), the AXI ports meet the revision B budgets
(+0.235 ns in, +0.986 ns out, flow's final report), and the frozen check
counts 8 cells added, none moved or resized (0.022%).

.. code-block:: text

   make signoff:                SIGNOFF PASS monal_cqe_revb: 31 passed; not applicable: rebuilt, levels, faults
   signoff run --record:        SIGNOFF PASS monal_cqe_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff run --release:       SIGNOFF PASS monal_cqe_revb: 31 passed; not applicable: rebuilt, levels, faults

The project's clock tree check fails on revision B for the same reason as
on revision A (core_clk 0.699 ns at the slow corner); its other checks and
the floorplan check with the PHY pins north pass.
