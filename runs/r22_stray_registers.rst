Run 22: clock gate copies for stray registers, and the layout of both revisions
===============================================================================

Run 22 lays out the repaired RTL again, from the frozen outline of 09224ca,
after two changes to the gate copies at clock tree synthesis. Both runs below
are ``make signoff FLOW_THREADS=8`` in the local clone and build folder
that ran run 21, moved forward to the commit named; make reran each stage
whose inputs changed.

First attempt, at 87380c7
-------------------------

Run 21 missed the clock slew limit at four slot direction registers, each
500 to 700 um from its slot's 16 other descriptor registers. Commit 87380c7
gave a gate copy to a group of any size more than 400 um from the rest of
its gate's registers. On run 21's stitched placement that rule made 37
copies, and with placement parasitics the worst ``core_clk`` pin slew at the
slow corner fell from 0.275 ns to 0.147 ns.

The frozen outline (09224ca) changed the placement, so synthesis, the
floorplan, placement and stitching ran again at a9436d1 (global placement
199 s, placement 413 s); the clock tree and later stages ran at 87380c7.
In this placement the slot direction registers stood close enough to their
groups that the rule made only 6 copies, and after clock tree synthesis the
worst clock pin slew read 0.195 ns (placement parasitics, slow corner), 27
pins over 0.15 ns. Repair left setup at +0.081 ns. Global route (1,220 s):
no overflow, setup -0.492 ns / -9.663 ns (worst ``u_cdc.core_link`` to
``u_dma.g_context[0].u_context.issued_blocks[15]``), hold +0.220 ns slow and
+0.076 ns fast. The route took 4,035 s (55 antenna nets after the first
pass, 7 after the second). The ECO's first round read:

.. code-block:: text

   round 1 input route setup_wns -0.543 setup_tns -25.363 hold_wns 0.046 electrical 33 antennas 2 core_lead 0.862 card_lead 0.545 core_spread 0.862 card_spread 0.545 trims 18 skew_trims 282 lifts 1160 splits 9 cap_splits 5 leaf_moves 4

On the route's extraction at the slow corner the latest ``core_clk``
registers were ``list_ram_wdata`` (2.66 to 2.74 ns, against 2.1 to 2.4 ns for
most), and the worst clock pin slews were five ``u_dma.fetch_entry``
registers (0.36 to 0.46 ns) and ``list_ram_wdata[19]`` (0.256 ns), 40 pins
over 0.15 ns. The tree below ``u_dma.u_sg_fetch.u_low_gate`` had put
``fetch_entry[2]``, ``[6]``, ``[9]``, ``[13]`` and ``[14]``, at 253 771,
258 797, 703 994, 489 1009 and 887 865 um, on one leaf driven from 672 619
um; no single gap between the gate's registers was over 250 um, so the
widest-gap cut left them together. The copy of ``u_wdata_gate`` held
``list_ram_wdata[19]`` at 300 336 um, 240 um below the rest of its group,
and the tree hung it on a leaf at 454 752 um. The run was stopped in the
ECO's first round.

Gate copies by group
--------------------

Commit 46aebdb replaces 87380c7's rule: after the widest-gap cuts, each
gate's registers are joined into groups in which every register has another
within 200 um (twice the leaf cluster diameter), the largest group keeps the
gate, and every other group gets a copy placed at its centre. On run 22's
stitched placement this made 47 copies (42 of them by group: stray slot
direction and block count registers, the three ``fetch_entry`` strays and
the two ``list_ram_wdata`` strays). With placement parasitics at the slow
corner the worst ``core_clk`` pin slew fell from 0.195 ns to 0.146 ns, with
no pin over 0.15 ns. The gate copies share their gate's enable and test
enable nets, so each enable has more loads; sign-off's equivalence proves
clock gates as enables.

Second attempt, at 46aebdb
--------------------------

