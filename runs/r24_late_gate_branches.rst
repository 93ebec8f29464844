Run 24: late gated clock branches moved up in the ECO, and an antenna finish
============================================================================

Run 23's layout failed the project's clock tree check (``core_clk`` skew
0.7248 ns at the slow corner against 0.6 ns) because a few gated branches
came out of the route far behind the rest of the clock (see
runs/r23_discards_and_reset_flush.rst). Run 24 keeps run 23's database up to
the route and changes only what follows it. Every step below is ``make
signoff FLOW_THREADS=8`` in a clean clone at the commit named, on a copy of
run 23's build folder: make found every stage up to the route unchanged and
ran the later ones.

ECO: late gate moves (706ab32, 585d420)
---------------------------------------

Each ECO round now takes every clock gate whose registers all arrive more
than 0.3 ns after the median register of its clock and moves the gate's clock
pin from its leaf buffer's output to that buffer's input net, where the
gate's enable and its registers' inputs keep at least -0.05 ns of setup
slack after the gain (Monal-CQE specification, clock tree section). Measured
alone on run 23's route (round 1, measure only), six gates moved and the round
planned 144 register lifts and 86 useful skew trims, against 3,566 and 846.

The first attempt at 706ab32 stopped in its second round at the first useful
skew trim (EST-0104, inconsistent parasitics state): the moved clock pins had
left their nets marked for estimation. At 585d420 the moves come ahead of
the placement estimate, the moved nets take the estimate again after the
extraction is read, and a leaf buffer left without a load is removed with
its net (round 1 of the first attempt had left three such balance buffers).
A trial of the second round on the first attempt's ``eco_1`` went through
the trims. The rounds of the run at 585d420 (ECO 5,738 s):

.. code-block:: text

   round 1 input route setup_wns -0.445 setup_tns -26.073 hold_wns -0.224 electrical 11 antennas 2 core_lead 1.107 card_lead 0.706 core_spread 1.145 card_spread 0.706 trims 20 skew_trims 86 lifts 144 splits 1 cap_splits 4 leaf_moves 0 gate_moves 6
   round 2 input eco_1 setup_wns -0.041 setup_tns -0.086 hold_wns 0.060 electrical 2 antennas 5 core_lead 0.297 card_lead 0.176 core_spread 0.662 card_spread 0.317 trims 0 skew_trims 7 lifts 1 splits 0 cap_splits 0 leaf_moves 0 gate_moves 5
   round 3 input eco_2 setup_wns 0.050 setup_tns 0.000 hold_wns 0.060 electrical 0 antennas 1 core_lead 0.263 card_lead 0.172 core_spread 0.498 card_spread 0.314 trims 0 skew_trims 1 lifts 0 splits 0 cap_splits 0 leaf_moves 0 gate_moves 0
   round 4 input eco_3 setup_wns 0.052 setup_tns 0.000 hold_wns 0.060 electrical 1 antennas 1 core_lead 0.263 card_lead 0.172 core_spread 0.498 card_spread 0.314 trims 0 skew_trims 0 lifts 0 splits 0 cap_splits 0 leaf_moves 0 gate_moves 0

The gates moved: in round 1 ``u_queue.u_command_gate`` (0.358 ns),
``u_sg_fetch.u_wdata_gate`` (0.370 ns) and the ``u_low_gate`` copy
``u_gate_clone_2`` (0.369 ns) from their shared leaf to its input net,
``u_regs.u_direct_command``'s gate (0.261 ns), slot 31's result gate
(0.257 ns) and the ``u_cmd_gate`` copy ``u_gate_clone_4`` (0.136 ns) from
their balance buffers, which were removed; in round 2 the direct command and
slot 31 gates once more (0.319 and 0.318 ns, which emptied the shared leaf)
and the result gates of slots 12, 13 and 29 from their balance buffers (0.16
ns each). The spread as the ECO reads it (with derates, SRAM pins included)
fell from 1.145 ns to 0.498 ns, and the round 1 lifts from 3,566 to 144.

Round 4 found that round 3 had gained nothing and ended the ECO with
``eco_3``, which kept one antenna violation and one fanout miss.

Antenna finish (d5ac0a2)
------------------------

The make run at 585d420, stopped in revision A's sign-off, showed the
result: sign-off's antenna check failed on ``net26745`` (``u_dat.block[1]``
after its slew buffer) on Metal2 at ``channel_buffer_18522311/A``, ratio
241.12 against 200. The ECO's rounds had put nine diodes beside that
``sg13g2_buf_4``, all joined to the net on Metal3, so none counted for the
Metal2 piece at the gate, and together they gave the slew buffer a fanout of
11 against the kit's 8. Two trials on that database did no better: a diode
placed 1.7 um from the pin was joined on Metal3 again, and the global
router's jumper repair inserted no jumper. The new stage ``antennas`` takes
such a net's diodes off and gives the violating buffer the next larger size
(``sg13g2_buf_8`` has 2.3 times the input gate area); on the ECO's result it
took one round, the buffer moved 11.3 um, and ``check_antennas`` then found
no violation.

Layout and sign-off at d5ac0a2
------------------------------

