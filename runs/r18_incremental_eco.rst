Run 18: incremental ECO rounds and an incremental revision B route
===================================================================

Run 18 is ``make signoff FLOW_THREADS=8`` in run 17's clone. Every stage up
to the route kept run 17's database, since none of its inputs had changed
(the flow compares their content). The ECO stage ran with the inputs of
b315d3d; a first start at 36e1504 stopped in round 1 on EST-0104 and was
restarted from ``route.odb``. Revision B's route started with the full route
of b315d3d, was stopped, and ran again at d2753a8, where the ECO's inputs are
unchanged, so every stage from the ECO on has the inputs of d2753a8.

Causes
------

Two faults in the ECO stage made its rounds wander.

- The repairs timed the nets they changed without wires. The stage read
  the extraction but made no placement estimate, so a net that lost its
  extracted parasitics (a split net's two halves, a resized or swapped
  cell's nets) was timed on wire load models, which the kit has none of
  (EST-0027). A split at ``fanout22031`` read 0.004 pF on its new net instead
  of 0.018 pF. Rounds read 0.1 to 0.25 ns better than they routed. The
  estimate is now made first and the extraction read over it, after the
  filler comes out (before that, the resizer stopped on the removed filler,
  EST-0104).
- Every round laid every net again, which moved paths that the round had
  not touched. Each round now routes incrementally. In a trial on run 17's
  route, the incremental router laid all 28 clock trunk nets again and left
  five of them open, with Metal4 and Metal5 minimum-area markers at their
  pins, as in runs 10 and 11. With the trunks' wires taken off before each
  detailed route, it lays them from their global route with their rule, and
  sign-off's routing check passed (6 of 6) on that trial. 35,007 of 36,467
  nets kept their wires there.

The stage now also counts antenna nets in each round's figures and prefers
a database without one.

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
     - nets laid again / kept
   * - 1
     - route
     - -0.490 / -1.172 ns
     - -0.060 ns
     - 11 / 3
     - 940 / 35,844
   * - 2
     - eco_1
     - -0.164 / -0.328 ns
     - +0.022 ns
     - 0 / 0
     - 156 / 36,668
   * - 3
     - eco_2
     - -0.050 / -0.050 ns
     - +0.043 ns
     - 0 / 0
     - 63 / 36,763
   * - 4
     - eco_3
     - -0.047 / -0.047 ns
     - +0.050 ns
     - 0 / 0
     - 31 / 36,795
   * - measured
     - eco_4
     - -0.071 / -0.071 ns
     - +0.050 ns
     - 0 / 0
     - 

Round 4 gained nothing, so the stage stopped and chose eco_3. The stage took
2,890 s, against 8,408 s for run 17's three full routes. Round 4 read
+0.057 ns at ``u_queue.chosen_slot[1]`` after 13 pin swaps and one resize,
and measured -0.071 ns once routed. Useful skew gave that register no buffer:
it missed by 0.047 ns with 0.169 ns on the paths that it launches, and the
0.05 ns margin on the launched side left 0.119 ns, less than one buffer of
0.125 ns.

Revision B's route is now incremental as well. It lays again the nets whose
pins, cells or ports differ from revision A's routed database, and the
trunks. On run 17's revision A it laid 16 nets and the trunks, kept 36,834,
took 20 minutes against 45, and left revision A's paths as they were (run
17's full route had left ``reg_rdata[11]`` at -0.136 ns).

Sign-off
--------

Whole sign-off runs of ``make signoff``, with run 17's pending rows:

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - setup, slow corner
     - -0.047 ns, 1 endpoint (``u_queue.chosen_slot[1]``)
     - -0.047 ns, the same endpoint
   * - hold
     - +0.073 ns
     - +0.068 ns
   * - electrical, antenna
     - none (pending rows stale)
     - none (pending row stale)
   * - clock slew, core_clk skew
     - 114 ps, 0.583 ns
     - 114 ps, 0.583 ns
   * - SRAM lead core / card
     - 0.130 / 0.268 ns
     - 0.128 / 0.268 ns
   * - placed cells, utilization
     - 36,495, 60.7%
     - 36,515, 60.7%
   * - power, IR drop
     - 38.60 mW, 0.089%
     - 38.62 mW, 0.089%
   * - ECO cells (revision B)
     - 
     - 0.022% (8 added)

.. code-block:: text

   OPEN  slack        38 of 39 items passed, 72 s
           fail setup/func/slow_1p08V_125C: -0.047062 ns (at least 0), discard_request$_DFF_PN0_/Q
           to u_queue.chosen_slot[1]$_DFF_PN0_/D; 1 of 11860 endpoints miss, by 0.04706 ns in all
   FAIL  record       15 of 16 items passed, 0 s
           fail excepted_endpoints: 10346, recorded as 10348 (within 0.02)
   SIGNOFF FAIL monal_cqe (not signed off): 26 passed; failed: antenna, electrical, record; open: slack
   SIGNOFF FAIL monal_cqe_revb (not signed off): 28 passed; failed: electrical, record; open: slack

Antenna and electrical failed only on their pending rows, which had nothing
left to cover. DRC, LVS (12 of 12), routing, IR drop, equivalence, gate-level
simulation and the frozen check of revision B passed. The project's checks
passed on both revisions (5 of 5, and revision B's floorplan check). The
flow's slack of eco_3 equals sign-off's to the picosecond.

Trial from eco_3
----------------

One round from run 18's eco_3, in a scratch folder, with the launched side
bounded by its slack alone (the round's setup repair works on those paths
afterwards) and no pin swaps: useful skew put one buffer in front of
``u_queue.chosen_slot[1]``, the repair read +0.069 ns, and the routed round
measured +0.075 ns setup with no miss, hold +0.043 ns, and no electrical or
antenna miss. Commit 81881e8 takes both changes into the stage; run 19 runs
it from the route.

Not checked
-----------

The trial round ran once, from one database. Whether the stage reaches a
met setup from the route with the new useful-skew bound is for run 19 to
show. A buffering pass that stops on a broken global route (RSZ-0074, seen
once in a trial at ``discard_request``) now lets the round go on with
sizing; how often that happens was not counted.
