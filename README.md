# bolan_rrx

bolan_rrx is a multi-user burst ranging receiver with successive interference
cancellation. It keeps the latest 4,096 complex samples (3 Msps, 16-bit I and
Q) in eight SRAM macros, searches 2,048 offsets for a 256-chip BPSK signature
with 64 correlator lanes, estimates each detected burst's timing, Doppler and
amplitude, rebuilds the burst, subtracts it from the window and searches the
residual again, up to four rounds for every 2,048 new samples. It is one flat
hardened level in sky130 (sky130_fd_sc_hd and eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros) at an 82.5 MHz core clock, built
with OpenROAD-flow-scripts and the project's own Tcl hooks.

![routed layout, run eco_12c: control purple, correlator red, estimator blue, regenerator green, window orange, macros grey](runs/layout_eco12c.png)

## Release 1.0

Release 1.0 (commit b2aa032) is **not signed off**. Its layout is
runs/layout_eco8.png (eco_9's picture is the same, byte for byte). `signoff run --release` on its build
ended SIGNOFF FAIL: 29 checks passed, and electrical failed on the open
slew and capacitance misses below, since a release allows no open item.
`signoff run --record` on the same build ended SIGNOFF OPEN: 28 checks
passed, and electrical open on its pending row. The project's clock report
misses the core_clk insertion delay and skew at the slow
corner. Every other check of the sign-off passes, in the func and shift
modes at the slow, typical and fast corners, setup and hold, DRC, LVS and
IR among them, and so do the read-back of the views and the other own
checks.

Misses of release 1.0 (signoff/pending holds the items still open):

| Item | Limit | eco_9 | Best run | Cause |
|------|-------|-------|----------|-------|
| Slew, sign-off electrical | 1.0 ns | 35 pins slow (worst u_regen/magnitude_q[0]/SCD 2.768 ns), 11 typical, 3 fast | 35 (eco_8, eco_9) | the repair's detailed router rerouted nets it was not asked to, with detours of up to 1,100 um through the congested u_regen region, and three upsized gates moved; route_8's 373 pins lay on 23 nets, whose drivers the stage upsized or split |
| Capacitance, sign-off electrical | Liberty | 4 drivers slow, worst u_est/strm_base[15] 212.7 fF against 115.4 fF; 1 typical | 0 (route_6, route_8) | the same detours |
| core_clk insertion delay, slow | 3.5 ns | 4.949 ns | 4.24 ns (route_6) | four tree levels below the correlator's gate at 0.42 to 0.75 ns each; the window tree's latest pin, whose leaf a repeater 450 um away serves |
| core_clk skew, slow | 0.6 ns | 1.139 ns | 0.864 ns (route_6) | the spread inside the window tree and the ungated tree |

How it was built: run eco_9 is one `make signoff` in a fresh clone of
commit b2aa032 with an empty build folder, twelve threads, from 18:20
UTC on 2026-12-25 to 00:04 UTC on 2026-12-26: synthesis to GDS (route_9),
`make eco`, the views, their read-back, `signoff run --record` and `make checks` (run
record R10). It repeats route_8 and eco_8 figure for figure, and its
release views equal eco_8's byte for byte (run records R08 and R09).
`signoff run --release` ran once on the same build, in its own output
folder (runs/signoff_eco9.txt). The commits after b2aa032 change only
records and documents. Sign-off figures of eco_9: setup slack +0.110 ns
and hold slack +0.030 ns (worst mode and corner), DRC and LVS clean,
static IR drop 0.040%, 143.9 mW on the workload at the typical corner;
runs/signoff.csv holds the record.

Hand-off (`make handoff` under build/handoff/; the views marked committed
are in release/ and held equal to each new build by the sign-off's rebuilt
check, which passed 5 of 5 on eco_9):

| File | Contents | Committed |
|------|----------|-----------|
| bolan_rrx.gds | layout | no |
| bolan_rrx.lef | abstract: outline, signal pins, met5 supply pins, obstructions on li1 to met4 | yes |
| bolan_rrx.slow.lib, .typ.lib, .fast.lib | timing models, one corner a session, with the clock ports' insertion delay | yes |
| bolan_rrx.v | final netlist | no |
| bolan_rrx.slow.spef, .typ.spef, .fast.spef | parasitics | no |
| bolan_rrx.func.*.sdc, bolan_rrx.shift.*.sdc | stand-alone constraints of each mode at each corner, port budgets as numbers | no |
| bolan_rrx.pins.csv | every signal pin with side, layer, position and order | yes |
| runs/clock_report_eco9.md | per-region clock report of the same database | yes |

`make handoff-readback` on eco_9 passed at the three corners: the
stand-alone SDC against the project's within 0.1 ps at 240 ports in both
modes, the LEF with the kit's LEF, and 75 comparisons of the Liberty
models with flat timing within 0.2 ps. doc/integration.rst gives the
figures that chip integration needs, from eco_9.

## Build eco_12c (after release 1.0)

eco_12c is the first build of the whole level on the flow that followed
release 1.0. It is **not a release and not signed off**. `signoff run
--record` on it was stopped before its DRC check reported, after 29 checks
had reported: 24 passed, the frozen check had nothing to judge, and four failed.
Electrical failed only because nothing fails under its pending row any
more, which the sign-off asks to remove: no pin is over its slew limit and
no driver over its capacitance limit at any corner. Routing and LVS found
6 shorts between split nets of make eco and held wires, and the clocks
check found 14 register clock pins over the 150 ps slew limit at the
typical corner. make eco now routes the held wires over new cells again,
but its run (eco_12) stopped after its last routing round with 12
violations (FLW-0995), since every round routes the free nets afresh and
the antenna check named new nets in each. The clock slew at the typical
corner is open (run record R12, section 7), and the project's clock report
on eco_12c misses the insertion delay (4.007 ns) and, by 7 ps, the skew.

| Item | Limit | eco_12c | Release 1.0 (eco_9) |
|------|-------|--------|---------------------|
| Slew and capacitance, sign-off electrical | Liberty and SDC limits | none at any corner | 35 pins slow, 11 typical, 3 fast; 4 drivers slow, 1 typical |
| Routing shorts, sign-off routing and LVS | none | 6 shorts, each between a split net and a held net | none |
| Clock slew at the typical corner, sign-off clocks | 150 ps | 446 ps, 14 pins over | 96 ps |
| Setup and hold slack, both modes, three corners | at least 0 | +0.255 ns, +0.119 ns | +0.110 ns, +0.030 ns |
| Static IR drop | at most 3% | 0.040% (VGND 0.72 mV) | 0.040% |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |
| DRC | clean | not reported, the run was stopped | pass |
| core_clk insertion delay and skew, slow (clock report) | 3.5 ns, 0.6 ns | 4.007 ns and 0.607 ns (runs/clock_report_eco12c.md) | 4.949 ns, 1.139 ns |

How it was built: route_12 is one `make signoff` in a fresh clone of
commit 4b0545f at twelve threads, from 13:24 to 15:20 UTC on 2026-12-26
(synthesis to GDS in 6,795 s, against 12,090 s for the same RTL on
release 1.0's floorplan). It was stopped when make eco began, and make eco
ran again on the same database after each of four later commits, which
change only make eco and the clock report; eco_12c is the run of commit
958cacc. The views, their read-back (which passed) and `signoff run
--record` followed one by one, as make signoff runs them. Run record R12
gives every run with its cause and fix.

What changed since release 1.0 (run records R11 and R12):

- The unit regions are sized for 48% of their units' cell area
  (specification, section 8.2). Detailed routing took 2,371 s instead of
  7,238 s and global routing ended with no overflow.
- The window's and the ungated branch's clock sinks are split into groups
  with a tree each, each column of macros has its own read clock driver,
  and the hub's branch drivers stand beside the hub (specification, section
  7.4). The tree step reads 3.920 ns of insertion and 0.474 ns of skew
  where release 1.0's flow read 4.469 and 0.596 ns.
- make eco routes only the nets that it changed and holds every other
  wire. A driver is upsized only into the free sites beside it, so that no
  existing cell moves far, and a net still over the limit is split. Held
  nets near a remaining violation, and held nets whose wires run over a new
  or changed cell, are routed again with the changed nets; antenna diodes
  are placed between routing rounds; output ports count in the slew search.
  On route_12 it took the slow corner from 187 pins over slew and one driver
  over capacitance to none at any corner, in three passes (eco_12c, before
  the held wires over new cells were routed again; with that change, eco_12
  did not finish its routing rounds).
- The clock report lists each region's clock wire length by layer. The
  global router's clock layer range is a soft limit: it lowers a clock net
  to met1 or met2 where met3 and met4 are full (run record R12, section 2).

## Status

The RTL is frozen at commit 6463df4 (specification, section 1.3) and the die
outline at 3,185.72 x 2,130.72 um (6,787,877 um2). Besides the misses above,
these items are open or limited:

- Placed cells: 79,827 without taps, fill and antenna diodes on route_7
  (94,572 with the diodes on eco_9) against about
  38,000 in the specification. About 270 cells a lane, and about 50,000 in
  the shared logic against 17,100 planned (specification, section 2). LANES
  stays at 64, the smallest value at which four rounds end at least 2,000
  cycles before the overwrite deadline (run record R02).
- The detailed route of route_8 and route_9 needed three antenna rounds
  (150, 17 and 1 nets, 430 diodes) after the antenna repair at global
  routing, and make eco on it two more (41 and 7 diodes).
- make eco as release 1.0 ran it (run record R09) rerouted nets that it
  was not asked to touch, with long detours in the congested u_regen
  region. It now holds every other wire as FIXED. The router's own check
  does not see a new wire laid on a held one (eco_12c: 6 shorts found by
  the sign-off's LVS, run record R12, section 5), so the held nets over
  new or changed cells are routed again; the sign-off's routing and LVS
  checks are what show such shorts.
- Mutant survivors: two of the last draw's 50 (29 of 30 caught, 19 of 20 in
  control), both equivalent in the whole design. Regenerator base_q would
  load outside IDLE only if regen_start came while the regenerator was busy.
  The sequencer starts it once per handled burst, with a detect pass between
  two starts, which the testbench checks on the report port and the control
  unit bench checks at the start itself. The estimator's chip_prev1_ok update
  without strm_valid would change a result only if one of its reads had a
  gap, and the window unit bench checks that every stream arrives without
  one.
- The carry rule that accepts a burst deferred by the previous epoch is
  covered by the control unit bench only: the estimator never moves a peak
  below its epoch's range, so no top-level case can reach it.
- False report from code sidelobes, a listed miss (specification, section
  4.1). In the case boundary_sidelobe a burst of chip amplitude 900 at
  1,792.8, in noise of 200 LSB per component, is deferred from the first
  epoch, and round 3 of that epoch reports its code sidelobe at offset 1,600
  (time 1,599.625) with a metric of 30,464 against a group threshold of 28,611
  and a pass threshold of 15,134. The RTL gives the same report as the model,
  so the testbench passes the case in its sidelobe run. model/make_cases.py
  checks every report against the injected bursts, prints this one as false
  and exits with status 1 after writing every case, so `make cases` fails
  while the miss stands.
- The reset X-check leaves out scan_out, which shows the unreset last flop of
  each chain in functional mode.
- Specification section 4.3: the last write-back, window done and done rows
  of the regenerator's timing table are held by tb/regen_timing_checks.sv,
  which is bound into the regenerator and the subtractor. The design's own
  bench may not reach inside the design, so these checks run in an extra
  bench of signoff/bolan_rrx.toml (nine of the testbench's runs, 81
  regenerations), and a failing run fails the sign-off's coverage check.
  They do not run in the bench check, on the netlists, in the mutant runs,
  which read the design flattened, or with `--release`, where extra benches
  do not count.
- The continuous integration (`make ci`) runs `signoff run --only
  lock,design,bench,coverage`, the mutant draw, and placement with its own
  checks followed by `signoff run --early` on the placed database and the
  floorplan and scan check, the three side by side; the flow past placement
  and the full sign-off run outside it. A dry run on an idle machine took
  1,342 s, over the aim of 20 minutes (run record R12).
- The global router treats the clock layer range (met3 to met4) as a soft
  limit: where no layer of the range has room, it lowers a clock net to
  met1 or met2, and it assigns the long nets of the trunk and the sink
  groups last. On cts_11k's global routes 89% of the level nets' met1 and
  met2 extent was pin stacks and 2.9 mm long runs on 15 nets (run record
  R12, section 2). No command of the flow's hooks makes the range hard.

## Targets and results

The figures below come from the release build, run eco_9 (commit b2aa032:
RTL of commit 6463df4, flow through make eco), unless the row names
another run. Sign-off figures are those of `signoff run
signoff/bolan_rrx.toml --release` on eco_9 (runs/signoff_eco9.txt), which
equal those of its run with --record (runs/signoff.csv); clock report
figures are those of scripts/clock_report.sh on its final database with
OpenRCX parasitics (runs/clock_report_eco9.md).

| Target | Specification | Measured | Run |
|--------|---------------|----------|-----|
| Detect pass, cycles | at most 10,500 | 10,463 | testbench run workload (`FIGURE pass_cycles`) |
| Epoch with four rounds and its residual, cycles | at most 56,320 | 48,523 | testbench run workload (`FIGURE epoch_cycles`) |
| LANES | 56 to 96, four rounds 2,000 cycles before the deadline | 64 | run record R02 |
| Placed standard cells | about 38,000 (requirement), 38,900 planned at L = 64 (specification, section 2) | 94,572 cells, 1,045,753 um2, with antenna diodes and without taps and fill (open) | eco_9, scripts/utilization.tcl |
| Cells at synthesis, buffers and ties aside | at most 114,000 | 64,690 | sign-off size |
| Die | at most 6,788,000 um2 | 3,185.72 x 2,130.72 um, 6,787,877 um2 | eco_9 |
| Utilization | 45% at freeze | 45.0% synthesized, 50.87% routed | check_floorplan; scripts/utilization.tcl |
| Testbench runs | all pass | 12 of 12; gate-level on both netlists | sign-off bench, gatesim |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off mutants |
| Line and branch coverage | 90% | 98.1% of lines, 97.9% of branches | sign-off coverage |
| Proof against the RTL | every register paired | pass, 16 of 41,281 points by simulation | sign-off rtl |
| Global route overflow | 0 | 0 | route_9 |
| Detailed route violations, antennas | 0 | 0, 0 | eco_9; sign-off routing, antenna |
| DRC, LVS | clean | pass, pass | sign-off drc, lvs |
| Static IR drop | at most 3% | 0.040% (0.72 mV) | sign-off ir |
| Power on the workload, typical corner | - | 143.9 mW | sign-off power |
| Setup and hold slack, both modes, all corners | at least 0 | +0.110 ns, +0.030 ns | sign-off slack |
| Slew and capacitance | Liberty and SDC limits | 35 pins over slew at the slow corner, 11 at the typical, 3 at the fast; 4 drivers over capacitance at the slow corner, 1 at the typical (open) | sign-off electrical |
| Clock slew at the typical corner, port skew | 150 ps, 0.5 ns (core_clk) and 0.75 ns (apb_clk) | 96 ps; 0.243 ns and 0.434 ns | sign-off clocks |
| Release views equal to the build | equal | 5 of 5 | sign-off rebuilt |
| Hand-off views read back | within 1% or 5 ps | pass at three corners, within 0.2 ps | make handoff-readback |
| Scan flush, eight chains | pass | pass: seven chains of 1,891 to 1,892 flops and one of 87 | scripts/scan_flush.py on the final database |
| No unknown control output after reset | pass | pass | scripts/reset_xcheck.py on the final database |
| Gate arrival, slow | at most 1.5 ns | 0.539 to 1.276 ns | clock report |
| Insertion delay, slow | at most 3.5 ns | 4.949 ns (open) | clock report |
| Skew, core_clk and apb_clk, slow | 0.6 and 0.8 ns | 1.139 ns (open) and 0.799 ns | clock report |
| Clock slew, every clock input pin | at most 1.0 ns | 0.980 ns at the slow corner | clock report |
| core_clk flops behind a regional gate | at least 85% | 96.1% | clock report |
| Enable slack and depth | positive, at most 3 gates | 6.993 ns, 0 gates | clock report |
| Sign-off in both modes at all corners | SIGNOFF PASS | SIGNOFF FAIL with --release, 29 passed, electrical failed (its open items); SIGNOFF OPEN: 28 checks passed, and electrical open on its pending row with --record | eco_9 |

## Layout of the repository

| Folder | Contents |
|--------|----------|
| rtl/ | SystemVerilog, one module per file; generated constant packages carry their generator's name |
| model/ | bit-accurate Python model, coefficient generators and the case writer |
| tests/cases/ | the model's cases for the testbench (generated by model/make_cases.py) |
| tb/ | top-level testbench; tb/unit/ holds the unit benches |
| constraints/ | SDC by mode (func, shift) |
| flow/ | ORFS configuration and Tcl hooks (synthesis, die, macros, pins, grid, scan, clock trunk and balancing, routing) |
| signoff/ | sign-off configuration, the specification's limits and open items |
| scripts/ | the project's own checks (floorplan, scan flush, reset X-check, utilization, clock report) and the hand-off views |
| doc/ | specification, interface, design review and unit notes |
| runs/ | run table, run records and the layout picture |
| release/ | the release's LEF, Liberty and pin table, generated by `make handoff` |

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator 5,
Icarus Verilog, Python 3 with NumPy, and sky130A in `$PDK_ROOT`. Only a
`signoff` verdict of SIGNOFF PASS counts as signed off.

## Commands

| Command | What it does |
|---------|--------------|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage`, the mutants, and the flow through placement with its checks, `signoff run --early` on the placed database and the floorplan check, the three side by side |
| `make place` | synthesis, floorplan and placement under build/ |
| `make cases` | rewrites tests/cases/ from the model |
| `make units` | the unit benches |
| `make cts`, `make route`, `make finish` | the flow through the clock tree, routing, and fill and GDS |
| `make eco` | the repair on the final database with extracted wires, as the variant eco, in up to ECO_PASSES (3) passes that route only the nets they change; its final database and GDS are what the views, checks and sign-off read, and `make signoff` runs it |
| `make handoff` | GDS, abstract LEF, netlist, SPEF and Liberty at the slow, typical and fast corners, stand-alone SDC for each mode and corner, and the pin table, under build/handoff/ |
| `make release-views` | copies the LEF, the three Liberty files and the pin table from build/handoff/ to release/ |
| `make handoff-readback` | reads each view back in a fresh session against the final database, and fails on any disagreement |
| `make checks` | the own checks on the final database: clock report, scan flush, reset X-check, utilization |
| `make signoff` | from a clean tree to GDS, `make eco` and the views, then their read-back, `signoff run --record` and `make checks` (hours, outside CI) |

`build/` may be a link to a cache folder; every result in it is rebuilt from
the committed files.