``make signoff FLOW_THREADS=8`` at f06caa8 in the same clone and build
folder: every stage up to the ECO unchanged, then the antenna finish (315 s
at d5ac0a2, the same work at f06caa8 with three diodes renamed), the final
views and revision B's stages. The flow's final report of revision A:

.. code-block:: text

   setup core_clk slow: wns 0.052 ns, tns 0.000 ns, 9740 endpoints
   setup card_clk slow: wns 8.600 ns, tns 0.000 ns, 2260 endpoints
   setup axi inputs slow: 0.887 ns
   setup axi outputs slow: 1.311 ns
   hold slow: 0.213 ns
   hold fast: 0.060 ns
   cells 38902, of which buffers 9431
   cell area 714714 um2, macro area 1057472 um2
   utilization 61.8 %

and of revision B: setup +0.052 ns, AXI inputs +0.137 ns and outputs +0.611
ns against revision B's budgets, hold +0.213 ns slow and +0.060 ns fast,
38,935 cells, 715,057 um2. Revision B's route found 14 antenna nets after its
first pass, as in run 23, inserted 15 diodes and ended with none.

Against run 23's ECO result the cell area fell from 742,338 to 714,714 um2
and the cells from 40,769 to 38,902, with 144 lifts in place of 3,566.

The project's clock tree check on revision A at the slow corner, both modes
(typical and fast in brackets):

.. code-block:: text

   core_clk  4477 sinks  1.931 to 2.405 ns  skew 0.474 ns (0.335, 0.229)  SRAM lead 0.250 ns
   card_clk   985 sinks  1.779 to 2.078 ns  skew 0.299 ns (0.240, 0.155)  SRAM lead 0.163 ns

``make checks`` and ``make revb-checks`` in the same clone, on run 24's
build: scan shift (8 chains: six ``core_clk`` chains of 744 or 745 flops, two
``card_clk`` chains of 489 and 488, no mismatch), four-state simulation, clock
tree, utilization (61.76%) and TopMetal2 pass on both revisions, 5 of 5 each,
and revision B's floorplan check passes. Revision B's clock tree reads the
same but for 0.001 ns at ``card_clk``'s latest sink and an SRAM lead of 0.240
ns.

The make run at f06caa8 was stopped in revision A's sign-off run, whose record
comparison can only fail on a new layout; sign-off of both revisions is the
``signoff run --record`` below, on the same build, and ``make checks`` and
``make revb-checks`` ran on their own.

Sign-off
--------

Gate-level simulation first failed. ``signoff run --record`` on run 24's
build at f06caa8 passed every check up to ``gatesim``, which failed 12 of 24:
each run on the final netlist failed at seed 3 of the random initial values,
12.3 ns in, with "card: host drove DAT with 0x38f1 outside a write block".
The bench keeps the reset pins released for the first 100 ns, so that a
two-state simulator sees them fall, and the card model followed the
netlist's random ``phy_rst_n``, ``phy_clk_en`` and DAT drive before any reset,
although the models are meant to see the resets as asserted from the start.
Commit ed4f658 holds the card model in reset until the bench has first
asserted ``card_rst_n`` at the pins (``make signoff-bench``: 16 of 16, 84.93
MB/s), and that run was stopped.

At ed4f658, in a clone of its own, on run 24's build:

.. code-block:: text

   signoff run signoff/monal_cqe.toml -D flow=BUILD/flow -j 4 --record
   SIGNOFF PASS monal_cqe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_dat_mbps=84.93 synth_cells=25331 die_area_um2=3.0163e+06 core_area_um2=2.8695e+06 cell_area_um2=7.1471e+05 wire_length_um=3.6704e+06 power_mw=40.606 period_ns=7.5 setup_slack_ns=0.052427 hold_slack_ns=0.080723 timed_endpoints=33128 exceptions=16 excepted_endpoints=10016 max_delays_ns=57.5

   signoff run signoff/monal_cqe_revb.toml -D flow=BUILD/flow -D revb=BUILD/flow/revb -j 4 --record
   SIGNOFF PASS monal_cqe_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: bench_dat_mbps=84.93 synth_cells=25331 die_area_um2=3.0163e+06 core_area_um2=2.8695e+06 cell_area_um2=7.1506e+05 wire_length_um=3.7081e+06 power_mw=40.64 period_ns=7.5 setup_slack_ns=0.052427 hold_slack_ns=0.080723 timed_endpoints=33128 exceptions=16 excepted_endpoints=10016 max_delays_ns=57.5 eco_cells_pct=0.046252

From their reports: worst setup +0.052 ns (``u_queue.state[3]`` to
``u_queue.chosen_slot[0]``), hold +0.081 ns at the fast corner, gate-level
simulation 24 of 24, bench 16 of 16 (35.1 s of RTL simulation in revision
A's run), coverage 99.24% of lines and 98.38% of branches, mutants 28 of 30
and 19 of 20 (survivors 8, 15 and 94, 100 set aside), IR drop 0.113% (VSS),
LVS 12 of 12, DRC clean, no antenna net, worst clock pin slew 137.05 ps at the
typical corner (limit 150 ps). Revision B: frozen items unchanged, 5,442 of
5,442 registers, 181 of 181 outputs and 3,584 of 3,584 macro inputs proved
equal, 0.046% of cells added or moved. ``runs/signoff.csv`` holds both
revisions' figures from these two runs.
