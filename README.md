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

![routed layout, run eco_14 (release 1.1; the repaired RTL's route of rel_18 is runs/layout_rel18_route.png): control purple, correlator red, estimator blue, regenerator green, window orange, macros grey](runs/layout_eco14.png)

## Repairs after release 1.1

The RTL, the constraints and the documents on main hold the repairs of run
record R15, which the RTL freeze allows (specification, section 1.3):

- Detection (specification, sections 4.1 and 4.2; run records R18 and
  R20). Each
  offset is judged by its spread metric, twice the smaller of the sums of
  its segments 0 to 3 and 4 to 7 (each rounded down to six significant
  bits), against THR_SCALE times the power of 256 samples that start 0 to
  7 samples before it, shared by eight lanes, and the pass test sets the
  peak against the mean spread metric. A code sidelobe of a burst whose
  window overlaps the offset's by fewer than 128 chips reaches only one
  half, so a burst that the pass does not subtract no longer masks a
  weaker one whose samples it does not share. A skip entry blocks three
  offsets either side and carries a floor, taken from the window power at
  the peak, for the 263 offsets either side. A timing beyond half a chip of
  the peak is clamped to the side of the burst, so that a burst more than a
  chip beyond the last offset is deferred. An offset whose window power holds
  the first chips of a stronger burst beyond the last offset passes instead
  by its prefix test (run records R20 and R22): its first segment against
  about 5/32 of the power of its span and its first two segments against a
  quarter of theirs, when the window's power is well above that of its
  block's first 73 samples. The estimator then takes its Doppler, timing
  and amplitude from its first 64 samples. The model's cases give no false
  report, no burst handled twice, no missed burst and no Doppler estimate
  more than 10 kHz off.
- Window and sequencer (sections 3.3, 3.4 and 3.6). The write-back floor is
  loaded when the sequencer starts the epoch, a waiting residual range
  follows the one before without idle cycles, and a sample at or above the
  head does not count as overwritten.
- Clock gates (section 6.3). The four regional gates are closed during a
  core reset.
- Constraints (section 7.3). The macro's setup and hold checks carry a
  margin at both corners.

No layout of this RTL has been signed off yet. Release 1.1, below, is the
layout and the views of the RTL before these repairs, and its figures are
not those of the present RTL. The layouts rel_17 to rel_19 were built from
the RTL before the detection change of run record R18 (run records R15 to
R17). rel_18 and rel_19 routed cleanly, and on their finish stage before
make eco (extracted, slow corner, func mode) the clock report gives 3.318 ns
of core_clk insertion delay and 0.472 ns of skew, both within their limits,
while ten apb_clk pins ramp up to 1.400 ns and the apb_clk skew is 1.134 ns
against 0.8 ns (runs/clock_report_rel18_route.md). Both ended in make eco's
first pass. The make eco changes that rel_19's first pass asked for
(commits 5136c19, b93ddab, 4647a29 and 0074a55) were tried only on parts of
its databases. rel_20, a `make signoff` of the RTL of run record R18 in a
fresh clone, is described in run record R19, which gives the stage that it
reached. The prefix test of run record R20 changed the RTL after rel_20.
rel_21, a `make signoff` of that RTL in a fresh clone, is described in run
record R20: it routed globally with no overflow and was in detailed routing
when its run ended. The prefix bound and the prefix Doppler of run record
R22 changed the RTL after rel_21. rel_22, a `make signoff` of the present
RTL (commit a28bc66) in a fresh clone, is described in run record R22,
section 7: it was stopped in the flow's global route stage, because a
trial of that stage on the same tree-step database (grt_22) had finished
with 94 overflow in the channel between the macro rows, after the router
took the trunk rule off five clock nets (rel_21: no overflow, one net). The
present RTL therefore has no finished or signed-off layout, views or own
checks. The last finished layout is release
1.1 (commit a4b4760, build eco_14), of the RTL before all these repairs.
On the placement of the present RTL the prefix test's first threshold, an
add after a register, leaves -1.86 ns of setup slack (placement parasitics),
and the flow's tree step repairs it to -0.129 ns on one endpoint (run record
R22, section 4); whether the later stages and make eco close it is not yet
known. The same correlator with a quarter of P1 as the first bound and the
present estimator (trial g3) places at +0.06 ns, ends its tree step at
+0.008 ns and routes globally with no overflow, keeping the trunk rule on
every clock net (run record R22, section 7). Carrying case (a)'s mend into
a layout therefore needs a first threshold whose add the synthesis maps
within the cycle and the floorplan check's area, which is open.

## Release 1.1

Release 1.1 (commit a4b4760, build eco_14) is **not signed off**, because
the project's clock report misses the core_clk insertion delay at the slow
corner: the latest clock pin is 4.006 ns from the port against 3.5 ns. The
sign-off itself passes. `signoff run --record` on eco_14 ended SIGNOFF
PASS, with 30 checks passed and frozen, levels, faults and record having
nothing to judge (the record was written), and `signoff run --release` on
the same build ended SIGNOFF PASS with 31 checks passed. Every other own
check passes, the read-back of the views and the clock report's other
figures among them. The core_clk skew is 0.546 ns against 0.6 ns, the
first build to meet it.

| Item | Limit | Release 1.1 (eco_14) | Release 1.0 (eco_9) |
|------|-------|----------------------|---------------------|
| Sign-off, both modes, three corners | SIGNOFF PASS | SIGNOFF PASS, with --record and with --release | SIGNOFF FAIL (electrical) |
| Slew and capacitance, sign-off electrical | Liberty and SDC limits | none over at any corner | 35 pins slow, 11 typical, 3 fast; 4 drivers slow, 1 typical |
| Clock slew at the typical corner, sign-off clocks | 150 ps | 129 ps | 96 ps |
| Setup and hold slack | at least 0 | +0.255 ns, +0.118 ns (estimates: the macro's setup and hold checks at their typical values) | +0.110 ns, +0.030 ns (estimates, likewise) |
| DRC, LVS, routing, antenna | clean | pass | pass |
| core_clk insertion delay, slow (clock report) | 3.5 ns | 4.006 ns (open) | 4.949 ns |
| core_clk skew, slow (clock report) | 0.6 ns | 0.546 ns | 1.139 ns |

How it was built: route_12 is one `make signoff` in a fresh clone of
commit 4b0545f at twelve threads, from 13:24 to 15:20 UTC on 2026-12-26,
synthesis to GDS in 6,795 s. The flow up to the finish stage has not
changed since, so its base database is the one that a clean build of the
release commit gives. In the same clone, brought to commit 8867f94, `make
eco` ran in 2,506 s on 2026-12-26 (eco_14), then `make handoff-views` and
`make handoff-readback`, which passed. The views were committed (commit
a4b4760), and `signoff run --record`, `signoff run --release` and `make
checks` followed on the same build. rel_11 is one `make signoff` in a
fresh clone of commit 8867f94 with an empty build folder, at twelve
threads, from 20:33 UTC on 2026-12-26 to 00:32 on 2026-12-27 (14,308 s).
Its final database is byte for byte eco_14's, its views equal the
committed ones, its `signoff run --record` ended SIGNOFF PASS with the same
record, and its make signoff ended with an error from make checks alone,
on the clock report's insertion delay. `signoff run --release` on rel_11
then ended SIGNOFF PASS with 31 checks passed. Run record R13 gives each step with
its figures; runs/signoff.csv holds the record and runs/signoff_eco14.txt
the release run on eco_14.

What changed since release 1.0 (run records R11 to R13):

- The unit regions are sized for 48% of their units' cell area
  (specification, section 8.2). Detailed routing took 2,371 s instead of
  7,238 s, and global routing ended with no overflow.
- The window's and the ungated branch's clock sinks are split into groups
  with a tree each, each column of macros has its own read clock driver,
  and the hub's branch drivers stand beside the hub (specification, section
  7.4). The tree step reads 3.920 ns of insertion and 0.474 ns of skew
  where release 1.0's flow read 4.469 and 0.596 ns.
- make eco routes only the nets that it changes and holds every other
  wire. A driver is upsized only into the free sites beside it, and a net
  still over the limit is split. Each routing round keeps the wires of the
  round before and frees only the nets that its violations or antenna
  check named, with those near them, so rounds converge (five rounds on
  eco_14). Output ports count in the slew search, and held nets whose wires
  run over a new or changed cell are routed again.
- make eco measures register clock pins at the typical corner and splits a
  clock leaf with a pin over 135 ps, and gives core_clk sinks more than
  0.56 ns before the latest a buffer of their own (run record R13).
- The clock report lists each region's clock wire length by layer. The
  global router's clock layer range is a soft limit: it lowers a clock net
  to met1 or met2 where met3 and met4 are full (run record R12, section 2).

## Clock rework after release 1.1

Release 1.1 missed the insertion limit because every core_clk path had six
or seven stages of 0.4 to 0.6 ns at the slow corner: the root multiplexer,
a branch driver for three of the four gates, the gate and four or five
buffers of the tree builder's H-tree (run record R14, section 1). The flow
after release 1.1 (commits a026abb to 24cd9f8) changes the clock plan
(specification, sections 7.1 to 7.4):

- All four regional gates stand at the hub above the clock pin and see the
  clock at 0.57 ns. Root drivers beside each gate drive the long wires to
  the regions, with the trunk's rule of double width and spacing.
- flow/clock_tree.tcl builds each core_clk tree with three clkbuf_16
  stages (roots, level drivers, leaf drivers for at most 14 sinks), and the
  tree step builds only the apb_clk tree.
- The SRAM subtree has one root for each column's read and capture drivers
  and one for each side's write drivers, one stage less than before.
- Balancing pads only parts whose earliest pin lies more than 0.35 ns
  before the latest pin, and never moves that pin.
- flow/clock_scan.tcl delays scan_clk to the core_clk root so that both
  trees take it at the same mean time in the shift mode.
- The window's and the ungated branch's sink groups in the west gap and the
  read channel above it join into one group a branch, driven from the foot
  of the gap by a column driver at the hub, and the buffers of scan_clk's
  way to the apb_clk multiplexer stand along a way through the west gap
  instead of across two macros (commit beff5c2; design review, findings
  R26 and R27).

rel_13 is one `make signoff` in a fresh clone of commit 24cd9f8, started
at 04:52 UTC on 2026-12-27. Its clock report on its tree step's database
reads, at the slow corner in the func mode:

| Figure | Limit | Tree step | Global route of the report | Release 1.1 (eco_14, extracted) |
|--------|-------|-----------|----------------------------|---------------------------------|
| core_clk insertion delay | 3.5 ns | 3.370 ns | 3.454 ns | 4.006 ns |
| core_clk skew | 0.6 ns | 0.381 ns | 0.560 ns | 0.546 ns |
| Largest clock slew | 1.0 ns | 0.885 ns | 0.953 ns | 0.844 ns |
| Gate arrival | 1.5 ns | 0.569 ns | 0.569 ns | 0.550 to 1.235 ns |

The report on the global route missed in the shift mode at the slow
corner (1.141 ns of slew, 0.817 ns of skew), where the far groups' long
nets were detoured (design review, finding R26). rel_13 stopped in its
global routing stage: the incremental route after the antenna diodes
ended with GRT-0183 on one of the clock nets with the trunk's rule (run
record R14, section 7). Commit 03f0733 takes that rule off those nets for
the repairs; rel_13's build resumed at that stage with it ran through
(rel_13r). The trial cts_14c2 of commit beff5c2's flow on rel_13's
placement reads 3.275 ns and 0.333 ns at the tree step, and 3.362 ns,
0.515 ns and 0.826 ns of slew on a global route in the func mode; its
report on the global route misses the shift mode's skew at the slow corner
by 0.010 ns (runs/clock_report_cts14c2_grt.md, run record R14, section 8).

