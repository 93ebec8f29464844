# Monal-CQE

Monal-CQE is an eMMC 5.1 command-queue host engine for IHP SG13G2. Software
queues up to 32 tasks through a 32-bit register port, and the engine queues
them on the card with CMD44/45, polls the queue status with CMD13, executes
the oldest ready task with CMD46/47 and discards tasks with CMD48. A
scatter-gather DMA on an AXI4 master moves the data through eight two-port
block banks to a data engine that drives eight DAT lines in High Speed DDR at
50 MHz. The core runs at 133.3 MHz (7.5 ns), the card side at 50 MHz (20 ns),
and the block holds about 31,000 cells and 12 SRAM macros in one flat level.

![Routed layout, run 22](runs/r22_routed.png)

The routed layout of run 22, revision A of the repaired RTL: the eight data
banks form the north band, the descriptor, progress and scatter-gather RAMs stand in the southwest, and the
logic fills the rest of the core. Each bank row's channel runs through both
columns. Its port A word mux stands in the gap between the columns and its
port B word mux in the east corridor, so port A traffic passes the gap and
port B traffic the corridor.

## Status

The RTL carries two repairs made after run 22 (runs/r23_discards_and_reset_flush.rst):
executes committed while a single-task CMD48 is wanted wait at the card side,
so that every pending single-task CMD48 goes first, and a DMA context counts
no blocks after a card reset, so a read flush keeps its ring positions
together. Run 23, `make signoff FLOW_THREADS=8` from a clean checkout of
73767e7 with an empty build folder, laid out both revisions; both passed every
sign-off check but record (figures changed), and both failed the project's
clock tree check (`core_clk` skew 0.7248 ns against 0.6 ns) on gated branches
that came out of the route late. Run 24 (runs/r24_late_gate_branches.rst)
reuses run 23's database up to the route and runs the ECO, which now moves
such a gate's clock pin up one level of its tree, a new antenna finish stage
and everything after them, at f06caa8. On run 24 the project's checks pass 5
of 5 on revision A and 5 of 5 plus the floorplan check on revision B
(`core_clk` skew 0.474 ns); `signoff run --record` of both revisions on run
24's build is under way and its result is not in this README yet. The tables
below are still run 22's, on the RTL of c94161b, which lacks the two repairs.

Both revisions of the RTL of c94161b were signed off on run 22 (see below).
The RTL was repaired for seven faults found by driving the block at its
ports (runs/r21_rtl_repairs.rst): a card reset alone could report a refused write as written, a failed CMD46 or CMD47 response
(DR-18) and the data errors that leave the card mid-transfer let the next
execute go into the card's data phase, `POLL_INTERVAL` 0 starved new pairs, a
stopped context could still issue a list read, a CMD48 behind a draining
staged context let two executes pass (DR-20), a younger staged write could
execute before an older ready read (DR-22), and a failed CMD44 response let
an execute split the pair (DR-19). Each repair has a bench run that fails on
the RTL at 57e9eba and passes now, in the sign-off bench list. The sign-off
bench, coverage and mutants pass on the repaired RTL (`signoff run --only
lock,design,bench,mutants,coverage` at 80ff6ff: 16 of 16 bench items, 99.23%
of lines and 98.37% of branches, 28 of 30 mutants caught in all modules and
19 of 20 in the control logic), and so do the sweep over
`NUM_CONTEXTS` 2 to 8, the bound assertions on faulty copies, the formal
runs, the software rules and the protocol models.

Revision A of the repaired RTL is signed off: run 22
(runs/r22_stray_registers.rst), `make signoff FLOW_THREADS=8` at 46aebdb
(stages up to placement from a9436d1 with the same inputs, in the frozen
outline of 09224ca), and `signoff run --record` on its build gave SIGNOFF
PASS (29 checks passed, record not compared as it wrote the figures);
`make signoff`'s own sign-off run on the same build, record included, gave
SIGNOFF PASS with 30 checks, and the project's checks passed 5 of 5. Run 21
had missed the clock slew limit (172.78 ps at the typical corner against
150 ps) at slot direction registers that stood far from their clock gate's
other registers; commit 46aebdb gives every group of registers more than
200 um from the rest of its gate's registers a copy of the gate, and run
22's worst clock pin reads 85.7 ps.

