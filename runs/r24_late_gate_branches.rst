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

@@RESULTS@@
