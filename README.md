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

![routed layout, run eco_8](runs/layout_eco8.png)

## Release 1.0

Release 1.0 is **not signed off**. Its build is run eco_8: run route_8,
the first build of the level by one `make signoff` in a fresh clone (run
record R08), followed by `make eco`, the repair on the final database (run
record R09), which `make signoff` now runs after the finish stage.
`signoff run --only electrical,slack,clocks,routing,antenna` on eco_8
passed slack, clocks, routing and antenna and left electrical open; the
whole sign-off with --record did not complete (below). Electrical stays open: 35
pins over the 1.0 ns slew limit at the slow corner, 11 at the typical and
3 at the fast, and four drivers over their capacitance limit (route_8:
373, 71 and 0 pins, no driver). The project's clock report misses the
core_clk insertion delay and skew at the slow corner. Every other check of
the sign-off passes, in the func and shift modes at the slow, typical and
fast corners, setup and hold among them, as far as they ran.

Misses of release 1.0 (signoff/pending holds the items still open):

| Item | Limit | eco_8 | Best run | Cause |
|------|-------|-------|----------|-------|
| Slew, sign-off electrical | 1.0 ns | 35 pins slow (worst 2.768 ns), 11 typical, 3 fast | 35 (eco_8) | the ECO's detailed router rerouted nets it was not asked to, with detours of up to 1,100 um through the congested u_regen region, and three upsized gates moved; route_8's 373 pins lay on 23 nets, whose drivers the stage upsized or split |
| Capacitance, sign-off electrical | Liberty | 4 drivers slow, worst u_est/strm_base[15] 212.7 fF against 115.4 fF | 0 (route_6, route_8) | the same detours |
| core_clk insertion delay, slow | 3.5 ns | 4.949 ns | 4.24 ns (route_6) | four tree levels below the correlator's gate at 0.42 to 0.75 ns each; the window tree's latest pin, whose leaf a repeater 450 um away serves |
| core_clk skew, slow | 0.6 ns | 1.139 ns | 0.864 ns (route_6) | the spread inside the window tree and the ungated tree |

How eco_8 was built: route_8 ran as one `make signoff` in a fresh clone,
twelve threads, from commit 6756d7d; the clone was moved to commit 9c3581d,
which mends only flow/antenna_repair.tcl, before the global routing step
read that file (run record R08). `make eco` then ran in a copy of route_8's
work folder with the stage of commit 9bd87ae, twelve threads, in 51
minutes (run record R09). The views, their read-back, the sign-off with
--record and the own checks ran at commit 8dcadf9, whose release/ holds
eco_8's views. No single `make signoff` from a clean clone has yet run
with the stage in it.

`signoff run --record` on eco_8 did not complete: the machine stopped
while it ran. Before that, rebuilt, design, size, structure, bench,
crossings, coverage, antenna, grid, placement, macros, slack, corners and
routing had passed, and IR was running; DRC, LVS, power and the rest had
not run. runs/signoff.csv therefore still holds route_8's record. Setup
slack is +0.110 ns and hold slack +0.030 ns (the `--only` run, worst mode
and corner). `signoff run --release` has not run on eco_8. The own checks
pass except the clock report (runs/clock_report_eco8.md).

Hand-off (`make handoff` under build/handoff/; the views marked committed
are in release/ and held equal to each new build by the sign-off's rebuilt
check):

| File | Contents | Committed |
|------|----------|-----------|
| bolan_rrx.gds | layout | no |
| bolan_rrx.lef | abstract: outline, signal pins, met5 supply pins, obstructions on li1 to met4 | yes |
| bolan_rrx.slow.lib, .typ.lib, .fast.lib | timing models, one corner a session, with the clock ports' insertion delay | yes |
| bolan_rrx.v | final netlist | no |
| bolan_rrx.slow.spef, .typ.spef, .fast.spef | parasitics | no |
| bolan_rrx.func.*.sdc, bolan_rrx.shift.*.sdc | stand-alone constraints of each mode at each corner, port budgets as numbers | no |
| bolan_rrx.pins.csv | every signal pin with side, layer, position and order | yes |
| runs/clock_report_eco8.md | per-region clock report of the same database | yes |

`make handoff-readback` on eco_8 did not complete: the machine stopped
after the constraints at the slow corner and the views at the fast corner
had passed. doc/integration.rst gives the figures that chip integration
needs; its figures are still those of route_7, whose LEF and pin table
eco_8's equal.

## Status

The RTL is frozen at commit 6463df4 (specification, section 1.3) and the die
outline at 3,185.72 x 2,130.72 um (6,787,877 um2). Besides the misses above,
these items are open or limited:

- Placed cells: 79,827 without taps, fill and antenna diodes against about
  38,000 in the specification. About 270 cells a lane, and about 50,000 in
  the shared logic against 17,100 planned (specification, section 2). LANES
  stays at 64, the smallest value at which four rounds end at least 2,000
  cycles before the overwrite deadline (run record R02).
- The detailed route of route_8 needed three antenna rounds (150, 17 and 1
  nets, 430 diodes) after the antenna repair at global routing, and make
  eco on it two more (41 and 7 diodes).
- make eco (run record R09) takes the sign-off's slew misses from 373 to 35
  pins at the slow corner, but its detailed route reroutes nets that it
  was not asked to touch, with long detours in the congested u_regen
  region, and those bring new slew and capacitance misses. Its second pass
  on its own result is a trial (eco_8r2), not part of make signoff. The
  stage holds the trunk's wires by re-encoding them as FIXED; the router's
  area patches on them are read from the DEF, and the copies are checked
  against the DEF. Its DRT-1231 retry fired on route_6's and route_7's
  input, and has not fired since.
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
- A burst of amplitude 900 at 1,792.8 with noise 200 gave a false report from
  its code sidelobes in the first epoch during case generation; the committed
  cases avoid that amplitude, and the weakness stands.
