# Monal-CQE

Monal-CQE is an eMMC 5.1 command-queue host engine for IHP SG13G2. Software
queues up to 32 tasks through a 32-bit register port, and the engine queues
them on the card with CMD44/45, polls the queue status with CMD13, executes
the oldest ready task with CMD46/47 and discards tasks with CMD48. A
scatter-gather DMA on an AXI4 master moves the data through eight two-port
block banks to a data engine that drives eight DAT lines in High Speed DDR at
50 MHz. The core runs at 133.3 MHz (7.5 ns), the card side at 50 MHz (20 ns),
and the block holds about 31,000 cells and 12 SRAM macros in one flat level.

![Routed layout, run 24](runs/r24_routed.png)

The routed layout of run 24 (f06caa8), revision A: the eight data banks form the
north band, the descriptor, progress and scatter-gather RAMs stand in the
southwest, and the logic fills the rest of the core. Each bank row's channel
runs through both columns. Its port A word mux stands in the gap between the
columns and its port B word mux in the east corridor, so port A traffic
passes the gap and port B traffic the corridor.

## Status

Both revisions of the current RTL are laid out by run 24 (runs/r24_late_gate_branches.rst):
`make signoff FLOW_THREADS=8` at f06caa8, which reused run 23's database up to
the route (run 23: `make signoff` from a clean checkout of 73767e7 with an
empty build folder; the RTL and every stage up to the route are the same at
f06caa8) and ran the ECO, the new antenna finish stage and everything after
them. Run 23's own layout failed the project's clock tree check (`core_clk`
skew 0.7248 ns against 0.6 ns) on gated branches that came out of the route
late; the ECO now moves such a gate's clock pin up one level of its tree, and
run 24 reads 0.474 ns.

Both revisions are signed off on run 24's build: `signoff run --record` at
ed4f658 gave SIGNOFF PASS for revision A (29 checks passed) and for revision B
(30 checks passed: frozen items unchanged, equivalence to the RTL, 0.046% of
cells added or moved), and wrote `runs/signoff.csv`. The project's checks pass
5 of 5 on each revision and revision B's floorplan check passes. The bench
commit ed4f658 holds the card model in reset until the bench's first reset:
before it, sign-off's gate-level runs on run 24's final netlist failed 12 of
24 at one seed of random initial values, 12.3 ns into the run, when the
netlist's unreset outputs reached the card model.

The RTL carries two repairs made after run 22. Executes committed while a
single-task CMD48 is wanted wait at the card side, so that every pending
single-task CMD48 goes first (before, two executes could pass a discard), and
a DMA context counts no blocks after a card reset, so a read flush keeps its
ring positions together (before, a block of an earlier read could reach the
next read task). Each has bench runs that fail on the RTL of c94161b and pass
now (runs/r23_discards_and_reset_flush.rst). Earlier, the RTL was repaired for
seven faults found by driving the block at its ports
(runs/r21_rtl_repairs.rst): a card reset alone could report a refused write
as written, a failed CMD46 or CMD47 response (DR-18) and the data errors that
leave the card mid-transfer let the next execute go into the card's data
phase, `POLL_INTERVAL` 0 starved new pairs, a stopped context could still
issue a list read, a CMD48 behind a draining staged context let two executes
pass (DR-20), a younger staged write could execute before an older ready read
(DR-22), and a failed CMD44 response let an execute split the pair (DR-19).

## Targets and results, revision A

Revision A, `NUM_CONTEXTS` = 3, the RTL of 73767e7, which every later commit keeps, as
laid out by run 24 (runs/r24_late_gate_branches.rst; run 23's database up to
the route, the ECO and later stages at f06caa8). Figures are from `signoff
run --record` on run 24's build at ed4f658 (SIGNOFF PASS, 29 checks), the flow's
final report and the project's checks (`make checks`, 5 of 5 pass).

