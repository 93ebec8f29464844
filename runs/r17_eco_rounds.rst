Run 17: ECO rounds on a clean checkout, a trial chain, and a restructured choice
================================================================================

Run 17 is ``make signoff FLOW_THREADS=8`` in a fresh clone with an empty
build folder, started at commit 69e95c0. Its ECO stage was stopped twice in
its first round and the clone brought forward, first to ccab867 and then to
4dd69d4. Each change was to ``flow/eco.tcl``, ``flow/eco_rounds.sh`` or
``flow/flow.mk``, none an input of an earlier stage, and each restart began
again from ``route.odb`` (``flow/eco_rounds.sh`` removes the earlier rounds'
databases and figures), so the ECO stage and every later one ran with the
inputs of 4dd69d4.

Stages up to the route gave run 16's figures exactly (slow corner, the
flow's own reports): place +0.051 ns, repair after the tree -0.097 /
-0.185 ns, global route -0.261 / -0.530 ns with no overflow (1,310 s), route
-0.490 / -1.172 ns extracted (2,646 s).

ECO stage changes since run 16
------------------------------

- ccab867: the useful skew's hold bound reads the functional inputs only.
  At ``u_queue.chosen_slot[1]`` the scan input's hold from the chain's
  previous register (0.19 ns) allowed no buffer against a 0.24 ns miss,
  while its data input had 0.56 ns of hold. The round's hold repair mends a
  scan input with a delay cell on a net that carries no functional path.
- ccab867: the last round's output is extracted and measured too, and
  ``eco.odb`` is the best measured database that meets hold, since a full
  detailed route can leave a round worse than its input.
- 4dd69d4: useful skew aims at 0.15 ns of slack on both the captured and the
  launched paths, and takes registers up to that slack as well as those that
  miss.

ECO rounds of run 17
--------------------

``build/flow/reports/eco_rounds.txt``, each line measured on the extraction
of its input:

.. list-table::
   :header-rows: 1

   * - round
     - input
     - setup WNS / TNS
     - hold
     - electrical
     - SRAM lead core / card
     - SRAM trims
     - useful skew
   * - 1
     - route
     - -0.490 / -1.172 ns
     - -0.060 ns
     - 11
     - 0.870 / 0.686 ns
     - 18
     - 51
   * - 2
     - eco_1
     - -0.313 / -0.558 ns
     - +0.040 ns
     - 0
     - 0.138 / 0.285 ns
     - 0
     - 17
   * - 3
     - eco_2
     - -0.395 / -0.517 ns
     - +0.052 ns
     - 0
     - 0.138 / 0.295 ns
     - 0
     - 4
   * - measured
     - eco_3
     - -0.136 / -0.331 ns
     - +0.080 ns
     - 3
     - 0.140 / 0.299 ns
     - 
     - 

Round 1 split the two long nets at banks 2 and 3 port B data bits 10 and 12
and one at the progress RAM's address, and moved four clock leaf buffers to
their registers (``clkbuf_3_5_0_u_dma.u_sg_fetch.low_clk`` among them); no
round after it found an electrical miss. Round 2's output came out worse
than its input: the worst endpoint stays ``u_queue.chosen_slot[1]``
(-0.395 ns at eco_2, with 0.28 ns on the paths that it launches), and the
execute clock gate's enable follows at -0.098 ns.

The stage measured round 3's output as its fourth line and chose it as
``eco.odb`` (the best setup among the databases that meet hold): -0.136 ns,
-0.331 ns in all, against run 16's -0.148 / -0.240 ns from the same route.
The stage took 8,408 s for three routed rounds and the measurement. Its
three electrical misses are new: the slew at port B data bit 9 of banks 2
and 3 (0.61 ns against 0.595, the neighbour of the two bits that round 1
split), and a fanout of 11 on ``wire25186``, a buffer eight of the route stage
that drove 3 loads up to eco_2 and 11 in eco_3, over the kit's limit of 8.
Which of round 3's repairs hung the loads on it was not traced (the round
removed no rebuffer chain; its slew repair inserted 5 buffers in 18 nets).
The ECO stage had no fanout split after its repairs, as the global route
stage has. A later commit adds one for the nets that the timer reports over
the limit. Run on run 17's eco_3 up to the split only, without a route, it
put in 2 buffers and left ``wire25186`` with 2 loads; the timer reported no
other net (the scan enable tree's nets of 9 loads are held constant in func
mode and not reported). No routed round has run with it.

Sign-off of run 17, revision A
------------------------------

