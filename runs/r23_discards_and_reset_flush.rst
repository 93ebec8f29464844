Run 23: executes held behind single-task CMD48s, no block counts after a card reset, and both revisions laid out again
======================================================================================================================

Two faults that run 22's records listed as failing runs were still in the RTL
of c94161b. One corrupts data, the other breaks the interface's promise on
discards. Both are repaired, each with bench runs that fail on the RTL of
c94161b and pass after the repair, and both revisions were laid out again
from a clean checkout with an empty build folder.

Repairs
-------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - repair
     - bench runs, and what they print on c94161b
   * - a card reset alone during a staged write's ring fill lets a block of
       an earlier read reach the next read task
     - a stopped read context still waits for the write bursts it had
       issued. When the burst that ends a block is answered after the
       crossing has reopened, ``core_block_done`` steps the core count and
       ring position from the values that the reset had cleared, while the
       card count stays at 0. The read flush then steps the core count round
       all 16 codes back to the card count, which leaves the ring positions
       16 mod ``RING_BLOCKS`` apart (one block at three and five contexts),
       or never ends where the drop count does not match
     - a context keeps a flag from a card reset until it is idle again, and
       gives no ``block_done`` while ``card_in_reset`` or the flag is set
       (f88cce7)
     - ``reset_ring_fill`` with ``+seed=1`` at three contexts: "axi: slot 28
       (task 29, read) wrote 0x90ed097d at 0x001c08c4 (word 0), expected
       0x0b623da4", 128 errors. Seeds 1 to 24 at three contexts: 8 fail;
       at five contexts: 3 fail; at eight contexts: none
   * - two executes pass a discard: three single-task discards waiting at a
       phase end, a second discard behind a first single-task CMD48, and a
       CMD44/45 pair that still holds the command channel at a phase end
     - a CMD48 was loaded only at a phase end or with nothing in the
       pipeline, and the commit was held only while it loaded. One
       single-task CMD48 went at each phase end, and each further one
       waited for the end of the next data phase
     - while a single-task CMD48 is wanted, ``execute_hold`` crosses to the
       card side, and ``cqe_cmd`` keeps back an execute committed under it
       until every pending single-task CMD48 has gone. The commit is not
       held, so the turnaround bound is met as before. The hold rises only
       at a phase end or with no data phase outstanding, and once it falls
       it stays low until the held execute's phase has ended. Whole-queue
       CMD48s keep their rule (94d2c33)
     - ``three_discards``: "three discards, 6.0 us before the phase end: 2
       executes between the discard of task 19 and its CMD48" (27 errors,
       at three and eight contexts); ``two_discards``: 26 errors;
       ``discard_behind_pair``: 17 errors

The card sees, in one case of ``three_discards`` at three contexts:

.. list-table::
   :header-rows: 1

   * - RTL
     - commands on the CMD line from the end of L's data phase
   * - c94161b
     - CMD48 task 4, CMD46 task 31, CMD48 task 16, CMD46 task 29, CMD48
       task 19, CMD46 task 5
   * - 94d2c33
     - CMD48 task 4, CMD48 task 16, CMD48 task 19, then the executes (no
       execute before any of the three CMD48s)

The sign-off bench already holds twelve runs, the most that sign-off takes,
in about 39 s of its 40 s budget, so the four runs go to ``make
repair-runs``, a CI step, and are not used by mutants or gate-level
simulation.

Checks on the repaired RTL (73767e7):

.. code-block:: text

   make repair-runs at NUM_CONTEXTS 2 to 8:   context sweep: 28 passed, 0 failed
   make context-sweep:                        context sweep: 84 passed, 0 failed
   make bind-faults:                          bind faults: 3 passed, 0 failed
   make software-rules:                       18 of 18 runs as expected, 0 not
   make lint:                                 no warnings in the RTL

``make bind-faults`` first missed its late-commit fault on the new RTL: no
run holds the commit for a single-task CMD48 any more, so every turnaround is
5 cycles and an execute offered one cycle late still meets the bound of 6.
The faulty copy now offers every execute two cycles late, and the assertion
fires ("no execute committed 6 cycles after the status word").

The synthesized area rose to 1,500,795 um2, which starts at 52.30% in the
core frozen at RTL freeze. CI's floorplan check held the start to 52% +/-
0.3 and failed at 3e29fea. It now judges the frozen core by its size and
prints the start (5a4c2a6).

Layout
------

``make signoff FLOW_THREADS=8`` in a clean clone at 73767e7 with an empty
build folder. Stage times and figures from its log and the flow's reports:

.. code-block:: text

   synth         37 s    25,343 cells
   global_place  249 s
   place         410 s   33,951 cells
   cts           86 s    42 clock gate copies
   repair        105 s   setup +0.080 ns
   global_route  1,740 s no overflow; setup -0.127 ns / -1.852 ns; hold +0.176 ns slow, +0.031 ns fast;
                         AXI inputs +0.679 ns, outputs +1.369 ns
   route         4,977 s no DRC violation; 2 antenna nets left for the ECO
   eco           6,202 s five rounds and a measurement, eco_5 chosen

The ECO rounds:

.. code-block:: text

   round 1 input route setup_wns -0.445 setup_tns -26.073 hold_wns -0.224 electrical 11 antennas 2 core_lead 1.107 card_lead 0.706 core_spread 1.145 card_spread 0.706 trims 20 skew_trims 846 lifts 3566 splits 1 cap_splits 4 leaf_moves 0
   round 2 input eco_1 setup_wns -0.050 setup_tns -0.140 hold_wns 0.048 electrical 1 antennas 0 core_lead 0.250 card_lead 0.176 core_spread 0.984 card_spread 0.326 trims 0 skew_trims 434 lifts 1823 splits 0 cap_splits 0 leaf_moves 0
   round 3 input eco_2 setup_wns -0.019 setup_tns -0.019 hold_wns 0.074 electrical 0 antennas 0 core_lead 0.238 card_lead 0.178 core_spread 0.850 card_spread 0.326 trims 0 skew_trims 136 lifts 320 splits 0 cap_splits 0 leaf_moves 0
   round 4 input eco_3 setup_wns -0.085 setup_tns -0.228 hold_wns 0.050 electrical 0 antennas 0 core_lead 0.231 card_lead 0.179 core_spread 0.768 card_spread 0.326 trims 0 skew_trims 50 lifts 139 splits 0 cap_splits 0 leaf_moves 0
   round 5 input eco_4 setup_wns -0.020 setup_tns -0.032 hold_wns 0.080 electrical 0 antennas 0 core_lead 0.238 card_lead 0.179 core_spread 0.776 card_spread 0.327 trims 0 skew_trims 46 lifts 56 splits 0 cap_splits 0 leaf_moves 0
   round 6 input eco_5 setup_wns 0.031 setup_tns 0.000 hold_wns 0.079 electrical 0 antennas 0 core_lead 0.238 card_lead 0.179 core_spread 0.761 card_spread 0.327 trims 0 skew_trims 11 lifts 12 splits 0 cap_splits 0 leaf_moves 0

The flow's final report: setup +0.031 ns at the slow corner, hold +0.228 ns
slow and +0.079 ns fast, AXI inputs +0.918 ns and outputs +1.246 ns, 40,769
cells of which 11,316 buffers, cell area 742,338 um2, 62.7%.

Sign-off, from the same log: revision A passed every check but ``record``
(29 passed), which failed on cell area (742,340 against 712,152 um2 recorded),
power (47.17 against 40.463 mW) and excepted endpoints (10,014 against 9,954).
Revision B, its ECO run again on this route, passed every check but
``record`` likewise (30 passed). The project's own checks failed the clock
tree in both revisions, at the slow corner in both modes: ``core_clk`` skew
0.7248 ns against the 0.6 ns limit. Scan shift, four-state simulation,
utilization, Metal TopMetal2 and revision B's floorplan passed.

The cause of the skew, read on the route's extraction at the slow corner
(``openroad`` sessions on ``route.odb`` with ``route_slow.spef``, tracing each
register's clock pin back to the port): most ``core_clk`` registers came out
at 1.95 to 2.25 ns, but the 41 registers behind ``u_queue.u_command_gate``
at 2.65 to 2.69 ns, with those of ``u_sg_fetch.u_wdata_gate``, of a
``u_low_gate`` copy, of ``u_regs.u_direct_command`` and of slot 31's result
gate close behind. The first three gates hang on one leaf buffer of their gate
tap's tree (``clkbuf_2_2__f_core_clk_gate_tap_net_6``), which reaches them
over up to 400 um of wire; the gate's clock pin came at 1.98 ns, 0.36 ns
after the leaf's input, and the 41 registers, spread over 420 um, needed
three levels of tree below the gate. Clock tree synthesis had estimated
that group's mean at 2.472 ns on placement parasitics, the latest of any
group in ``reports/clock_balance.txt``, and balanced the rest to it. The ECO
then lifted 3,566 registers towards the late group in its first round and
1,823 in its second, each with a clock buffer, and still ended at a spread of
0.76 ns; those buffers are the likely source of most of the rise in cell area
and power that ``record`` read, which was not measured apart. Run 24 mends
the late branches in the ECO.
