# Monal-CQE

Monal-CQE is an eMMC 5.1 command-queue host engine for IHP SG13G2. Software
queues up to 32 tasks through a 32-bit register port, and the engine queues
them on the card with CMD44/45, polls the queue status with CMD13, executes
the oldest ready task with CMD46/47 and discards tasks with CMD48. A
scatter-gather DMA on an AXI4 master moves the data through eight two-port
block banks to a data engine that drives eight DAT lines in High Speed DDR at
50 MHz. The core runs at 133.3 MHz (7.5 ns), the card side at 50 MHz (20 ns),
and the block holds about 31,000 cells and 12 SRAM macros in one flat level.

![Routed layout, run 19](runs/r19_routed.png)

The routed layout of run 19: the eight data banks form the north band, the
descriptor, progress and scatter-gather RAMs stand in the southwest, and the
logic fills the rest of the core. Each bank row's channel runs through both
columns. Its port A word mux stands in the gap between the columns and its
port B word mux in the east corridor, so port A traffic passes the gap and
port B traffic the corridor.

## Status

The design is not signed off yet. Run 19 is `make signoff FLOW_THREADS=8`
at commit f225cbc in the clone of run 17, whose build folder started empty
at run 17. The stages up to the route kept run 17's database, since none of
their inputs has changed since, and the ECO stage and every later one ran at
f225cbc (runs/r19_closure.rst). Its sign-off run of revision A ended in
SIGNOFF PASS (30 passed), as did `signoff run --record` on the same build
(29 passed, `runs/signoff.csv` written), and `signoff run --release` gave
SIGNOFF PASS (30 passed). For revision B, `make signoff`'s run gave SIGNOFF
PASS (31 passed), `signoff run --record` SIGNOFF PASS (30 passed), and
`signoff run --release` SIGNOFF PASS (31 passed). `signoff/pending` is empty. `make
signoff` itself exits with an error, because the project's clock tree check
fails (below).

The project's clock tree check fails on both revisions: the core_clk
spread is 0.699 ns at the slow corner against 0.6 ns. Its latest sinks are
the eight `u_dma.fetch_entry` registers, whose two leaf buffers the ECO's
first round moves about 260 um to them, 400 um from the buffer that drives
both. In run 19 that net was routed with 50 fF more than in run 18
(0.223 pF), and a leaf's delay rose from 0.225 to 0.350 ns, so those
registers came 0.13 ns after every other one; run 18 passed the same check
at 0.583 ns. Giving that one net the trunk rule in a trial gained only
0.037 ns (runs/r19_closure.rst). The project's other checks pass on both
revisions.

Release 1.0 is not marked: it needs the clock tree check to pass, and a
`make signoff` from an empty build folder at the commit that fixes it.

## Targets and results, revision A

Revision A, `NUM_CONTEXTS` = 3. Figures are from run 19 (commit f225cbc):
the `signoff run --record` on its build and the project's checks in its
`make signoff`.