- The reset X-check leaves out scan_out, which shows the unreset last flop of
  each chain in functional mode.
- Specification section 4.3: the regenerator's unit testbench checks the
  timing table up to the last regenerated word. The last write-back, window
  done and done rows were measured once in the top-level testbench with a
  probe that is not committed, and no check holds them.
- The continuous integration (`make ci`) runs `signoff run --only
  lock,design,bench,coverage`, the mutant draw, placement with its own
  checks, `signoff run --early` on the placed database and the floorplan and
  scan check; the flow past placement and the full sign-off run outside it.

## Targets and results

The figures below come from commit 6463df4 (RTL) with the flow of commit
f8f7a2f, run route_7, unless the row names another run; eco_8's sign-off
figures are those of the section Release 1.0 above. Sign-off figures
are those of `signoff run signoff/bolan_rrx.toml --record` on route_7
(runs/signoff_route7.txt); clock report figures are those of
scripts/clock_report.sh on its final database with OpenRCX parasitics
(runs/clock_report_route7.md).

| Target | Specification | Measured | Run |
|--------|---------------|----------|-----|
| Detect pass, cycles | at most 10,500 | 10,463 | testbench run workload (`FIGURE pass_cycles`) |
| Epoch with four rounds and its residual, cycles | at most 56,320 | 48,523 | testbench run workload (`FIGURE epoch_cycles`) |
| LANES | 56 to 96, four rounds 2,000 cycles before the deadline | 64 | run record R02 |
| Placed standard cells | about 38,000 | 79,827 without taps, fill and diodes (open) | route_7 |
| Die | at most 6,788,000 um2 | 3,185.72 x 2,130.72 um, 6,787,877 um2 | route_7 |
| Utilization | 45% at freeze | 45.0% synthesized, 50.7% routed | check_floorplan; scripts/utilization.tcl |
| Testbench runs | all pass | 12 of 12; gate-level on both netlists | sign-off bench, gatesim |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off mutants |
| Line and branch coverage | 90% | 98.1% of lines, 97.9% of branches | sign-off coverage |
| Proof against the RTL | every register paired | pass, 16 of 41,281 points by simulation | sign-off rtl |
| Global route overflow | 0 | 0 | route_7 |
| Detailed route violations, antennas | 0 | 0, 0 | route_7; sign-off routing, antenna |
| DRC, LVS | clean | pass, pass | sign-off drc, lvs |
| Static IR drop | at most 3% | 0.040% (0.72 mV) | sign-off ir |
| Power on the workload, typical corner | - | 141.5 mW | sign-off power |
| Setup and hold slack, both modes, all corners | at least 0 | +0.369 ns, +0.033 ns | sign-off slack |
| Slew and capacitance | Liberty and SDC limits | 140 pins over slew at the slow corner, 18 at the typical, one driver over capacitance (open) | sign-off electrical |
| Clock slew at the typical corner, port skew | 150 ps, 0.5 ns | 109 ps, 0.262 ns | sign-off clocks |
| Release views equal to the build | equal | 5 of 5 | sign-off rebuilt |
| Hand-off views read back | within 1% or 5 ps | pass at three corners | make handoff-readback |
| Scan flush, eight chains | pass | pass: seven chains of 1,891 to 1,892 flops and one of 87 | scripts/scan_flush.py on the final database |
| No unknown control output after reset | pass | pass | scripts/reset_xcheck.py on the final database |
| Gate arrival, slow | at most 1.5 ns | 0.54 to 1.19 ns | clock report |
| Insertion delay, slow | at most 3.5 ns | 4.78 ns (open) | clock report |
| Skew, core_clk and apb_clk, slow | 0.6 and 0.8 ns | 1.302 ns (open) and 0.798 ns | clock report |
| Clock slew, every clock input pin | at most 1.0 ns | 1.655 ns at the slow corner (open), 0.806 ns at the fast | clock report |
| core_clk flops behind a regional gate | at least 85% | 96.1% | clock report |
| Enable slack and depth | positive, at most 3 gates | 7.33 ns, 0 gates | clock report |
| Sign-off in both modes at all corners | SIGNOFF PASS | SIGNOFF FAIL, 27 passed; electrical open, clocks failed only on a pending row left with nothing to cover (removed) | route_7 |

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
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage`, mutants, the flow through global placement with its checks, `signoff run --early` on the placed database and the floorplan check |
| `make place` | synthesis, floorplan and placement under build/ |
| `make cases` | rewrites tests/cases/ from the model |
| `make units` | the unit benches |
| `make cts`, `make route`, `make finish` | the flow through the clock tree, routing, and fill and GDS |
| `make eco` | the repair on the final database with extracted wires, as the variant eco, whose final database and GDS the views, checks and sign-off read; `make signoff` runs it |
| `make handoff` | GDS, abstract LEF, netlist, SPEF and Liberty at the slow, typical and fast corners, stand-alone SDC for each mode and corner, and the pin table, under build/handoff/ |
| `make release-views` | copies the LEF, the three Liberty files and the pin table from build/handoff/ to release/ |
| `make handoff-readback` | reads each view back in a fresh session against the final database, and fails on any disagreement |
| `make checks` | the own checks on the final database: clock report, scan flush, reset X-check, utilization |
| `make signoff` | from a clean tree to GDS, `make eco` and the views, then their read-back, `signoff run --record` and `make checks` (hours, outside CI) |

`build/` may be a link to a cache folder; every result in it is rebuilt from
the committed files.