Revision A's `signoff run --release` on the same build also gave SIGNOFF
PASS (30 checks, record included). Revision B, the ECO on run 22's routed
revision A, is signed off too: its `signoff run --record` gave SIGNOFF PASS
(30 checks, record written) and its `signoff run --release` SIGNOFF PASS
(31 checks, record included), with equivalence to the repaired RTL, the
frozen items unchanged and 0.049% of cells added or moved. `make
signoff`'s own revision B run, before that record existed, had passed every
check but record, which still held run 20's figures; `make revb-signoff` on
the same build after the record gave SIGNOFF PASS (31 checks, record
included).

## Targets and results, revision A

Revision A, `NUM_CONTEXTS` = 3, the repaired RTL as laid out by run 22
(runs/r22_stray_registers.rst; stages to placement at a9436d1, from
stitching on at 46aebdb, same RTL and constraints as HEAD). Figures are from
`signoff run --record` on run 22's build, which passed (SIGNOFF PASS, 29
checks), from `make signoff`'s own sign-off run on the same build (SIGNOFF
PASS, 30 checks, record included) and from the project's checks in that
`make signoff` (5 of 5 pass).

| target | specification | measured | run | state |
|---|---|---|---|---|
| sustained DAT throughput | at least 80 MB/s | 84.93 MB/s | run 22 | met |
| bench runs | all pass, under 40 s together | 16 of 16 items pass in sign-off, 38.8 s | run 22 | met |
| coverage, lines and branches | at least 90% | 99.23% lines, 98.37% branches | run 22 | met |
| mutants, all modules | at least 85% | 28 of 30 caught (93.3%), 2 proved equivalent | run 22 | met |
| mutants, control logic | at least 70% | 19 of 20 caught (95%), 1 set aside | run 22 | met |
| placed cells | about 31,000 | 33,671 placed, 38,699 after the tree, repairs and ECO (25,155 at synthesis, as sign-off counts them) | run 22 | met at placement |
| global route | no overflow | 0 | run 22 | met |
| detailed route | no violation | 0, and `routing` passes in sign-off | run 22 | met |
| DRC (KLayout deck) | no violation | 0 | run 22 | met; the block is not filled |
| LVS | clean | 12 of 12 items pass | run 22 | met |
| static IR drop | at most 2% per rail | 0.0945% (1.13 mV, VSS), 0.086% VDD | run 22 | met |
| power, workload at the typical corner | reported | 40.46 mW | run 22 | reported |
| core_clk setup, every corner and mode | no violation | +0.033 ns at the slow corner in func mode; +2.383 ns typical, +2.914 ns fast; +2.578 ns in shift mode | run 22 | met |
| card_clk setup | no violation | met (+9.154 ns, flow's final report) | run 22 | met |
| hold, every corner and mode | no violation | met (+0.042 ns worst, fast corner) | run 22 | met |
| AXI port setup slack | at least 0.8 ns | +1.131 ns in, +1.569 ns out (flow's final report, slow); outputs +1.492 ns in sign-off | run 22 | met |
| clock insertion delay, every corner | at most 3.0 ns | core_clk 2.448 ns, card_clk 2.103 ns at the slow corner (project's script) | run 22 | met |
| clock skew per domain, SRAM pins included | at most 0.6 ns | core_clk 0.459 ns at the slow corner in both modes (typical 0.302, fast 0.212); card_clk 0.310 ns (0.194, 0.113); SRAM lead 0.189 ns core, 0.285 ns card | run 22 (project's script) | met |
| clock slew | at most 150 ps | 85.7 ps worst at the typical corner | run 22 | met |
| electrical (slew, load, fanout) | no violation | none | run 22 | met |
| antenna | no violation | none | run 22 | met |
| gate-level simulation | all runs pass | 24 of 24 | run 22 | met |
| scan chains | 8, one domain each, balanced | 6 core chains of 739, 2 card chains of 488 and 487; shift simulation through all eight passes | run 22 (project's script) | met |
| outline | 1:1.2, 52% starting utilization, die at most 3,016,300 um2 | die 1586.40 x 1901.34 um (3,016,286 um2), core 1546.08 x 1855.98 um, 52.2% at the start, 61.7% placed | run 22 | met |

The outline is the one frozen at RTL freeze: at three contexts a core sized
at 52% would be narrower than the bank band, so the floorplan keeps the
smallest 1:1.2 core that holds the band.

The worst setup path in sign-off is `completion[29]` to
`u_queue.eligible_any` (+0.033 ns). On the route's extraction, before the
ECO, the worst paths ran from `desc_read_data[11]` to the slot result clock
gates' enables and from the queue to the DMA contexts' `issued_blocks`
counters; the ECO's three rounds closed them.

## Targets and results, revision B

Revision B is the ECO on revision A's routed database that moves the 38 PHY
pins to the north edge over the east corridor and checks the AXI ports at
3.75 ns in and 4.1 ns out. Its route lays again only the nets that differ
from revision A, so revision A's own paths keep their wires. Figures are
from run 22 (revision B made by `make signoff` on run 22's revision A):
revision B's `signoff run --record` on that build, `make signoff`'s own
revision B sign-off run and the project's checks on revision B.

| target | specification | measured | run | state |
|---|---|---|---|---|
| PHY pins on the north edge, over the east corridor | 38 nets | 38 pins over the corridor, 19 repeaters; the floorplan check with the PHY edge north is in the project's checks | run 22 | met |
| frozen: clock tree, SRAM placement, outline, other pins, placement | unchanged | 0 changes in all kept items (ports, logic, clock tree, placement, pins, pin order, outline) | run 22 | met |
| added plus moved instances | at most 3% of revision A's | 0.049% | run 22 | met |
| equivalence with the unchanged RTL | proved | 5,409 of 5,409 registers, 181 of 181 outputs, 3,584 of 3,584 macro inputs | run 22 | met |
| AXI budgets 3.75 ns in, 4.1 ns out | no violation | +0.381 ns in, +0.869 ns out (flow's final report, slow); +0.792 ns out in sign-off | run 22 | met |
| core_clk setup, every corner and mode | no violation | +0.033 ns at the slow corner in func mode, +1.633 ns typical, +2.215 ns fast | run 22 | met |
| hold, every corner and mode | no violation | met (+0.080 ns worst, fast corner) | run 22 | met |
| electrical | no violation | none | run 22 | met |
| clock slew | at most 150 ps | 85.7 ps worst at the typical corner | run 22 | met |
| clock skew per domain | at most 0.6 ns | core_clk 0.459 ns, card_clk 0.310 ns at the slow corner, both modes (project's script) | run 22 | met |
| clock insertion delay | at most 3.0 ns | core_clk 2.448 ns, card_clk 2.104 ns at the slow corner | run 22 | met |
| antenna, routing, DRC, LVS, IR drop | clean | 0 antenna nets, 0 DRC, LVS 12 of 12, IR 0.0945% | run 22 | met |
| scan shift, X check, utilization, TopMetal2 | pass | pass (project's checks) | run 22 | met |
| bench, gate-level simulation, coverage, mutants | as revision A | pass | run 22 | met |

## Closed and open

Closed: the specification, interface and unit interfaces (doc/), the review
table DR-1 to DR-30, the rumur models of the queue protocol at the repaired
rules (`make model`: 7 runs pass and 13 counterexample runs give their
expected traces), the RTL with the seven repairs, and the self-checking
testbench with twelve sign-off runs that hold the runs for each repair. The sweep
over `NUM_CONTEXTS` 2 to 8 passes at 647da56 (`make context-sweep`, 84 of
84). At commit 80ff6ff, whose RTL is that of every later commit and whose
bench lacks only three runs added later: the bound assertions
and their faulty copies (`make bind-faults`, 3 of 3 caught), the proofs for
the surviving mutants (`make formal`, 6 of 6 as expected), the bench on RTL
that reads one list entry too many (`make bench-bad`, caught), the runs for
the rules left to software (`make software-rules`, 18 of 18 as expected) and
lint. The sign-off crossing entries of both revisions now put each crossing
under the scheme that describes it. On revision A's final netlist of run 22
the crossings check passes 10 of 10 items with no unlisted crossing: 667
crossings qualified by the command toggle, 128 by the response toggle
(`card_rsp_data` 88, `card_rsp_argument` 32, `card_rsp_status` 5,
`card_phase_error` 3), 39 synchroniser crossings and 8 reset crossings.
Both revisions of the repaired RTL are signed off (run 22), and the
crossings check matches the same crossings on revision B's final netlist.

Open:
- the layout of the current RTL (run 23) is not signed off yet;
- the runs of the last two repairs (`discard_behind_pair`, `two_discards`,
  `three_discards`, `reset_ring_fill`) are not in the sign-off bench, which
  already holds twelve runs, the most that sign-off takes, in about 39 s of
  its 40 s budget. They run in CI (`make repair-runs`, three contexts), and
  neither mutants nor gate-level simulation use them;
- three mutants survive in all modules and one in the control logic, within
  the bars: the progress arbiter's grant order (8), the progress RAM enable
  held high (15) and a context start condition (94), and one control mutant
  is set aside by rule (100). 15 and 94 have proofs that no port shows them
  (`make formal`), and 8 has an assertion in the bound checks
  (`tb/cqe_bind.sv`), which the sign-off bench does not load;
- the record check does not accept a change of two in `excepted_endpoints`,
  and the ECO's cells move that count by a few from run to run, so `make
  signoff`'s own run fails record whenever the ECO comes out different, until
  `signoff run --record` has written the new figures.

RTL changes after the freeze at 2a814bd each give their reason (a failing
bench run, a review finding or a report) in their commit. Coverage is part
of CI.

## Use

The tools are the ones installed on the build machine: Verilator, Icarus
Verilog, Yosys with `read_slang`, OpenROAD, KLayout, the IHP SG13G2 PDK in
`$PDK_ROOT`, and the sign-off command `signoff`, which the project needs for
every check. The models need Debian's `rumur`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | bench, mutants and coverage through `signoff`, the repair runs, the flow through global placement with its checks, `signoff run --early`, and the floorplan check on a bad input |
| `make signoff-bench` | bench alone through `signoff` |
| `make place` | synthesis, floorplan, scan replacement, power grid, placement |
| `make repair_shift` | scan stitching, clock trees and timing repair in both modes |
| `make gds` | global and detailed routing, the ECO stage (`FLOW_ECO=0` skips it), the final views and the GDS |
| `make views` | the hand-off views in `build/flow/views`: Liberty models at the slow, typical and fast corners, the LEF abstract, the func SDC, the final netlist, SPEF per corner and GDS |
| `make signoff` | every stage to GDS and the views, the whole `signoff` run and the project's checks, then the same for revision B |
| `make revb` | revision B, the ECO on revision A's routed database, to its GDS in `$(FLOW_DIR)/revb` |
| `make revb-signoff`, `make revb-checks` | revision B's `signoff` run, and the project's checks on its layout |
| `make checks`, `make checks-bad` | the project's own checks, and each of them on a bad input |
| `make lint`, `make bench-bad` | Verilator lint of the RTL, and the bench on RTL that reads one list entry too many |
| `make power-sources` | the supply feed points in `signoff/monal_cqe.power.toml` |
| `make model` | both rumur models (outside CI, about ten minutes) |
| `make software-rules` | bench runs for the three rules left to software, each followed and broken |
| `make context-sweep` | every bench run at `NUM_CONTEXTS` 2 to 8 with the bound assertions |
| `make repair-runs` | the runs of the last RTL repairs at three contexts (`discard_behind_pair`, `two_discards`, `three_discards`, `reset_ring_fill`), part of CI |
| `make bind-faults`, `make formal` | the bound assertions on faulty RTL, and the proofs for the surviving mutants |

`build/` holds every generated file and may be a link to a cache folder. A
stage runs again when the content of its inputs changes. The design is one
flat level, so no flat-timing script across a hierarchy is needed.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `monal_cqe` |
| tb/ | testbench, card and AXI models, reference model |
| constraints/ | SDC for the func and shift modes |
| flow/ | Yosys and OpenROAD scripts, one per stage, and the flow checks |
| checks/ | the project's own sign-off scripts |
| model/ | rumur models |
| signoff/ | sign-off configuration, feed points and the locked limits |
| doc/ | specification, interface, unit interfaces, review, models, integration notes |
| runs/ | run records and the layout pictures |
| tests/cases/ | test inputs written for the project |
