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

![routed layout, run route_6](runs/layout_routed.png)

## Status

The block is **not signed off**. The RTL is frozen at commit 6463df4
(specification, section 1.3) and the die outline at 3,185.72 x 2,130.72 um
(6,787,877 um2). The flow of commit 28d726d took it from synthesis to GDS
(run route_6, run record R06), and `signoff run signoff/bolan_rrx.toml` ran
complete on it, in the func and shift modes at the slow, typical and fast
corners. Its verdict was SIGNOFF FAIL with 25 checks passed. rtl and slack
failed only because their pending rows had nothing left to cover, and the
rows are now removed; clocks and electrical are open. Setup and hold pass
in both modes at every corner, and rtl, DRC, LVS, IR drop and every logic
check pass. What is left is the slew of 157 data pins at the slow corner and
the clock slew at the typical corner (runs/signoff_route6.txt,
runs/signoff.csv). The project's own checks pass on route_6 except the
clock report, which misses the insertion delay (4.24 ns against 3.5 ns) and
the skew (0.864 ns against 0.6 ns) at the slow corner
(runs/clock_report_route6.md). The block is one flat level, so its sign-off
timing is its flat timing. The continuous integration (`make ci`) runs
`signoff run --only lock,design,bench,coverage`, the mutant draw, placement
with its own checks, `signoff run --early` on the placed database and the
floorplan and scan check.

`make signoff` did not run as one command: route_6 ran as `make route` and
`make finish` in a work folder of its own, then the sign-off, the clock
report and the own checks, one after another, on its final database.

Open items (signoff/pending holds each with its figure):

- Electrical: 157 pins over the 1.0 ns slew limit at the slow corner and
  16 at the typical one, none at the fast and no driver over its
  capacitance limit (route_5: 2,351, 89 and 46, and nine). The worst,
  2.18 ns, is one correlator net with its antenna diode. The repair after
  global routing kept 50% margin on the router's parasitics; the extracted
  wires of these nets are longer.
- flow/eco.tcl, the repair on the extracted wires of the routed database,
  is not a stage of the flow yet. It now holds the trunk's nets and repairs
  antennas on the global route. On route_6 it repaired 25 slew violations
  and 20 hold endpoints, but its detailed route stopped twice with DRT-1231
  on pins beside the changed cells (run record R06).
- Clock tree (review findings R9 and R10): the latest core_clk pin is
  4.24 ns from the port at the slow corner (limit 3.5 ns, route_5 5.61 ns)
  and the skew 0.864 ns (limit 0.6 ns, route_5 1.33 ns), after routing.
  The tree builder's levels take 0.42 to 0.75 ns each at the slow corner
  and the window registers' and ungated trees have one level at 0.33 to
  0.46 pF. The sign-off finds clock slew over 150 ps at the typical corner
  at 216 pins, up to 547 ps, on those trees' leaves. Gate arrival (0.54 to
  1.31 ns), clock slew at the slow corner (0.93 ns), gated share (96.1%),
  enable slack (at least 7.28 ns), enable depth (0) and port skew meet
  their limits. The SRAM clock pins, the cause on route_5, are on the
  project's own subtree and no longer the latest pins.
- The detailed route still needed one antenna round (one net, 11 diodes)
  after the antenna repair at global routing.
- Placed cells: 74,895 without taps against about 38,000 in the
  specification. About 270 cells a lane, and about 50,000 in the shared
  logic against 17,100 planned (specification, section 2). LANES stays at
  64, the smallest value at which four rounds end at least 2,000 cycles
  before the overwrite deadline (run record R02).
- Mutant survivors: two of the last draw's 50 (29 of 30 caught, 19 of 20 in
  control), both equivalent in the whole design. Regenerator base_q would
  load outside IDLE only if regen_start came while the regenerator was busy.
  The sequencer starts it once per handled burst, with a detect pass between
  two starts, which the testbench checks on the report port and the control
  unit bench checks at the start itself. The estimator's chip_prev1_ok update
  without strm_valid would change a result only if one of its reads had a
  gap, and the window unit bench checks that every stream arrives without
  one. Window r1_sub stuck at 0 is now caught by the boundary run, which
  parks the residual reader so that it meets the subtract stream at the last
  word of the first range.
- The carry rule that accepts a burst deferred by the previous epoch is
  covered by the control unit bench only: the estimator never moves a peak
  below its epoch's range, so no top-level case can reach it.
- A burst of amplitude 900 at 1,792.8 with noise 200 gave a false report from
  its code sidelobes in the first epoch during case generation; the committed
  cases avoid that amplitude, and the weakness stands.
- The reset X-check leaves out scan_out, which shows the unreset last flop of
  each chain in functional mode.