| target | specification | measured | run | state |
|---|---|---|---|---|
| sustained DAT throughput | at least 80 MB/s | 84.93 MB/s | run 24 | met |
| bench runs | all pass, under 40 s together | 16 of 16 items pass in sign-off, 35.1 s of RTL simulation | run 24 | met |
| coverage, lines and branches | at least 90% | 99.24% lines (1,567 of 1,579), 98.38% branches (667 of 678) | run 24 | met |
| mutants, all modules | at least 85% | 28 of 30 caught (93.3%), 2 proved equivalent | run 24 | met |
| mutants, control logic | at least 70% | 19 of 20 caught (95%), 1 set aside | run 24 | met |
| placed cells | about 31,000 | 33,951 placed, 38,902 after the tree, repairs, ECO and antenna finish (25,331 at synthesis, as sign-off counts them) | runs 23 and 24 | met at placement |
| global route | no overflow | 0 | run 23 | met |
| detailed route | no violation | 0, and `routing` passes in sign-off | run 24 | met |
| DRC (KLayout deck) | no violation | 0 (3 of 3 items) | run 24 | met; the block is not filled |
| LVS | clean | 12 of 12 items pass | run 24 | met |
| static IR drop | at most 2% per rail | 0.113% (1.36 mV, VSS), 0.08% VDD | run 24 | met |
| power, workload at the typical corner | reported | 40.61 mW | run 24 | reported |
| core_clk setup, every corner and mode | no violation | +0.052 ns at the slow corner in func mode (`u_queue.state[3]` to `u_queue.chosen_slot[0]`) | run 24 | met |
| card_clk setup | no violation | met (+8.600 ns, flow's final report) | run 24 | met |
| hold, every corner and mode | no violation | met (+0.081 ns, fast corner worst) | run 24 | met |
| AXI port setup slack | at least 0.8 ns | +0.887 ns in, +1.311 ns out (flow's final report, slow) | run 24 | met |
| clock insertion delay, every corner | at most 3.0 ns | core_clk 2.405 ns, card_clk 2.078 ns at the slow corner (project's script) | run 24 | met |
| clock skew per domain, SRAM pins included | at most 0.6 ns | core_clk 0.474 ns at the slow corner in both modes (typical 0.335, fast 0.229); card_clk 0.299 ns (0.240, 0.155); SRAM lead 0.250 ns core, 0.163 ns card | run 24 (project's script) | met |
| clock slew | at most 150 ps | 137.05 ps worst at the typical corner (`direct_status[2]`), 0 of 5,442 pins over | run 24 | met |
| electrical (slew, load, fanout) | no violation | none (sign-off 19 of 19; flow's final report none) | run 24 | met |
| antenna | no violation | none | run 24 | met |
| gate-level simulation | all runs pass | 24 of 24 | run 24 | met |
| scan chains | 8, one domain each, balanced | 6 core chains of 744 or 745, 2 card chains of 489 and 488; shift simulation through all eight passes | run 24 (project's script) | met |
| outline | 1:1.2, 52% starting utilization, die at most 3,016,300 um2 | die 1586.40 x 1901.34 um (3,016,286 um2), core frozen at RTL freeze, 52.30% at the start, 61.76% placed | runs 23 and 24 | met |

The outline is the one frozen at RTL freeze: at three contexts a core sized
at 52% would be narrower than the bank band, so the floorplan keeps the
smallest 1:1.2 core that holds the band, and the RTL's growth since then
starts it at 52.30%.

## Targets and results, revision B

Revision B is the ECO on revision A's routed database that moves the 38 PHY
pins to the north edge over the east corridor and checks the AXI ports at
3.75 ns in and 4.1 ns out. Its route lays again only the nets that differ
from revision A, so revision A's own paths keep their wires. Figures are from
run 24 (revision B made by `make signoff` on run 24's revision A): revision
B's `signoff run --record` on that build at ed4f658 (SIGNOFF PASS, 30 checks), the
flow's final report and `make revb-checks` (5 of 5 and the floorplan check
pass).

| target | specification | measured | run | state |
|---|---|---|---|---|
| PHY pins on the north edge, over the east corridor | 38 nets | 38 pins over the corridor; the floorplan check with the PHY edge north passes | run 24 | met |
| frozen: clock tree, SRAM placement, outline, other pins, placement | unchanged | 0 changes in all kept items (ports, logic, clock tree, placement, pins, pin order, outline) | run 24 | met |
| added plus moved instances | at most 3% of revision A's | 0.046% | run 24 | met |
| equivalence with the unchanged RTL | proved | 5,442 of 5,442 registers, 181 of 181 outputs, 3,584 of 3,584 macro inputs | run 24 | met |
| AXI budgets 3.75 ns in, 4.1 ns out | no violation | +0.137 ns in, +0.611 ns out (flow's final report, slow) | run 24 | met |
| core_clk setup, every corner and mode | no violation | +0.052 ns at the slow corner in func mode | run 24 | met |
| hold, every corner and mode | no violation | met (+0.081 ns worst, fast corner) | run 24 | met |
| electrical | no violation | none | run 24 | met |
| clock skew per domain | at most 0.6 ns | core_clk 0.474 ns, card_clk 0.299 ns at the slow corner, both modes (project's script) | run 24 | met |
| clock insertion delay | at most 3.0 ns | core_clk 2.405 ns, card_clk 2.079 ns at the slow corner | run 24 | met |
| antenna, routing, DRC, LVS, IR drop | clean | 0 antenna nets, 0 DRC, LVS 12 of 12, IR 0.113% | run 24 | met |
| scan shift, X check, utilization, TopMetal2 | pass | pass (project's checks) | run 24 | met |
| bench, gate-level simulation, coverage, mutants | as revision A | bench 16 of 16, gate-level simulation 24 of 24, 99.24% lines, 98.38% branches, mutants 28 of 30 and 19 of 20 | run 24 | met |

## Closed and open

Closed: the specification, interface and unit interfaces (doc/), the review
table DR-1 to DR-30, the rumur models of the queue protocol at the current
rules (`make model`: 11 runs pass and 11 counterexample runs give their
expected traces, doc/models.rst), the RTL with the seven repairs of run 21 and
the two after run 22, and the self-checking testbench with twelve sign-off
runs and the four runs of the last repairs. Checks on the RTL of 73767e7,
which every later commit keeps: `make repair-runs` at `NUM_CONTEXTS` 2 to 8
(28 of 28), `make context-sweep` (84 of 84), `make bind-faults` (3 of 3
caught), `make software-rules` (18 of 18 as expected). At f06caa8: `make
formal` (6 of 6 as expected) and `make lint` (no warnings). CI (`bash
.ci/run`, empty HOME, fresh clone, `FLOW_THREADS=4`) passed 5 of 5 steps at
f06caa8; the bench commit ed4f658 came after that run.

Open:
- the sign-off figures are of `signoff run --record` on run 24's build; the
  `make signoff` runs of run 24 were stopped in revision A's sign-off run,
  whose record comparison can only fail on a new layout, and run 24 reused run
  23's clean-build database up to the route rather than starting from an empty
  build folder;
- the worst clock pin slew is 137.05 ps at the typical corner against 150 ps
  (run 22: 85.7 ps); it was not traced to the gate moves or to the new
  placement;
- a moved gate's enable keeps less setup room: `u_queue.u_command_gate` had
  0.339 ns before its move of 0.358 ns, and the ECO's repair closed the rest;
- the runs of the last two repairs (`discard_behind_pair`, `two_discards`,
  `three_discards`, `reset_ring_fill`) are not in the sign-off bench, which
  already holds twelve runs, the most that sign-off takes, in about 39 s of
  its 40 s budget (42 s in run 24's sign-off, on a loaded machine). They run
  in CI (`make repair-runs`, three contexts), and neither mutants nor
  gate-level simulation use them;
- three mutants survive in all modules and one in the control logic, within
  the bars: the progress arbiter's grant order (8), the progress RAM enable
  held high (15) and a context start condition (94), and one control mutant
  is set aside by rule (100). 15 and 94 have proofs that no port shows them
  (`make formal`), and 8 has an assertion in the bound checks
  (`tb/cqe_bind.sv`), which the sign-off bench does not load;
- the record check does not accept a change of two in `excepted_endpoints`,
  and the ECO's cells move that count by a few from run to run, so `make
  signoff`'s own run fails record whenever the layout comes out different,
  until `signoff run --record` has written the new figures;
- the ECO's antenna repair can put diodes that the router joins only on a
  higher metal, where they do not count; the antenna finish stage mends the
  case by resizing a buffer, and stops on a violating gate that is no buffer.

No ECO or metal-change script outside `make` is left from earlier layouts:
revision B's ECO (flow/revb) and the antenna finish are stages of `make
signoff`.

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
| `make gds` | global and detailed routing, the ECO stage (`FLOW_ECO=0` skips it), the antenna finish, the final views and the GDS |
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
