# Monal-CQE

Monal-CQE is an eMMC 5.1 command-queue host engine for IHP SG13G2. Software
queues up to 32 tasks through a 32-bit register port, and the engine queues
them on the card with CMD44/45, polls the queue status with CMD13, executes
the oldest ready task with CMD46/47 and discards tasks with CMD48. A
scatter-gather DMA on an AXI4 master moves the data through eight two-port
block banks to a data engine that drives eight DAT lines in High Speed DDR at
50 MHz. The core runs at 133.3 MHz (7.5 ns), the card side at 50 MHz (20 ns),
and the block holds about 31,000 cells and 12 SRAM macros in one flat level.

![Routed layout, run 17](runs/r17_routed.png)

The routed layout of run 17: the eight data banks form the north band, the
descriptor, progress and scatter-gather RAMs stand in the southwest, and the
logic fills the rest of the core. Each bank row's channel runs through both
columns. Its port A word mux stands in the gap between the columns and its
port B word mux in the east corridor, so port A traffic passes the gap and
port B traffic the corridor.

## Release 1.0: not signed off

Release 1.0 is this commit. Its figures come from run 17: `make signoff
FLOW_THREADS=8` in a fresh clone with an empty build folder, whose stages
ran with the inputs of commit 4dd69d4 (runs/r17_eco_rounds.rst). Stages up
to the route repeat run 16's figures (commit f31ba4d,
runs/r16_clean_checkout.rst), and the ECO stage of 4dd69d4 adds long-net
splits, clock leaf moves, more room for useful skew and the choice of the
best measured round. The later commits add a fanout split to the ECO
rounds, which has no routed round behind it, and bring the pending rows to
run 17. With those rows, `signoff run --record` on run 17's build ends in
SIGNOFF OPEN for both revisions (revision A open on antenna, slack and
electrical; revision B on slack and electrical) and wrote
`runs/signoff.csv`. Neither revision gives SIGNOFF PASS, so the design is
not signed off. The misses stand in `signoff/pending` with their figures and causes,
and in the list under Closed and open.

## Targets and results, revision A