- Specification section 4.3: the regenerator's unit testbench now checks
  the timing table up to the last regenerated word (the CORDIC takes 64
  cycles, not 16, and the first word comes in cycle 92). The last
  write-back, window done and done rows were measured once in the top-level
  testbench with a probe that is not committed, and no check holds them.
- The hand-off views (`make handoff-views`, `make handoff-readback`) were
  written from route_6's final database and read back at the slow, typical
  and fast corners: every check passed (the stand-alone SDC of each mode
  against the project's at every port, the LEF against the pin table, and
  the Liberty's setup, hold and clock-to-output at named ports against
  flat timing). No view of release 1.0 is committed, and
  doc/integration.rst still gives route_5's figures.

## Targets and results

The figures below come from commit 6463df4 (RTL) with the flow of commit
28d726d, run route_6, unless the row names another run. Sign-off figures
are those of `signoff run signoff/bolan_rrx.toml` on route_6
(runs/signoff_route6.txt); clock report figures are those of
scripts/clock_report.sh on its final database with OpenRCX parasitics
(runs/clock_report_route6.md).

| Target | Specification | Measured | Run |
|--------|---------------|----------|-----|
| Detect pass, cycles | at most 10,500 | 10,463 | testbench run workload (`FIGURE pass_cycles`) |
| Epoch with four rounds and its residual, cycles | at most 56,320 | 48,523 | testbench run workload (`FIGURE epoch_cycles`) |
| LANES | 56 to 96, four rounds 2,000 cycles before the deadline | 64 | run record R02 |
| Placed standard cells | about 38,000 | 74,895 (open) | route_6 |
| Die | at most 6,788,000 um2 | 3,185.72 x 2,130.72 um, 6,787,877 um2 | route_6 |
| Utilization | 45% at freeze | 45.0% synthesized, 48.6% placed, 50.6% routed | check_floorplan; scripts/utilization.tcl |
| Testbench runs | all pass | 12 of 12; gate-level on both netlists | sign-off bench, gatesim |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off mutants |
| Line and branch coverage | 90% | 98.1% of lines, 97.9% of branches | sign-off coverage |
| Proof against the RTL | every register paired | pass, 13,776 of 13,792 proved, 16 by simulation | sign-off rtl |
| Global route overflow | 0 | 0 | route_6 |
| Detailed route violations, antennas | 0 | 0, 0 | route_6; sign-off routing, antenna |
| DRC, LVS | clean | pass, pass | sign-off drc, lvs |
| Static IR drop | at most 3% | 0.040% (0.72 mV) | sign-off ir |
| Power on the workload, typical corner | - | 139.4 mW | sign-off power |
| Setup and hold slack, both modes, all corners | at least 0 | pass | sign-off slack |
| Slew and capacitance | Liberty and SDC limits | 157 pins over slew at the slow corner, 16 at the typical (open) | sign-off electrical |
| Clock slew at the typical corner, port skew | 150 ps, 0.5 ns | 547 ps at 216 pins (open); port skew pass | sign-off clocks |
| Scan flush, eight chains | pass | pass: seven chains of 1,891 to 1,892 flops and one of 87 | scripts/scan_flush.py on the final database |
| No unknown control output after reset | pass | pass | scripts/reset_xcheck.py on the final database |
| Gate arrival, slow | at most 1.5 ns | 0.54 to 1.31 ns | clock report |
| Insertion delay, slow | at most 3.5 ns | 4.24 ns (open) | clock report |
| Skew, core_clk and apb_clk, slow | 0.6 and 0.8 ns | 0.864 ns (open) and 0.278 ns | clock report |
| Clock slew, every clock input pin | at most 1.0 ns | 0.93 ns at the slow corner | clock report |
| core_clk flops behind a regional gate | at least 85% | 96.1% | clock report |
| Enable slack and depth | positive, at most 3 gates | 7.28 ns, 0 gates | clock report |
| Sign-off in both modes at all corners | SIGNOFF PASS | SIGNOFF FAIL, 25 passed; clocks and electrical open, rtl and slack failed on pending rows left with nothing to cover (removed) | route_6 |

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
| `make cts`, `make route`, `make finish` | the flow through the clock tree, routing, and fill and GDS; `make finish PRE_FILLCELL_TCL=$PWD/flow/eco.tcl` adds the repair on the routed database (stops with DRT-1231 on route_6, run record R06) |
| `make handoff` | GDS, abstract LEF, netlist, SPEF and Liberty at the slow, typical and fast corners, stand-alone SDC for each mode and corner, and the pin table, under build/handoff/ |
| `make handoff-readback` | reads each view back in a fresh session against the final database, and fails on any disagreement |
| `make checks` | the own checks on the final database: clock report, scan flush, reset X-check, utilization |
| `make signoff` | from a clean tree to GDS and the views, then their read-back, `signoff run --record` and `make checks` (hours, outside CI) |

`build/` may be a link to a cache folder; every result in it is rebuilt from
the committed files.