rel_15 is one `make signoff` in a fresh clone of commit beff5c2 at twelve
threads, started at 08:42 UTC on 2026-12-27. Its global routing ended with
no overflow and its detailed routing with no violation and a clean antenna
check. The clock report on its detailed route before make eco, extracted,
reads at the slow corner:

| Figure | Limit | rel_15, extracted (base route) | cts_14c2, global route |
|--------|-------|--------------------------------|------------------------|
| core_clk insertion delay | 3.5 ns | 3.549 ns (miss) | 3.362 ns |
| core_clk skew | 0.6 ns | 0.672 ns (miss) | 0.515 ns |
| Largest clock slew | 1.0 ns | 1.253 ns, 35 pins over (miss) | 0.826 ns |
| Gate arrival | 1.5 ns | 0.550 ns | 0.536 ns |

At the fast corner it passes in both modes, and in the shift mode the
apb_clk tree now takes scan_clk with the core_clk trees (means of 2.312 ns
against 2.318 to 2.366 ns at the fast corner). All 35 slow clock pins are
loads of the SRAM read roots of three macro columns and of the west write
root, which drive their loads from the hub over up to 2,900 um of routed
wire; the capture driver of bank 3, at 1.35 ns behind a 1.25 ns ramp, holds
the latest pin. make eco repairs slew on signal nets only, so these pins
stay, and rel_15 will not pass the sign-off's electrical check at the slow
corner. A repeater on each read root (trial cts_14c3) made the tree step
later on placement parasitics, which do not see that ramp, and was not
adopted (run record R14, section 9). rel_15 was stopped by hand in the
first pass of make eco at 11:58 UTC, since it could not end before these
records landed, so it has no sign-off run, views or own checks.