| target | specification | measured | run | state |
|---|---|---|---|---|
| sustained DAT throughput | at least 80 MB/s | 84.93 MB/s | run 19 | met |
| bench runs | all pass, under 40 s together | 16 of 16 items pass in sign-off | run 19 | met |
| coverage, lines and branches | at least 90% | 99.23% lines, 98.36% branches | run 19 | met |
| mutants, all modules | at least 85% | 27 of 30 caught (90%), 2 proved equivalent | run 19 | met |
| mutants, control logic | at least 70% | 19 of 20 caught (95%), 1 set aside | run 19 | met |
| placed cells | about 31,000 | 31,706 placed, 36,447 after the tree, repairs and ECO (23,579 at synthesis, as sign-off counts them) | run 19 | met at placement |
| global route | no overflow | 0 | run 17's route, kept by run 19 | met |
| detailed route | no violation | 0, and `routing` passes in sign-off | run 19 | met |
| DRC (KLayout deck) | no violation | 0 | run 19 | met; the block is not filled |
| LVS | clean | 12 of 12 items pass | run 19 | met |
| static IR drop | at most 2% per rail | 0.087% (1.05 mV) | run 19 | met |
| power, workload at the typical corner | reported | 38.33 mW | run 19 | reported |
| core_clk setup, every corner and mode | no violation | +0.006 ns at the slow corner in func mode; +2.220 ns typical, +2.905 ns fast; +2.487 ns in shift mode | run 19 | met |
| card_clk setup | no violation | met (+9.983 ns, flow's final report) | run 19 | met |
| hold, every corner and mode | no violation | met (+0.072 ns worst, fast corner) | run 19 | met |
| AXI port setup slack | at least 0.8 ns | +0.985 ns in, +1.686 ns out (flow's final report, slow) | run 19 | met |
| clock insertion delay, every corner | at most 3.0 ns | core_clk 2.462 ns, card_clk 2.074 ns at the slow corner (project's script) | run 19 | met |
| clock skew per domain, SRAM pins included | at most 0.6 ns | core_clk 0.699 ns at the slow corner in both modes (typical 0.516, fast 0.362), from the eight `u_dma.fetch_entry` registers at 2.462 ns; card_clk 0.347 ns; SRAM lead 0.237 ns core, 0.224 ns card | run 19 | open (project's clock tree check fails) |
| clock slew | at most 150 ps | 113 ps worst at the typical corner | run 19 | met |
| electrical (slew, load, fanout) | no violation | none | run 19 | met |
| antenna | no violation | none | run 19 | met |
| gate-level simulation | all runs pass | 24 of 24 | run 19 | met |
| scan chains | 8, one domain each, balanced | 6 core chains, 2 card chains; shift simulation through all eight passes | run 19 (project's script) | met |
| outline | 1:1.2, 52% starting utilization, die at most 3,016,300 um2 | die 1586.40 x 1901.34 um (3,016,286 um2), core 1546.08 x 1855.98 um, 51.7% | run 19 | met |

At three contexts a core sized at 52% would be 10 um narrower than the bank
band, so the floorplan widens it to the smallest 1:1.2 core that holds the
band, which starts at 51.7%.

The flow's last ECO measurement and sign-off agree (+0.006 ns in both, and
-0.047 ns in both in run 18). The setup margin is thin: the worst path is
still the one-cycle oldest-ready choice, `u_queue.chosen_slot` from
`discard_request`, which runs about 1.2 mm through two fan-outs of 32, and
the ECO closes it with useful skew at `chosen_slot` (runs/r18_incremental_eco.rst).

## Targets and results, revision B

Revision B is the ECO on revision A's routed database that moves the 38 PHY
pins to the north edge over the east corridor and checks the AXI ports at
3.75 ns in and 4.1 ns out. Its route now lays again only the nets that
differ from revision A, so revision A's own paths keep their wires. Figures
are from run 19: the `signoff run --record` on revision B's build in
`build/flow/revb` and the project's checks.

| target | specification | measured | run | state |
|---|---|---|---|---|
| PHY pins on the north edge, over the east corridor | 38 nets | 38 pins over the corridor, 8 repeaters; the floorplan check passes with the PHY edge north | run 19 | met |
| frozen: clock tree, SRAM placement, outline, other pins, placement | unchanged | 0 changes in all kept items; 8 cells added, none moved or resized | run 19 | met |
| added plus moved instances | at most 3% of revision A's | 0.022% | run 19 | met |
| equivalence with the unchanged RTL | proved | 5,372 of 5,372 registers, 181 of 181 outputs | run 19 | met |
| AXI budgets 3.75 ns in, 4.1 ns out | no violation | +0.235 ns in, +0.986 ns out (flow's final report, slow) | run 19 | met |
| core_clk setup, every corner and mode | no violation | +0.006 ns at the slow corner in func mode, +1.470 ns typical, +2.155 ns fast | run 19 | met |
| hold, every corner and mode | no violation | met (+0.072 ns worst) | run 19 | met |
| electrical | no violation | none | run 19 | met |
| clock slew | at most 150 ps | 113 ps worst at the typical corner | run 19 | met |
| clock skew per domain | at most 0.6 ns | core_clk 0.699 ns at the slow corner (revision A's tree and its late `fetch_entry` leaf), card_clk 0.347 ns (project's script) | run 19 | open (project's clock tree check fails) |
| clock insertion delay | at most 3.0 ns | core_clk 2.462 ns, card_clk 2.069 ns at the slow corner | run 19 | met |
| antenna, routing, DRC, LVS, IR drop | clean | 0 antenna nets, 0 DRC, LVS 12 of 12, IR 0.087% | run 19 | met |
| scan shift, X check, utilization, TopMetal2 | pass | pass (project's checks) | run 19 | met |
| bench, gate-level simulation, coverage, mutants | as revision A | pass | run 19 | met |

## Closed and open

Closed: the specification, interface and unit interfaces (doc/), the review
table DR-1 to DR-30 with the failing runs that stand for DR-18 to DR-22, the
rumur models of the queue protocol at the RTL's rules (`make model`, 16 of
16 runs as expected, at commit 69e95c0), the frozen RTL, the self-checking
testbench with sixteen runs in sign-off, its sweep over `NUM_CONTEXTS` 2 to
8 (`make context-sweep`, 84 of 84 at commit 09870de, with the card model's
check for a command inside a cut frame), the bound assertions and their
faulty copies (`make bind-faults`, 3 of 3 caught, at 69e95c0), the proofs
for the surviving mutants (`make formal`, 6 of 6 as expected, at 69e95c0),
the bench on RTL that reads one list entry too many (`make bench-bad`,
caught, at 69e95c0), the bench runs for the three rules left to software
(`make software-rules`, 18 of 18 as expected, at 09870de), the constraints
for the func and shift modes, scan stitching, the clock trunks and their
balancing, the ECO rounds with SRAM clock trims, useful skew and
incremental routes, setup, slews and antennas in both revisions (run 19),
the hand-off views of both revisions (`make views`, written by run 19's
make), and the project's scan shift, X, utilization and TopMetal2 checks,
which pass on both revisions.

Closed since run 17 (runs/r18_incremental_eco.rst, runs/r19_closure.rst):
- setup: each ECO round now routes incrementally, with the clock trunks
  laid afresh, and times the nets it changes on a placement estimate under
  the extraction; useful skew is bounded by the launched paths' slack. Run
  18 reached -0.047 ns in three rounds, and run 19 +0.006 ns in two;
- the slews at port B data bit 9 and revision A's antenna net, which came
  from full routes of every net in each round;
- revision B's setup miss at `reg_rdata[11]`, from its full route.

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
- the core_clk spread of 0.699 ns at the slow corner (project's clock tree
  check, both revisions), from the late leaf of the `u_dma.fetch_entry`
  registers after the ECO's leaf move;
- a `make signoff` from an empty build folder, which release 1.0 needs.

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
| `make software-rules` | bench runs for the three rules left to software, each followed and broken |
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