The same clone and build folder, moved to 46aebdb: stitching ran again (its
settings file changed), then the clock tree and every later stage. Repair
after the tree: setup +0.064 ns, hold +0.228 ns slow and +0.080 ns fast,
37,855 cells. Global route (1,035 s): no overflow, setup -0.638 ns /
-13.925 ns, hold +0.220 ns slow and +0.068 ns fast; the worst paths end at
the DMA contexts' ``issued_blocks`` counters (from ``u_cdc.core_link`` and
``slot_busy``, through a 16-bit increment) and at ``u_dma.burst_address``.
Detailed routing started with that miss, on the record of runs 20 and 21,
whose ECO gained 0.45 ns on the route's extraction. The route took 4,620 s
(antenna repair in three rounds: 8, 1 and 0 nets) and ended with no DRC
violation and no antenna.

On the route's extraction at the slow corner the worst clock pin slew was
0.133 ns (``u_queue.blocks[474]``), with no pin over 0.15 ns (40 in the
first attempt). The ECO rounds:

.. code-block:: text

   round 1 input route setup_wns -0.707 setup_tns -35.042 hold_wns -0.013 electrical 15 antennas 0 core_lead 0.554 card_lead 0.531 core_spread 0.554 card_spread 0.531 trims 16 skew_trims 94 lifts 0 splits 6 cap_splits 2 leaf_moves 1
   round 2 input eco_1 setup_wns -0.049 setup_tns -0.129 hold_wns 0.041 electrical 0 antennas 0 core_lead 0.291 card_lead 0.302 core_spread 0.462 card_spread 0.326 trims 1 skew_trims 5 lifts 0 splits 0 cap_splits 0 leaf_moves 0
   round 3 input eco_2 setup_wns -0.017 setup_tns -0.017 hold_wns 0.052 electrical 0 antennas 0 core_lead 0.309 card_lead 0.294 core_spread 0.479 card_spread 0.326 trims 2 skew_trims 2 lifts 0 splits 0 cap_splits 0 leaf_moves 0
   round 4 input eco_3 setup_wns 0.033 setup_tns 0.000 hold_wns 0.052 electrical 0 antennas 0 core_lead 0.198 card_lead 0.299 core_spread 0.482 card_spread 0.325 trims 0 skew_trims 0 lifts 0 splits 0 cap_splits 0 leaf_moves 0

On the route's extraction the worst setup paths started at
``desc_read_data[11]`` and ended at the slot result clock gates' enables
(``u_queue.g_slot[16].u_result_gate``, -0.707 ns) and at ``slot_failed`` and
``completion``; a clock gate's enable is due at the gate's own clock pin, which
the tree reaches before the registers behind it.

The ECO took 3,366 s (three repair rounds and a measurement) and chose
``eco_3``. The flow's final report: setup +0.033 ns at the slow corner,
card_clk +9.154 ns, hold +0.230 ns slow and +0.052 ns fast, AXI inputs
+1.131 ns and outputs +1.569 ns, 38,699 cells of which 9,319 buffers, cell
area 712,152 um2, 61.7%. The routed layout is ``runs/r22_routed.png``.

Sign-off of revision A
----------------------

``signoff run signoff/monal_cqe.toml -D flow=build/flow -j 4 --record`` on
run 22's build, with its own output folder:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 630 s
   PASS  ir           2 of 2 items passed, 817 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_dat_mbps=84.93 synth_cells=25155 die_area_um2=3.0163e+06 core_area_um2=2.8695e+06 cell_area_um2=7.1215e+05 wire_length_um=3.6653e+06 power_mw=40.463 period_ns=7.5 setup_slack_ns=0.032941 hold_slack_ns=0.042026 timed_endpoints=32946 exceptions=16 excepted_endpoints=9954 max_delays_ns=57.5
   SIGNOFF PASS monal_cqe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed. The three misses of run 21 are met: clock slew 85.7 ps