Whole sign-off run of ``make signoff`` (``build/signoff/monal_cqe``), with
the pending rows of run 16:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 66 s
           fail nets: 1 nets break an antenna rule: net28512 on Metal2 at hold28030/A (ratio 377.81, at most 200.00)
   OPEN  electrical   17 of 19 items passed, 111 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_bank3.u_macro/B_DIN[9] 0.614 ns (at most 0.5952),
           u_bank2.u_macro/B_DIN[9] 0.6134 ns (at most 0.5952)
           fail slew/shift/slow_1p08V_125C: the same 2 pins
   OPEN  slack        38 of 39 items passed, 114 s
           fail setup/func/slow_1p08V_125C: -0.13607 ns (at least 0), discard_request$_DFF_PN0_/Q to
           u_queue.chosen_slot[1]$_DFF_PN0_/D; 4 of 11860 endpoints miss, by 0.3311 ns in all
   FAIL  clocks       16 of 17 items passed, 222 s
           fail pending/*: nothing fails under the pending row monal_cqe:clocks: remove the row
   PASS  drc          3 of 3 items passed, 1450 s
   FAIL  record       15 of 16 items passed, 0 s
           fail excepted_endpoints: 10348, recorded as 10346 (within 0.02)
   SIGNOFF FAIL monal_cqe (not signed off): 25 passed; failed: antenna, clocks, record; open: slack, electrical;
   not applicable: frozen, rebuilt, levels, faults

Every other check passes: LVS 12 of 12, routing, gate-level simulation 24 of
24, bench 16 of 16 (26.3 s), coverage (99.23% lines, 98.36% branches),
mutants (90% and 95%), equivalence, crossings, grid, IR drop 0.089%
(1.07 mV), power 38.66 mW, constraints and goals. Hold is met at every
corner and mode (+0.070 ns worst, fast). Clock slew is 116 ps worst (at
most 150), so the clock leaf moves closed run 16's clock miss, and the
``clocks`` check failed only on run 16's pending row. Its fanout items read
``wire25186/X`` as 3 (at most 8), while the max fanout report of the same
run lists it at 11.

The project's checks pass: scan shift, X check, clock tree, utilization and
TopMetal2. The clock tree script at the slow corner reads core_clk skew
0.595 ns (insertion 1.755 to 2.350 ns) and card_clk 0.351 ns (1.728 to
2.079 ns), SRAM lead 0.134 ns core and 0.285 ns card; typical 0.426 and
0.265 ns, fast 0.289 and 0.185 ns.

The antenna net is new: ``hold28030``, a delay cell that round 3's hold
repair put on a long Metal2 net, whose tiny gate area gives the ratio. The
round's own antenna check reported it after its three antenna rounds, and
the stage's choice of database reads setup and hold only.

Revision B of run 17
--------------------

The same ``make signoff`` built revision B from run 17's revision A
database, and its sign-off run ended in SIGNOFF FAIL (27 passed; failed:
clocks, record; open: slack, electrical). ``clocks`` failed only on run 16's
pending row (clock slew 115 ps), and ``record`` on ``excepted_endpoints``
(10,348 against 10,346). Setup misses by -0.136 ns on 3 endpoints (-0.276 ns
in all): ``reg_rdata[11]`` from ``desc_wmask[32]``, where the full route
left a ``sg13g2_nand2_2`` on 148 fF and a ``sg13g2_a221oi_1`` on 40 fF
(1.43 ns together) on the register read select, then ``chosen_slot[1]``
(-0.108 ns) and the execute clock gate's enable (-0.032 ns). The slews at
bit 9 read 0.640 ns at the slow corner and also miss at the typical (0.493
against 0.476) and fast (0.392 against 0.380) corners. The full route left
no antenna net. Frozen 8 of 8 (8 cells added, none moved), the 3% goal
0.022%, equivalence 5,372 of 5,372 registers and 181 of 181 outputs, AXI at
+0.210 ns in and +1.004 ns out against the revision B budgets (flow's final
report), hold +0.068 ns, DRC 0, LVS 12 of 12, IR 0.089%, power 38.68 mW.
The project's checks pass, the clock tree script with core_clk skew
0.591 ns and card_clk 0.361 ns at the slow corner, and the floorplan check
with the PHY edge north.

Records
-------

With the pending rows brought to run 17 (commits 1ddc22e and 508e07e),
``signoff run --record`` on run 17's build, each with its own ``--out``,
wrote ``runs/signoff.csv``: revision A SIGNOFF OPEN (26 passed; open:
antenna, slack, electrical), revision B SIGNOFF OPEN (28 passed; open:
slack, electrical). ``signoff run --release`` was not run on run 17; it
fails on any open item.

Trial chain on run 16's route database
--------------------------------------

Before and while run 17 ran, rounds were made by hand in a scratch folder
from run 16's ``route.odb`` (the same database as run 17's, on 7 threads, so
its routes differ from an 8-thread run's). Rounds 1 and 2 repaired by sizing
and pin swaps only (``ECO_BUFFERING=0``); round 3 added ccab867's hold bound
and buffering, round 4 4dd69d4's aim:

.. list-table::
   :header-rows: 1

   * - round
     - input
     - setup WNS / TNS
     - hold
     - electrical
     - useful skew
   * - 1
     - route
     - -0.490 / -1.172 ns
     - -0.060 ns
     - 11
     - 3
   * - 2
     - eco_1
     - -0.350 / -0.511 ns
     - +0.033 ns
     - 1
     - 1
   * - 3
     - eco_2
     - -0.240 / -0.444 ns
     - +0.053 ns
     - 0
     - 3
   * - 4
     - eco_3
     - -0.115 / -0.223 ns
     - +0.077 ns
     - 0
     - 11
   * - measured
     - eco_4
     - -0.051 / -0.051 ns
     - +0.077 ns
     - 1
     - 

At eco_4 only ``u_queue.chosen_slot[1]`` misses (-0.051 ns), and the paths
that it launches have +0.091 ns (to ``u_queue.state[2]``), so no clock trim
can take both sides over zero.

Sizing alone on the extraction: ``repair_timing -skip_buffering`` on run 16's
route database read -0.113 ns on that database's extraction; trial round 1,
which made that repair together with the round's clock trims, long-net splits
and slew repair, came out at -0.350 ns once routed. On run 16's final
database it read +0.026 ns (one cell resized, 14 pin swaps). The routed
result differs from the round's own figure by 0.1 to 0.25 ns either way,
because the round's full detailed route lays every net again: run 17's round
2 lost 0.08 ns, and the trial's rounds gained 0.06 to 0.14 ns each.

Cause of the remaining miss
---------------------------

The path runs from ``cmd_valid`` or ``discard_request`` (x = 1,042 um)
through ``borrow_stage`` and the 32-way request select, west to the age
matrix (its 496 order registers lie in x = 209 to 541 um, y = 767 to
1,074 um), and back east to ``u_queue.chosen_slot`` at x = 868 um: about
1.2 mm of wire, with the select's fan-out to 32 rows and each request bit's
fan-out to 32 rows as buffer trees (about 1.1 to 1.3 ns each at the slow corner
in the trial's databases). ``chosen_slot`` launches paths with 0.1 to 0.3 ns of slack
of their own, so useful skew cannot carry the miss either.

Restructured choice (branch choice-after-matrix, not taken)
-----------------------------------------------------------

Branch ``choice-after-matrix`` (commits 940dc6e and 1a04a45) gives the age
matrix one oldest pick for each of the three request sets, with ``borrow``
and ``borrow_stage`` choosing among the picks after the matrix instead of
ahead of it. ``tb/formal/choice_equiv.sh`` there proves the queue equal to
the frozen RTL's (yosys ``equiv_induct``, 5,245 of 5,245 points, protocol
assertions removed; 3 min), and the copy that swaps two picks fails with 32
unproven points as it must. ``make lint`` is clean and ``make
signoff-bench`` passes 16 of 16 (84.93 MB/s).

Judged at global route on 7 threads in its own build folder:

.. list-table::
   :header-rows: 1

   * - stage
     - main (run 17)
     - branch
   * - synthesis cells (before and after buffer removal)
     - 25,722 / 23,591
     - 28,340 / 25,519
   * - place, core_clk WNS
     - +0.051 ns
     - -0.101 ns
   * - repair after the tree
     - -0.097 / -0.185 ns
     - -0.400 / -3.017 ns
   * - global route
     - -0.261 / -0.530 ns
     - -0.970 / -21.212 ns

``chosen_slot`` left the worst paths, but the two extra picks (1,928 cells)
changed the placement, and the port A enables of the banks
(``u_bankN.a_enable`` from ``slot_busy`` and ``discard_slot``, about 25
gate levels) became the worst at -0.97 ns. The branch was not merged: the
design has several paths of this length near the clock period, and
placement decides which of them is worst.

Other runs at commit 69e95c0
----------------------------

The RTL and bench are the frozen ones. ``make bench-bad``: caught.
``make bind-faults``: 3 of 3 caught. ``make formal``: 6 of 6 as expected.
``make context-sweep``: 84 of 84. ``make model`` (rumur 2025.02.02, installed
from Debian for this run): 16 of 16 as expected.