`make signoff` on main has not been seen to pass since release 1.1. A
build of the new flow also fails the sign-off's rebuilt check until its
own views replace release 1.1's in release/, so a release from it needs
its views committed and one more `make signoff` in a fresh clone.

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

## Status

The RTL was frozen at commit 6463df4 (specification, section 1.3), and the
repairs of run records R15, R18, R20 and R22 are its only changes since. The
die outline is 3,185.72 x 2,130.72 um (6,787,877 um2). Besides the misses above,
these items are open or limited:

- Placed cells: 91,542 with antenna diodes and without taps and fill on
  eco_14 (94,572 on eco_9) against about 38,000 in the requirements and
  38,900 planned at L = 64 in the specification (section 2). About 270 cells a lane, and about 50,000 in
  the shared logic against 17,100 planned (specification, section 2). LANES
  stays at 64, the smallest value at which four rounds end at least 2,000
  cycles before the overwrite deadline (run record R02).
- make eco holds every wire that it does not route as FIXED. The router's
  own check does not see a new wire laid on a held one (eco_12c: 6 shorts
  found by the sign-off's LVS, run record R12, section 5), so the held
  nets over new or changed cells are routed again, and the sign-off's
  routing and LVS checks are what show such shorts. Three RESET_B pins of
  the control and regenerator registers had no access point in its routing
  rounds (DRT-1231) while the wires beside them were held, so their
  neighbours stay free for the rest of the pass (run record R13).
- The clock split of make eco adds copies of clock drivers after the tree
  step, so the sink groups that the tree builder balanced are no longer
  exactly its own. Its clock report is the project's measure of the result.
- Mutant survivors: three of the last draw's 50 (29 of 30 caught, 18 of 20
  in control; survivors 10, 93 and 108, the same in run records R18 and R20,
  from the CI dry run of commit 9d1fee7), argued below to
  change no output of the whole design. The
  sign-off's proof did not settle either within its time. Regenerator base_q would
  load outside IDLE only if regen_start came while the regenerator was busy.
  The sequencer starts it once per handled burst, with a detect pass between
  two starts, which the testbench checks on the report port and the control
  unit bench checks at the start itself. The estimator's sample_i and
  chip_prev1_ok, loaded without strm_valid, differ only in a cycle after one
  without a stream word, and term_valid, two registers behind strm_valid,
  keeps the term of that cycle out of every block sum.