Revision A, `NUM_CONTEXTS` = 3. Figures are from run 17 (inputs of commit
4dd69d4): the whole `signoff run signoff/monal_cqe.toml` of `make signoff`
and the project's checks. That run ended in SIGNOFF FAIL (25 passed; failed:
antenna, clocks, record; open: slack, electrical): `clocks` failed only
because the run 16 pending row had nothing left to excuse, and `record` on
`excepted_endpoints` (10,348 against run 16's recorded 10,346). Run 16's
figures are in its run record.

| target | specification | measured | run | state |
|---|---|---|---|---|
| sustained DAT throughput | at least 80 MB/s | 84.93 MB/s | run 17 | met |
| bench runs | all pass, under 40 s together | 16 of 16 items pass in sign-off, 26.3 s of simulation | run 17 | met |
| coverage, lines and branches | at least 90% | 99.23% lines, 98.36% branches | run 17 | met |
| mutants, all modules | at least 85% | 27 of 30 caught (90%), 2 proved equivalent | run 17 | met |
| mutants, control logic | at least 70% | 19 of 20 caught (95%), 1 set aside | run 17 | met |
| placed cells | about 31,000 | 31,706 placed, 36,619 after the tree, repairs and ECO (23,579 at synthesis, as sign-off counts them) | run 17 | met at placement |
| global route | no overflow | 0 | run 17 | met |
| detailed route | no violation | 0, and `routing` passes in sign-off | run 17 | met |
| DRC (KLayout deck) | no violation | 0 | run 17 | met; the block is not filled |
| LVS | clean | 12 of 12 items pass | run 17 | met |
| static IR drop | at most 2% per rail | 0.089% (1.07 mV) | run 17 | met |
| power, workload at the typical corner | reported | 38.66 mW | run 17 | reported |
| core_clk setup, every corner and mode | no violation | -0.136 ns at the slow corner in func mode, 4 of 11,860 endpoints, -0.331 ns in all; met at the typical (+2.193 ns) and fast (+2.898 ns) corners and in shift mode | run 17 | open |
| card_clk setup | no violation | met (+9.994 ns, flow's final report) | run 17 | met |
| hold, every corner and mode | no violation | met (+0.070 ns worst, fast corner) | run 17 | met |
| AXI port setup slack | at least 0.8 ns | +0.929 ns in, +1.699 ns out (flow's final report, slow) | run 17 | met |
| clock insertion delay, every corner | at most 3.0 ns | core_clk 2.350 ns, card_clk 2.079 ns at the slow corner (project's script) | run 17 | met |
| clock skew per domain, SRAM pins included | at most 0.6 ns | core_clk 0.595 ns at the slow corner (typical 0.426, fast 0.289); card_clk 0.351 ns; registers' own spread the same; SRAM lead 0.134 ns core, 0.285 ns card | run 17 | met (project's clock tree check passes) |
| clock slew | at most 150 ps | 116 ps worst at the typical corner | run 17 | met |
| electrical (slew, load, fanout) | no violation | 2 SRAM pin slews at the slow corner (banks 2 and 3 port B data bit 9, 0.614 ns against 0.595) | run 17 | open |
| antenna | no violation | 1 net (net28512 on Metal2 at a hold delay cell of the third ECO round, ratio 377.81 against 200) | run 17 | open |
| gate-level simulation | all runs pass | 24 of 24 | run 17 | met |
| scan chains | 8, one domain each, balanced | 6 core chains, 2 card chains; shift simulation through all eight passes | run 17 (project's script) | met |
| outline | 1:1.2, 52% starting utilization, die at most 3,016,300 um2 | die 1586.40 x 1901.34 um (3,016,286 um2), core 1546.08 x 1855.98 um, 51.7% | run 17 | met |

At three contexts a core sized at 52% would be 10 um narrower than the bank
band, so the floorplan widens it to the smallest 1:1.2 core that holds the
band, which starts at 51.7%.

The flow's final report and sign-off agree (-0.136 ns in both). Run 13's
gap of 0.147 ns came from the cell Liberty: the flow read the kit's 0.1.4
release and sign-off the platform's 0.1.3, so the flow now reads the
platform's.

## Targets and results, revision B

Revision B is the ECO on revision A's routed database that moves the 38 PHY
pins to the north edge over the east corridor and checks the AXI ports at
3.75 ns in and 4.1 ns out. Figures are from run 17 (its `make signoff`
builds revision B in `build/flow/revb` from run 17's revision A). That
sign-off run ended in SIGNOFF FAIL (27 passed; failed: clocks, record;
open: slack, electrical): `clocks` failed only on run 16's pending row, and
`record` on `excepted_endpoints` (10,348 against 10,346).

| target | specification | measured | run | state |
|---|---|---|---|---|
| PHY pins on the north edge, over the east corridor | 38 nets | 38 pins over the corridor (x = 1485.82 to 1566.24 um), 8 repeaters; the floorplan check passes with the PHY edge north | run 17 | met |
| frozen: clock tree, SRAM placement, outline, other pins, placement | unchanged | 0 changes in all seven kept items; 8 cells added, none moved or resized | run 17 | met |
| added plus moved instances | at most 3% of revision A's | 0.022% | run 17 | met |
| equivalence with the unchanged RTL | proved | 5,372 of 5,372 registers, 181 of 181 outputs | run 17 | met |
| AXI budgets 3.75 ns in, 4.1 ns out | no violation | +0.210 ns in, +1.004 ns out (flow's final report, slow) | run 17 | met |
| core_clk setup, every corner and mode | no violation | -0.136 ns at the slow corner in func mode, 3 endpoints, -0.276 ns in all (`reg_rdata[11]` after the full route, then revision A's `chosen_slot[1]`) | run 17 | open |
| hold, every corner and mode | no violation | met (+0.068 ns worst) | run 17 | met |
| electrical | no violation | 2 SRAM pin slews at every corner (0.640 ns against 0.595 at the slow corner), revision A's bit 9 nets | run 17 | open |
| clock slew | at most 150 ps | 115 ps worst at the typical corner | run 17 | met |
| clock skew per domain | at most 0.6 ns | core_clk 0.591 ns at the slow corner, card_clk 0.361 ns (project's script) | run 17 | met |
| clock insertion delay | at most 3.0 ns | core_clk 2.355 ns, card_clk 2.081 ns at the slow corner | run 17 | met |
| antenna, routing, DRC, LVS, IR drop | clean | 0 antenna nets, 0 DRC, LVS 12 of 12, IR 0.089% | run 17 | met |
| scan shift, X check, utilization, TopMetal2 | pass | pass (project's checks) | run 17 | met |
| bench, gate-level simulation, coverage, mutants | as revision A | pass | run 17 | met |

## Closed and open

Closed: the specification, interface and unit interfaces (doc/), the review
table DR-1 to DR-30 with the failing runs that stand for DR-18 to DR-22, the
rumur models of the queue protocol at the RTL's rules (`make model`, 16 of
16 runs as expected), the frozen RTL, the self-checking testbench with
sixteen runs in sign-off, its sweep over `NUM_CONTEXTS` 2 to 8 (`make
context-sweep`, 84 of 84), the bound assertions and their faulty copies
(`make bind-faults`, 3 of 3 caught), the proofs for the surviving mutants
(`make formal`, 6 of 6 as expected), the bench on RTL that reads one list
entry too many (`make bench-bad`, caught), the bench runs for the two rules
left to software (`make software-rules`, 14 of 14 as expected), the
constraints for the func and shift modes, scan stitching, the clock trunks
and their balancing, the ECO rounds with SRAM clock trims and useful skew,
the GDS with DRC, LVS, IR drop, antenna, equivalence and gate-level
simulation clean in sign-off, the hand-off views of both revisions (`make
views`, written by run 17's make), and the project's scan shift, X,
utilization and TopMetal2 checks, which pass on both revisions. `make
model`, `make context-sweep`, `make bind-faults`, `make formal` and `make
bench-bad` were last run at commit 69e95c0, whose RTL and bench are the ones
run 17 builds (runs/r17_eco_rounds.rst).

Open, for revision A (run 17):
- setup at the slow corner, -0.136 ns on 4 endpoints (-0.331 ns in all):
  the one-cycle oldest-ready choice, `u_queue.chosen_slot[1]` from
  `discard_request`. Its path runs about 1.2 mm, from `borrow_stage`
  through the 32-way request select west to the age matrix and back east,
  and `chosen_slot` launches paths with 0.1 to 0.3 ns of slack itself, so
  neither repair nor useful skew closes it. Each ECO round's full route
  moves the worst slack by 0.1 to 0.25 ns either way (run 17's rounds:
  -0.490, -0.313, -0.395, -0.136 ns; a trial chain by hand from the same
  route reached -0.051 ns). A restructured choice, proved equal to the
  frozen RTL, made the banks' port A enables worst at -0.97 ns at global
  route and was not taken (branch `choice-after-matrix`);
- slews at port B data bit 9 of banks 2 and 3 (0.614 ns against 0.595),
  the neighbour of the bits 10 and 12 that the ECO's first round split;
- one antenna net, at a hold delay cell that the third ECO round put on a
  long Metal2 net; the ECO stage chooses its round by setup and hold and
  reads no antenna figure.

Closed since run 16: the clock slew (116 ps, was 253) and the core_clk skew
(0.595 ns, was 0.633), by the ECO's clock leaf moves, and the slews at bits
10 and 12, by its long-net splits (runs/r17_eco_rounds.rst). The ECO stage
now also splits nets over the fanout limit (one fanout of 11 in run 17's
ECO measurement; sign-off's fanout item read that driver as 3 against 8,
while the timing report in the same run lists it at 11), with no routed round
behind it yet.

Open, for revision B (run 17): setup (-0.136 ns at `reg_rdata[11]`, where
the full route of revision B left slow wires on the register read select,
then revision A's `chosen_slot[1]` at -0.108 ns) and revision A's two slews
at bit 9, which the frozen placement keeps. Revision B's full route left no
antenna net, so revision A's antenna miss does not recur there. Revision
B's own items (pins, frozen table, 3% goal, equivalence, AXI budgets,
antenna) pass.

Open, for both:
- three mutants survive in all modules and one in the control logic, within
  the bars: the progress arbiter's grant order (8), the progress RAM enable
  held high (15), the AXI response register's reset (31) and a context start
  condition (94). 15, 31 and 94 have proofs that no port shows them
  (`make formal`), and 8 has an assertion in the bound checks
  (`tb/cqe_bind.sv`), which the sign-off bench does not load;
- the review findings DR-18, DR-19, DR-20 and DR-22 (a failed CMD46, CMD47 or
  CMD44 response, a CMD48 that waits for a staged drain, a younger staged
  write passing an older ready read) and the bench runs
  `discard_behind_pair` and `two_discards` fail on the frozen RTL and are
  listed misses (`make review-tests`, `make bench-misses`). Each needs an RTL
  change after the freeze, and with it a new full run;
- a direct command written before a `card_rst_n` pulse is sent after the
  release whatever the card is doing (Monal-CQE specification, section Open
  items).

RTL freeze: the RTL is frozen at commit 2a814bd. An RTL change needs a
reason from a report, a review or a failing test, written in its commit.
Coverage is part of CI from the freeze on.

## Use

The tools are the ones installed on the build machine: Verilator, Icarus
Verilog, Yosys with `read_slang`, OpenROAD, KLayout, the IHP SG13G2 PDK in
`$PDK_ROOT`, and the sign-off command `signoff`, which the project needs for
every check. The models need Debian's `rumur`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | bench, mutants and coverage through `signoff`, the flow through global placement with its checks, `signoff run --early`, and the floorplan check on a bad input |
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
| `make software-rules` | bench runs for the two rules left to software, each followed and broken |
| `make context-sweep` | every bench run at `NUM_CONTEXTS` 2 to 8 with the bound assertions |
| `make review-tests`, `make bench-misses` | the runs that fail on the frozen RTL (DR-18 to DR-22, `discard_behind_pair`, `two_discards`) |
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