at the typical corner (``axi_bready``, 0 of 5,409 pins over 150 ps), IR drop
0.0945% (VSS) and 0.086% (VDD) with the committed feed points, and the die
at 3,016,286 um2. Setup +0.033 ns at the slow corner (``completion[29]`` to
``u_queue.eligible_any``), hold +0.042 ns at the fast corner, clock skew
0.459 ns, insertion 2.224 ns mean at the slow corner, DRC 0, LVS 12 of 12,
gate-level simulation 24 of 24, 40.46 mW. ``make signoff``'s own sign-off
run on the same build, which compares the record, ended ``SIGNOFF PASS
monal_cqe: 30 passed``, and the project's checks passed 5 of 5 (scan shift
through all eight chains, X check, clock tree, utilization, TopMetal2).

Crossings on revision A's final netlist: 10 of 10 items, no unlisted
crossing; 667 qualified by the command toggle, 128 by the response toggle
(``card_rsp_data`` 88, ``card_rsp_argument`` 32, ``card_rsp_status`` 5,
``card_phase_error`` 3), 39 synchroniser (13 levels and toggles, 24 of the
Gray counts, 2 of the link levels) and 8 reset crossings, the same as on
run 21's netlist.


``signoff run ... --release`` on the same build (own output folder):
``SIGNOFF PASS monal_cqe: 30 passed; not applicable: frozen, rebuilt,
levels, faults``, record 16 of 16 items.

Revision B
----------

``make signoff`` then made revision B on run 22's routed revision A
(``flow/revb``: pins, AXI budgets, route, final, GDS, views; the route took
its usual stage time) and ran its sign-off:

.. code-block:: text

   FAIL  record       11 of 17 items passed, 0 s
           fail cell_area_um2: 7.1249e+05, recorded as 6.8339e+05 (within 1.37e+04)
           fail eco_cells_pct: 0.049083, recorded as 0.021963 (within 0.000439)
           fail excepted_endpoints: 9954, recorded as 10344 (within 0.02)
           fail power_mw: 40.496, recorded as 38.292 (within 0.766)
           fail synth_cells: 25155, recorded as 23579 (within 472)
           fail wire_length_um: 3.7022e+06, recorded as 3.3401e+06 (within 6.68e+04)
   SIGNOFF FAIL monal_cqe_revb (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The record still held run 20's revision B, made from the RTL before the
repairs. Every other check passed: equivalence with the synthesised netlist
of the repaired RTL (5,409 of 5,409 registers, 181 of 181 outputs, 3,584 of
3,584 macro inputs), frozen items (0 changes in ports, logic, clock tree,
placement, pins, pin order and outline), ECO cells 0.049% (at most 3%),
setup +0.033 ns and hold +0.080 ns, AXI outputs +0.792 ns at the slow
corner against the 4.1 ns budget, clock slew 85.7 ps, IR 0.0945%, DRC 0,
LVS 12 of 12, antenna 0, gate-level simulation 24 of 24. Crossings on
revision B's final netlist: 10 of 10 items, no unlisted crossing, 667
qualified by the command toggle, 128 by the response toggle, 39
synchroniser and 8 reset crossings, the same as revision A's. The project's
checks on revision B passed 5 of 5, and its floorplan check with the PHY
edge north passed.

``signoff run signoff/monal_cqe_revb.toml -D flow=build/flow -D
revb=build/flow/revb -j 8 --record`` on the same build (own output folder):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1684 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_dat_mbps=84.93 synth_cells=25155 die_area_um2=3.0163e+06 core_area_um2=2.8695e+06 cell_area_um2=7.1249e+05 wire_length_um=3.7022e+06 power_mw=40.496 period_ns=7.5 setup_slack_ns=0.032941 hold_slack_ns=0.079724 timed_endpoints=32946 exceptions=16 excepted_endpoints=9954 max_delays_ns=57.5 eco_cells_pct=0.049083
   SIGNOFF PASS monal_cqe_revb: 30 passed; not applicable: rebuilt, levels, faults, record

``signoff run ... --release`` for revision B on the same build (own output
folder): ``SIGNOFF PASS monal_cqe_revb: 31 passed; not applicable: rebuilt,
levels, faults``, record 17 of 17 items.

``make revb-signoff`` on the same build after the record (its own sign-off
run, record compared): ``SIGNOFF PASS monal_cqe_revb: 31 passed; not
applicable: rebuilt, levels, faults``.