- The carry rule that accepts a burst deferred by the previous epoch is
  covered by the control unit bench only. At the top level only the low
  clamp of the timing at an epoch's first offset gives an R below the range
  (specification, section 4.2), and no model case reaches it.
- Detection near a burst that an epoch does not subtract (specification,
  section 4.1). In the reference model (model/stress.py, default scenes),
  with noise of 30 LSB per component, a burst 10 to 16 dB weaker whose first
  chip lies 20 to 250 chips before that of a burst of 3,000 to 9,000 LSB
  lying 20 to 150 chips beyond the last offset was missed in 4 of 120
  scenes. All four start 39 to 60 chips before the strong burst, which then
  reaches their first segments, so neither the window test nor the prefix
  test passes them. No default scene gave a false report. With 600 scenes a
  family (run record R22) the same family missed 20 weaker bursts and gave
  no false report, and the family of a weaker burst anywhere in range beside
  one beyond it missed 4 of 600. All but one of these start 24 to 70 chips
  before the strong burst.
- The prefix test half a chip from the offsets (specification, section
  4.1). For noiseless bursts and random signatures (model/half_chip.py,
  run record R22) it misses 9.63% of the bursts exactly half a chip from an
  offset and 0.50% of those 0.45 chip from one, most of them on its test of
  the first two segments against a quarter of their power. A bound of about
  3/16 there would miss 2.65%, but its adder took the synthesized design to
  46.02% of the core, over the floorplan check's 46% (syn_22b). The one
  weaker burst of the 600 masked scenes that starts more than 70 chips
  before the strong burst and is missed lies 0.512 chip from an offset. A burst 24
  dB weaker than a handled one and 6 to 250 chips from it was found in 6 of
  30 scenes, and 28 dB weaker in none, because the floor of a handled entry
  is 2^-8 of the window power at its peak.
