Run 20: clock spread closed by gate copies and register lifts
=============================================================

Run 19 failed the project's clock tree check on one group of registers: the
nine ``u_dma.fetch_entry`` registers behind ``u_dma.u_sg_fetch.u_low_gate``
stood about 400 um from the gate's 24 other registers, and once routed they
were the latest ``core_clk`` sinks. On run 19's route (extraction, slow
corner) they arrived at 2.421 to 2.544 ns, the next registers at 2.462 ns,
and the earliest register (``u_core_reset_sync.stages[1]``) at 1.851 ns. The
balancing only aligns each group's mean latency, and one tree under one gate
cannot reach two places 400 um apart at the same time.

Changes (commit 390288d):

- Clock tree synthesis copies a clock gate whose registers stand in groups
  more than 250 um apart, each group of at least four registers getting its
  own gate with the same clock, enable and test enable inputs
  (``flow/cts.tcl``, report ``clock_gate_clones.txt``). At this placement it
  copies three gates: ``u_dat.u_word_gate`` (16 of 32 loads, 264 um gap),
  ``u_dma.u_sg_fetch.u_low_gate`` (9 of 33, 318 um) and
  ``u_regs.u_direct_argument``'s gate (8 of 32, 288 um). The enables of these
  gates had 4.4 ns of setup slack at run 19's route (``u_low_gate``), so the
  longer enable wire costs nothing that matters.
- Each ECO round measures each clock's spread as the project's check does
  (every sink, SRAM clock pins included, rising arrival at the slow corner),
  and a register more than 0.55 ns ahead of its clock's latest register gets
  buffers at its clock pin, bounded by its launched setup slack and its hold.
  The spread is a round figure, counts in "needs no repair" and "gained
  nothing", and in the choice of ``eco.odb``. On run 19's route, with the
  fetch group as the latest, the same rule would have lifted 109 registers
  (591 at an aim of 0.5 ns, which was rejected for that reason): the cause
  there was the late group, which the copy removes.

Commit bbdcaf9 adds a capacitance repair to the ECO (below).

Trial: the gate copies at run 17's placement
---------------------------------------------

A build folder with run 17's stages up to scan stitching (their inputs are
unchanged at 390288d) ran the tree, repair, global route and route at
390288d with 8 threads. Its ``cts.odb`` and ``route.odb`` are byte-identical
to run 20's own (below), which started from an empty build folder.

Global route: setup -0.217 ns / -0.805 ns (run 19's global route: -0.261 /
-0.530 ns), hold +0.215 ns slow, +0.073 ns fast, no overflow.

On the route's extraction (slow corner) the nine fetch registers arrive at
2.041 ns (2.421 to 2.544 ns in run 19); the latest ``core_clk`` registers are
now the port A capture registers of bank pair 2 at 2.415 ns, and the earliest
is ``u_core_reset_sync.stages[1]`` at 1.861 ns, then
``u_cdc.u_card_up_sync.first`` at 1.954 ns. The registers' spread is so
0.554 ns, and the ECO's first round lifts the reset synchronizer stage by one
buffer. The SRAM clock pins still come out up to 0.74 ns ahead (bank pins)
and are trimmed as before.

The trial's ECO stage (5 rounds and a measurement, 4,864 s):

.. code-block:: text

   round 1 input route setup_wns -0.276 setup_tns -1.328 hold_wns -0.056 electrical 3 antennas 0 core_spread 0.740 card_spread 0.571 trims 18 skew_trims 18 lifts 1 splits 2
   round 2 input eco_1 setup_wns -0.172 setup_tns -0.210 hold_wns  0.035 electrical 1 antennas 0 core_spread 0.500 card_spread 0.314 skew_trims 10
   round 3 input eco_2 setup_wns -0.183 setup_tns -0.183 hold_wns  0.048 electrical 1 antennas 0 core_spread 0.500 card_spread 0.314 skew_trims 1
   round 4 input eco_3 setup_wns  0.052 setup_tns  0.000 hold_wns  0.048 electrical 1 antennas 0 core_spread 0.503 card_spread 0.314
   round 5 input eco_4 setup_wns  0.053 setup_tns  0.000 hold_wns  0.048 electrical 1 antennas 0 core_spread 0.504 card_spread 0.314

The one electrical miss from round 2 on was a capacitance limit:
``u_dma.u_bank_core.g_channel[0].u_mux.cell_27`` (``sg13g2_mux4_1``, in the
gap between the bank columns) drove 0.32 pF against 0.30 pF on its single
load, a mouth buffer 390 um south. The ECO's splits read slew misses only,
and repair_design cannot buffer a net that has extracted parasitics, so no
round touched it. Commit bbdcaf9 gives such a driver a buffer of eight beside
it that takes over the net's loads. One such round on the trial's eco_4,
extracted and measured: setup +0.053 ns, hold +0.048 ns, electrical 0,
antennas 0, core_clk spread 0.504 ns, card_clk 0.314 ns.

Run 20
------

``make signoff FLOW_THREADS=8`` in a fresh clone at 390288d with an empty
build folder. Synthesis to route took 6,200 s. Its ECO stage was stopped
during its rounds, once the trial showed the capacitance miss. The clone was then
moved to bbdcaf9, whose only flow change is ``flow/eco.tcl``, and ``make
signoff`` run again: every stage up to the route found its inputs unchanged
and kept its database, and the ECO stage ran at bbdcaf9. That run was
stopped by mistake in round 3, with rounds 1 and 2 written. The remaining
rounds were run by a copy of ``flow/eco_rounds.sh`` that starts at round 3
from eco_2, with the same scripts and settings, and the stage's hash was
then written as make writes it, so that ``make signoff`` went on from the
final stage. Run 20 is therefore not the closing run that the flow needs
(one commit, empty build, no hand step); it shows what that run is
expected to give.

ECO rounds of run 20 (slow corner, each measured on its input's extraction):

.. code-block:: text

   round 1 input route setup_wns -0.276 setup_tns -1.328 hold_wns -0.056 electrical 3 antennas 0 core_spread 0.740 card_spread 0.571 lifts 1 splits 2 cap_splits 0
   round 2 input eco_1 setup_wns -0.172 setup_tns -0.210 hold_wns  0.035 electrical 1 antennas 0 core_spread 0.500 card_spread 0.314 skew_trims 10 cap_splits 1
   round 3 input eco_2 setup_wns -0.183 setup_tns -0.183 hold_wns  0.052 electrical 0 antennas 0 core_spread 0.500 card_spread 0.314 skew_trims 1
