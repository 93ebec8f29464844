Monal-CQE runs
==============

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - core_clk WNS / TNS (slow)
     - card_clk WNS
     - hold (slow / fast)
     - overflow
     - DRC
     - cells placed
     - utilization (start / placed)
   * - r01, four contexts
     - f879498
     - placement
     - +0.010 / 0 ns
     - +9.381 ns
     - -0.547 / -0.231 ns, before the tree
     - not routed
     - not routed
     - 33,279
     - 52.0 / 56.9%
   * - r02, three contexts, capture cells placed
     - b06f722 with NUM_CONTEXTS = 3
     - placement
     - +0.100 / 0 ns
     - +9.665 ns
     - -0.681 / -0.283 ns, before the tree
     - not routed
     - not routed
     - 30,364
     - 51.2 / 55.9%
   * - r03, rings of five blocks
     - see the run record
     - placement
     - +0.131 / 0 ns
     - +9.991 ns
     - -0.682 / -0.283 ns, before the tree
     - not routed
     - not routed
     - 30,722
     - 51.4 / 56.1%
   * - r04, clock trunks and balancing
     - 0f21cc9
     - clock tree and repair
     - +0.100 / 0 ns after the tree (placement parasitics)
     - +9.471 ns
     - +0.060 / +0.048 ns
     - not routed
     - not routed
     - 34,458 after the tree
     - 51.4 / 59.0%
   * - r05, mouth buffers after stitching
     - e268515 with the buffers in a stage after stitching
     - global route, stopped
     - -1.657 / -15.550 ns after the tree
     - +8.776 ns
     - +0.073 / +0.045 ns
     - 5,228 to 21,129 after 3 to 5 rounds, not converging
     - not routed
     - 36,526 after the tree
     - 51.4 / 60.1%
   * - r06, channels kept clear, RTL paths pipelined
     - 7738b73
     - global route, stopped after 40 rounds
     - -0.143 / -1.628 ns after the tree (placement parasitics)
     - +9.667 ns
     - +0.062 / +0.050 ns
     - 2,555
     - not routed
     - 32,880 placed, 36,498 after the tree
     - 51.7 / 59.8%
   * - r07, gate enables through the mouths, lower layer adjustments
     - see the run record
     - global route, stopped after 20 rounds
     - -0.143 / -1.624 ns after the tree (placement parasitics)
     - +9.667 ns
     - +0.062 / +0.048 ns
     - 6,413 after 20 rounds (6,419 in run 06)
     - not routed
     - 32,880 placed, 36,611 after the tree
     - 51.7 / 59.8%
   * - r08, buffers at the passages' south ends (taken out again)
     - 6b18f8c with the exit buffers
     - global route probe, three rounds
     - -0.143 / -1.624 ns after the tree (placement parasitics)
     - +9.753 ns
     - +0.062 / +0.048 ns
     - 5,126 after 3 rounds (2,638 in run 06)
     - not routed
     - 36,611 after the tree in run 07
     - 51.7 / 59.8%
   * - r09, read mux gates held beside the capture flops (taken out again)
     - 4c33a14 with the change
     - clock tree, failed
     - -4.464 / -406.678 ns at placement
     - +3.071 ns at placement
     - not reached
     - not reached
     - not routed
     - not counted
     - not counted
   * - r10, word muxes at the channel mouths, port A and port B apart
     - dbc1228 (ECO off)
     - routed, GDS, whole sign-off run
     - -1.459 ns / 401 endpoints in sign-off (slow)
     - met
     - -0.046 ns fast, 5 endpoints
     - 0 after 10 rounds
     - 0 (KLayout deck), LVS clean
     - 30,826 placed, 34,856 after the tree
     - 51.7 / 59.6%
   * - r11, bus ports, design-rule margins, corner extraction
     - 6554f1c (ECO off)
     - routed, GDS, whole sign-off run (recorded)
     - -1.757 ns / 322 endpoints in sign-off (slow)
     - met
     - -0.011 ns fast, 3 endpoints
     - 0 after 8 rounds
     - 0 (KLayout deck), LVS clean
     - 35,049 after the tree and repairs
     - 51.7 / 59.8%
   * - r12, wire RC fitted to the extraction, a clock gate per port B pair
     - cb883a6 (ECO off)
     - routed, GDS, whole sign-off run
     - -0.568 ns / 156 endpoints in sign-off (slow)
     - met
     - met (+0.075 ns)
     - 0 after 14 rounds
     - 0 (KLayout deck), LVS clean
     - 31,620 placed, 36,155 after the tree and repairs
     - 51.7 / 60.5%
   * - r13, discard target registers, balancing to 0.1 ns, ECO with a full route
     - 62779b9 (ECO on)
     - routed, ECO, GDS, whole sign-off run (recorded)
     - -0.072 ns / 11 endpoints in sign-off (slow)
     - met
     - met (+0.080 ns)
     - 0 after 15 rounds
     - 0 (KLayout deck), LVS clean
     - 31,678 placed, 36,127 after the tree, repairs and ECO
     - 51.7 / 60.6%
   * - revb t1, PHY pins north, global route of the PHY nets (on r13)
     - d650050
     - global route, PHY nets only
     - 
     - PHY setup +9.618 ns (estimate)
     - PHY +0.134 ns fast (estimate)
     - 0 (whole block routed again)
     - not routed
     - 36,127 and 10 repeaters
     - 60.6%
   * - revb t2, the whole ECO sequence (on r13)
     - 0218ecc
     - ECO routed, GDS, whole sign-off run
     - -0.101 ns / 9 endpoints in sign-off (slow)
     - met
     - met (+0.080 ns)
     - not run (incremental global route)
     - 0 (KLayout deck), LVS clean
     - 36,174 with 10 repeaters and 37 diodes
     - 51.7 / 60.6%
   * - r14, first clean-checkout make signoff
     - 60e0794
     - ECO round 3 (machine replaced; final figures lost)
     - -0.315 ns / -4.283 ns at round 3's input (extracted, slow)
     - not measured
     - +0.042 ns at round 3's input
     - 0
     - 0 (route)
     - 31,706 placed
     - 51.7 / 60.5%
   * - r16, clean-checkout make signoff, both revisions
     - f31ba4d
     - routed, ECO (3 rounds), GDS, views, whole sign-off runs of both revisions
     - -0.148 ns / 3 endpoints in sign-off (slow)
     - met (+10.0 ns)
     - met (+0.076 ns)
     - 0
     - 0 (KLayout deck), LVS clean
     - 31,706 placed, 36,558 after the tree, repairs and ECO
     - 51.7 / 60.7%
   * - r17, clean-checkout make signoff, ECO of 4dd69d4
     - 4dd69d4
     - routed, ECO (3 rounds and a measurement), GDS, views, whole sign-off runs
     - -0.136 ns / 4 endpoints in sign-off (slow)
     - met (+9.994 ns)
     - met (+0.070 ns)
     - 0
     - 0 (KLayout deck), LVS clean
     - 31,706 placed, 36,619 after the tree, repairs and ECO
     - 51.7 / 60.8%
   * - r17, branch choice-after-matrix (an oldest pick for each request set)
     - 1a04a45
     - global route, 7 threads
     - -0.970 / -21.212 ns
     - +9.912 ns
     - +0.262 ns (slow)
     - 0
     - not routed
     - 25,519 at synthesis
     - 51.7 / 57.9%
   * - r18, make signoff in run 17's clone, incremental ECO rounds
     - d2753a8
     - routed (run 17's), ECO (4 rounds and a measurement), GDS, views, whole sign-off runs of both revisions
     - -0.047 ns / 1 endpoint in sign-off (slow), both revisions
     - met (+9.932 ns)
     - met (+0.073 ns)
     - 0
     - 0 (KLayout deck), LVS clean
     - 31,706 placed, 36,495 after the tree, repairs and ECO
     - 51.7 / 60.7%
   * - r19, make signoff in run 17's clone, ECO of 81881e8
     - f225cbc
     - routed (run 17's), ECO (2 rounds and a measurement), GDS, views, whole sign-off runs of both revisions
     - +0.006 ns / 0 endpoints in sign-off (slow)
     - met (+9.983 ns)
     - met (+0.072 ns)
     - 0
     - 0 (KLayout deck), LVS clean
     - 31,706 placed, 36,447 after the tree, repairs and ECO
     - 51.7 / 60.7%
   * - r20, make signoff from an empty build, gate copies and register lifts
     - 390288d to the route, bbdcaf9 from the ECO on (runs/r20_clock_spread.rst)
     - routed, ECO (3 rounds and a measurement), GDS, views, whole sign-off runs of both revisions
     - +0.053 ns / 0 endpoints in sign-off (slow), both revisions
     - met (+9.908 ns)
     - met (+0.075 ns)
     - 0
     - 0 (KLayout deck), LVS clean
     - 31,706 placed, 36,409 after the tree, repairs and ECO
     - 51.7 / 60.7%
   * - r21, make signoff from an empty build, repaired RTL
     - 80ff6ff to the route, then ea17697 from the clock tree on (runs/r21_rtl_repairs.rst)
     - routed, ECO (1 round and a measurement), GDS, revision A's sign-off; stopped in revision B's route
     - +0.006 ns / 0 ns (flow's final report, slow)
     - met (+8.866 ns)
     - +0.194 / +0.026 ns
     - 0
     - 0 (KLayout deck), LVS clean; sign-off fails die area, IR (feed points) and clock slew
     - 33,798 placed, 38,378 after the tree, repairs and ECO
     - 52.0 / 61.2% (die 3.0287e+06 um2, above the frozen outline)
   * - r22, make signoff, gate copies for stray registers
     - a9436d1 to placement, 46aebdb from stitching on (runs/r22_stray_registers.rst)
     - routed, ECO (3 rounds and a measurement), GDS; revision A signed off (--record and --release: SIGNOFF PASS); revision B signed off (--record and --release: SIGNOFF PASS)
     - +0.033 ns / 0 ns (flow's final report, slow)
     - met (+9.154 ns)
     - +0.230 / +0.052 ns
     - 0
     - 0 (KLayout deck), LVS clean
     - 33,671 placed, 38,699 after the tree, repairs and ECO
     - 52.2 / 61.7%
   * - r23, make signoff from an empty build, execute hold and reset flush repairs
     - 73767e7 (runs/r23_discards_and_reset_flush.rst)
     - routed, ECO (5 rounds and a measurement), GDS; both revisions pass every sign-off check but record (figures changed); the project's clock tree check fails (core_clk skew 0.7248 ns against 0.6)
     - +0.031 ns / 0 ns (flow's final report, slow)
     - met (+8.594 ns)
     - +0.228 / +0.079 ns
     - 0
     - 0 (KLayout deck), LVS clean
     - 33,951 placed, 40,769 after the tree, repairs and ECO
     - 52.3 / 62.7%
   * - r24, the ECO's late gate moves and the antenna finish on run 23's route
     - run 23's database to the route, f06caa8 from the ECO on, sign-off at ed4f658 (runs/r24_late_gate_branches.rst)
     - ECO (3 rounds and a measurement), antenna finish, GDS; both revisions signed off (--record: SIGNOFF PASS, 29 and 30 checks); project's checks 5 of 5 on each
     - +0.052 ns / 0 ns (sign-off, slow)
     - met (+8.600 ns)
     - +0.213 / +0.060 ns (flow); +0.081 ns in sign-off
     - 0
     - 0 (KLayout deck), LVS clean
     - 33,951 placed, 38,902 after the tree, repairs, ECO and antenna finish
     - 52.3 / 61.8%