- The prefix test's ratios are fixed (specification, section 4.1):
  THR_SCALE, which scales the window test and the pass decision, does not
  scale it, so a higher THR_SCALE does not make it stricter. A form with a
  THR_SCALE multiplier (syn_21a, run record R20) synthesized to 46.26% of
  the core, over the floorplan check's 46%. The present RTL synthesizes to
  45.995% (syn_22a, run record R22), which leaves about 310 um2 for any
  later repair.
- Estimation beside a burst that an epoch does not subtract (specification,
  section 4.2). A burst found by the prefix test alone takes its Doppler,
  timing and amplitude from its first 64 samples. In the model cases
  masked_pairs, masked_half and prefix_doppler such bursts were reported
  with Doppler errors of 45 Hz to 0.92 kHz and amplitude errors of 1.8 to
  14.3%, and left residues 12.9 to 32.9 dB below the burst. A weaker burst
  that passes the window test beside such a burst is estimated from all its
  samples, with an amplitude error of 95% and a residue 4.9 dB below it for
  the burst at 11,953.442 in masked_pairs.
- The estimator's block sums are 20 bits wide. Sixteen input samples of
  -32768 lined up with the signature's chips sum to +524,288, one above the
  largest value, and the estimate is then wrong (seen in the estimator's
  unit bench with such vectors). The unit bench's vectors stay within
  plus or minus 32,767, and no check holds the input away from -32768.
- A core reset that meets a stream request: the testbench's reset_core run
  asserts one in the cycle of the estimator's first stream request and of
  the regenerator's subtract stream request, and in the cycle on either
  side of each, each followed by a first round checked against the model
  (run record R21). With the reset line of either unit's strm_start
  removed, that run fails. The correlator's requests get no such trial.
  With its strm_start reset line removed, trials at its first request and
  at its request of group 16 (followed by a first round, or by an epoch
  with rounds off) passed with assertions off. With assertions on, the
  group 16 trials failed on the window's stream_overlap assertion, which
  the mutant runs leave out. No output that shows that fault was found,
  and it was not shown that none exists.
- Bench time: the testbench's runs took 46 s in all in the CI dry run of
  a28bc66 (66 s in that of 9364585), over the sign-off's aim of 40 s. The
  two model cases of run record R22 add about 0.74 million core cycles to
  +test=detection.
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
  1,342 s, over the aim of 20 minutes (run record R12), the last run of
  the continuous integration before the clock rework 1,308 s, and the run
  of the continuous integration after the clock rework (commit 2b9d1ac)
  1,102 s. A dry run (`.ci/run` in a fresh clone of commit 6a7154b with an
  empty HOME, on a machine otherwise idle) passed in 1,146 s. A dry run in a
  fresh clone of commit b634b64, the repaired RTL, with an empty HOME passed
  in 3,031 s while a twelve-thread flow run (rel_17) used the same machine.
- The clock rework's review (design review, R20 to R27) leaves the SRAM
  roots open: on rel_15's extracted routes the read roots of three macro
  columns and the west write root ramp 1.05 to 1.25 ns at 35 clock pins and
  set the latest pin (R20, R22). make eco repairs slew on signal nets only.
  The estimates on placement and on global routes put 0.83 to 0.89 ns on the
  same pins, so the tree step and the global-route report do not show this
  miss. The hold allowance of 0.4 ns for scan_in[7] and the APB inputs was
  derived again on the new scan_clk way (R24) and kept.
- Each session of the clock report with GLOBAL_ROUTE=1 routes globally on
  its own, and the sessions of one database differ (cts_14c2: 0.515 ns of
  skew in the func mode, 0.610 ns in the shift mode at the slow corner), so
  that report is one sample of the router's result.
- The global router treats the clock layer range (met3 to met4) as a soft
  limit: where no layer of the range has room, it lowers a clock net to
  met1 or met2, and it assigns the long nets of the trunk and the sink
  groups last. On cts_11k's global routes 89% of the level nets' met1 and
  met2 extent was pin stacks and 2.9 mm long runs on 15 nets (run record
  R12, section 2). No command of the flow's hooks makes the range hard.

## Targets and results

The figures below come from the release 1.1 build, eco_14 (commit 8867f94's
flow on route_12, RTL of commit 6463df4), unless the row names another
run. Sign-off figures are those of `signoff run signoff/bolan_rrx.toml
--record` on eco_14 (runs/signoff.csv); clock report figures are those of
scripts/clock_report.sh on its final database with OpenRCX parasitics
(runs/clock_report_eco14.md).

| Target | Specification | Measured | Run |
|--------|---------------|----------|-----|
| Detect pass, cycles | at most 10,500 | 10,463 | testbench run workload (`FIGURE pass_cycles`), present RTL |
| Epoch with four rounds and its residual, cycles | at most 56,320 | 48,550 (48,523 for release 1.1) | testbench run workload (`FIGURE epoch_cycles`), present RTL |
| LANES | 56 to 96, four rounds 2,000 cycles before the deadline | 64 | run record R02 |
| Placed standard cells | about 38,000 (requirement), 38,900 planned at L = 64 (specification, section 2) | 91,542 cells, 1,031,031 um2, with antenna diodes and without taps and fill (open) | sign-off placement |
| Cells at synthesis, buffers and ties aside | at most 114,000 | 64,690 | sign-off size |
| Die | at most 6,788,000 um2 | 3,185.72 x 2,130.72 um, 6,787,877 um2 | sign-off goals |
| Utilization | 45% at freeze | 45.0% synthesized, 50.65% routed | check_floorplan; sign-off placement |
| Testbench runs | all pass | 12 of 12 on the present RTL; gate-level on both netlists for release 1.1, not yet run on the present RTL | sign-off bench, gatesim |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 on the present RTL (survivors 10, 93 and 108, see Status) | sign-off mutants |
| Line and branch coverage | 90% | 98.3% of lines, 98.1% of branches on the present RTL | sign-off coverage |
| Proof against the RTL | every register paired | pass, 16 of 41,281 points by simulation | sign-off rtl |
| Global route overflow | 0 | 0 | route_12 |
| Detailed route violations, antennas | 0 | 0, 0 | sign-off routing, antenna |
| DRC, LVS | clean | pass, pass | sign-off drc, lvs |
| Static IR drop | at most 3% | 0.040% (0.72 mV) | sign-off ir |
| Power on the workload, typical corner | - | 140.0 mW | sign-off power |
| Setup and hold slack, both modes, all corners | at least 0 | +0.255 ns, +0.118 ns, estimates, since the macro's setup and hold checks were their typical values at every corner (the constraints now margin them, specification, section 7.3) | sign-off slack |
| Slew and capacitance | Liberty and SDC limits | none over at any corner | sign-off electrical |
| Clock slew at the typical corner, port skew | 150 ps, 0.5 ns (core_clk) and 0.75 ns (apb_clk) | 129 ps; 0.273 ns and 0.179 ns | sign-off clocks |
| Release views equal to the build | equal | 5 of 5 | sign-off rebuilt |
| Hand-off views read back | within 1% or 5 ps | pass at three corners | make handoff-readback |
| Scan flush, eight chains | pass | pass: seven chains of 1,891 to 1,892 flops and one of 87 | scripts/scan_flush.py on the final database |
| No unknown control output after reset | pass | pass | scripts/reset_xcheck.py on the final database |
| Gate arrival, slow | at most 1.5 ns | 0.550 to 1.235 ns | clock report |
| Insertion delay, slow | at most 3.5 ns | 4.006 ns (open) | clock report |
| Skew, core_clk and apb_clk, slow | 0.6 and 0.8 ns | 0.546 ns and 0.292 ns | clock report |
| Clock slew, every clock input pin | at most 1.0 ns | 0.844 ns at the slow corner | clock report |
| core_clk flops behind a regional gate | at least 85% | 96.1% | clock report |
| Enable slack and depth | positive, at most 3 gates | 7.415 ns, 0 gates | clock report |
| Sign-off in both modes at all corners | SIGNOFF PASS | SIGNOFF PASS with --record (30 passed) and with --release (31 passed) | eco_14 |

## Layout of the repository

| Folder | Contents |
|--------|----------|
| rtl/ | SystemVerilog, one module per file; generated constant packages carry their generator's name |
| model/ | bit-accurate Python model, coefficient generators and the case writer |
| tests/cases/ | the model's cases for the testbench (generated by model/make_cases.py) |
| tb/ | top-level testbench; tb/unit/ holds the unit benches, tb/figures/ the harness of the round figures |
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
| `make round-figures` | the testbench's workload run with the phase lengths of every round, which the round budget of the specification (sections 5.3 and 5.4) quotes; it fails unless an epoch ran four complete rounds |
| `make cts`, `make route`, `make finish` | the flow through the clock tree, routing, and fill and GDS |
| `make eco` | the repair on the final database with extracted wires, as the variant eco, in up to ECO_PASSES (3) passes that route only the nets they change; its final database and GDS are what the views, checks and sign-off read, and `make signoff` runs it |
| `make handoff` | GDS, abstract LEF, netlist, SPEF and Liberty at the slow, typical and fast corners, stand-alone SDC for each mode and corner, and the pin table, under build/handoff/ |
| `make release-views` | copies the LEF, the three Liberty files and the pin table from build/handoff/ to release/ |
| `make handoff-readback` | reads each view back in a fresh session against the final database, and fails on any disagreement |
| `make checks` | the own checks on the final database: clock report, scan flush, reset X-check, utilization |
| `make signoff` | from a clean tree to GDS, `make eco` and the views, then their read-back, `signoff run --record` and `make checks` (hours, outside CI) |

`build/` may be a link to a cache folder; every result in it is rebuilt from
the committed files.
