..
   ----------------------------------------------------------------------------
   README.rst
   Table of the flow runs of bolan_rrx
   ----------------------------------------------------------------------------

==============================================
Runs
==============================================

Every run below is at LANES = 64, with the slow corner (ss, 1.60 V, 100 C),
scan flops, clock gates, 5% derates and 0.35 ns uncertainty in. Placement
figures use ideal clocks and estimated wires, clock tree figures the built
tree with placement parasitics, and global route figures the router's
parasitics after the flow's repair. The area is the standard cell
area, taps aside, and the utilization counts cells, taps and macros over the
core. A dash marks a figure that was not measured.

=========  ============================  ========================  ================  ========  =========  ========  ========  ===  ====================
Run        RTL                           Change                    Stage             WNS       TNS        Hold      Overflow  DRC  Area
=========  ============================  ========================  ================  ========  =========  ========  ========  ===  ====================
place_1    34b39f5 with working changes  first flow                global placement  -         -          -         -         -    stalled in repair
place_2    as place_1                    scan_en joined after gpl  placement         +0.86 ns  0          +0.12 ns  -         -    977,050 um2, 48.4%
place_3    as place_1                    ABC speed script          placement         -3.28 ns  -38.09 ns  -         -         -    1,020,753 um2
place_4    dccde5c                       as place_2                placement         +1.24 ns  0          +0.12 ns  -         -    984,920 um2, 48.4%
place_5    dccde5c                       column pitch              placement         +0.74 ns  0          -         -         -    984,678 um2, 48.4%
place_6    dccde5c                       correlator fence          placement         -1.27 ns  -15.22 ns  -         -         -    1,006,522 um2, 48.7%
place_7    1005df4                       stock full-adder map      placement         -7.89 ns  -1,153 ns  +0.47 ns  -         -    831,640 um2, 47%
place_8    1005df4                       full adders in lanes      placement         -2.65 ns  -163 ns    +0.39 ns  -         -    857,032 um2, 47%
place_9    191c560                       pipelined RTL             placement         -2.24 ns  -37.38 ns  +0.58 ns  -         -    936,406 um2, 47%
place_10   191c560 (6fbc9fa flow)        unit regions              placement         -0.71 ns  -3.73 ns   +0.57 ns  -         -    884,597 um2, 47%
place_11   6463df4                       NCO and squarer stages    placement         -0.08 ns  -0.15 ns   +0.55 ns  -         -    897,203 um2, 48%
cts_2      6463df4 (284cb27 flow)        trunk, trees, padding     clock tree        -0.12 ns  -0.4 ns    met       -         -    331 hold buffers
route_1    as cts_2                      adjustments .60 to .15    global route      -         -          -         > 20,000  -    stopped
route_2    as cts_2                      adjustments .45 to .10    global route      -         -          -         25,699    -    stopped
cts_3      6463df4 (24924f0 flow)        gaps 80/200/80, subtrees  clock tree        -         -          -         -         -    -
route_3    as cts_3                      congestion allowed        global route      -0.26 ns  -5.4 ns    met       84        -    stopped (GRT-0232)
route_4    as cts_3, this record         3 rounds in antenna step  global route      -0.26 ns  -5.4 ns    met       84        -    stopped (GRT-0232)
route_5    6463df4 (803cd6e flow)        pin edges, met3 reserve   sign-off          -0.22 ns  -0.30 ns   -0.23 ns  0         0    986,058 um2, 50.0%
route_6    6463df4 (28d726d flow)        clock budget, margins     sign-off          +0.24 ns  0          +0.07 ns  0         0    1,027,757 um2, 50.6%
cts_7a     6463df4 (clone of 936ef9a)    leaf copies, one round    clock tree        -         -          -         -         -    25 register pins over 0.15 ns
cts_7b     as cts_7a                     copies, three rounds      clock tree        -         -          -         -         -    0 over, window 0.2 ns later
cts_7c     as cts_7a                     moves on upper levels     clock tree        -         -          -         -         -    5 over, skew 0.575 ns
route_7    6463df4 (f8f7a2f flow)        cts_7c, five rounds       sign-off          +0.37 ns  0          +0.03 ns  0         0    1,034,274 um2, 50.7%
cts_8a     6463df4 (clone of 936ef9a)    repeaters, every net      clock tree        -         -          -         -         -    stopped, free branch 4.80 ns
cts_8b     as cts_8a                     four loads, all moved     clock tree        -         -          -         -         -    latest 4.65 ns, skew 0.584 ns
cts_8c     as cts_8a                     over 500 um, apb left     clock tree        -         -          -         -         -    stopped, free branch 4.64 ns
cts_8e     as cts_8a                     far loads only            clock tree        -         -          -         -         -    latest 4.47 ns, skew 0.596 ns
grt_8      as route_7 (6756d7d flow)     repair after diodes       global route      -         -          -         0         -    stopped (EST-0104)
grt_8b     as route_8                    second pass, global RC    global route      -         -          -         0         -    71 slew pins (251 before)
route_8    6463df4 (9c3581d flow)        cts_8e, make signoff      sign-off          +0.07 ns  0          +0.03 ns  0         0    1,045,370 um2, 50.9%
eco_8a     as route_8 (9bd87ae flow)     make eco, upsize, split   ECO route         -         -          -         -         -    stopped (segfault)
eco_8b     as eco_8a                     ANTENNA_N gaps closed     ECO route         -         -          -         -         0    stopped, trunk rerouted
eco_8c     as eco_8a                     trunk as special nets     ECO route         -         -          -         -         0    stopped (DRT-0300)
eco_8      route_8 (9bd87ae flow)        trunk wires FIXED         sign-off --only   +0.11 ns  0          +0.03 ns  0         0    35 slew pins (373 before)
eco_8r2    as eco_8 (b2aa032 flow)       second pass of make eco   ECO route         -         -          -         -         -    cut in its route
eco_9      6463df4 (b2aa032 flow)        release by make signoff   sign-off          +0.11 ns  0          +0.03 ns  0         0    1,045,753 um2, 50.9%
route_11   6463df4 (9aaf6e9 flow)        route_8 again             see R11           -         -          -         -         -    base of the trials
cts_11a    as route_11                   route_8's tree step       clock tree        -         -          -         -         -    latest 4.47 ns, skew 0.596 ns
cts_11b    as cts_11a                    clkbuf_16, char. 0.35 ns  clock tree        -         -          -         -         -    same tree as cts_11a
cts_11c    as cts_11a                    char. slew 0.6 ns         clock tree        -         -          -         -         -    same tree as cts_11a
cts_11d    as cts_11a                    clusters 30, 100 um       clock tree        -         -          -         -         -    correlator 3.75 ns unpadded
cts_11e    as cts_11a (working flow)     window groups at centres  tree builder      -         -          -         -         -    window 6.32 ns unpadded
cts_11g    as cts_11a (working flow)     groups fixed at the gate  tree builder      -         -          -         -         -    window 3.90 ns unpadded
cts_11h    as cts_11a (working flow)     ungated groups, columns   tree builder      -         -          -         -         -    window 3.73, ungated 2.91 ns
place_11e  6463df4 (working flow)        regions equal density     clock tree        -         -          -         -         -    stopped, est 4.09 ns unpadded
place_11f  6463df4 (working flow)        regions 48%               global route      -         -          -         0         -    crowded tiles 32 to 4
place_11g  6463df4 (working flow)        hub above the pin         clock tree        -         -          -         -         -    latest 4.34 ns, skew 0.517 ns
cts_11i    as place_11g (working flow)   hub rows searched         tree builder      -         -          -         -         -    multiplexer 0.51 ns again
place_11h  6463df4 (0b26f3e flow)        leaf window 0.35 ns       clock tree        -         -          -         0         -    latest 4.31 ns, skew 0.254 ns
cts_11j    as place_11h (working flow)   no far-load repeaters     clock tree        -         -          -         -         -    latest 4.29 ns, slew 1.57 ns
cts_11k    as place_11h (working flow)   split guard at 0.45 ns    clock tree        -         -          -         -         -    latest 3.92 ns, skew 0.474 ns
place_11i  6463df4 (d90fe9a flow)        the flow of cts_11k       clock tree        -         -          -         -         -    equal to cts_11k
eco_11     route_11 (67fec17 flow)       held wires, freed nets    ECO route         -         -          -         -         41   stopped (FLW-0995)
route_12   6463df4 (4b0545f flow)        regions 48%, sink groups  route             -         -          -         0         0    187 slew pins before make eco
eco_12t    route_11 (working flow)       nets near violations      ECO route         -         -          -         -         90   stopped by hand
eco_12u    route_11 (working flow)       room check for upsizing   ECO route         -         -          -         -         22   stopped by hand
eco_12a    route_12 (b987000 flow)       the two changes above     ECO route         -         -          -         -         0    stopped (FLW-0995), 104 nets
eco_12b    route_12 (135300e flow)       diodes between rounds     ECO, 2 passes     -         -          -         -         0    2 port slew pins, stopped
eco_12c    route_12 (958cacc flow)       output ports searched     sign-off          +0.25 ns  0          +0.12 ns  0         6    shorts under split buffers
eco_12     route_12 (3a9e35d flow)       held nets over new cells  ECO route         -         -          -         -         12   stopped (FLW-0995)
eco_13     route_12 (9a863ec flow)       rounds keep their wires   sign-off --only   +0.25 ns  0          +0.12 ns  -         0    skew 0.634 ns, pass 1
eco_14     route_12 (8867f94 flow)       buffer for early sinks    sign-off          +0.25 ns  0          +0.12 ns  0         0    1,031,031 um2, 50.6%
rel_11     6463df4 (8867f94 flow)        release by make signoff   sign-off          +0.25 ns  0          +0.12 ns  0         0    equal to eco_14
cts_14t0   route_12's placement          route_12's tree step      clock tree        -         -          -         -         -    latest 3.74 ns unpadded
cts_14t2   as cts_14t0                   buffer distance 400 um    clock tree        -         -          -         -         -    latest 3.74 ns unpadded
cts_14n1   as cts_14t0                   own three-stage trees     clock tree        -         -          -         -         -    latest 3.68 ns unpadded
cts_14h1   as cts_14t0                   gates at the hub          clock tree        -         -          -         -         -    3.39 ns, slew 1.01 ns
cts_14w2   as cts_14t0                   SRAM column roots         clock tree        -         -          -         -         -    latest 3.38 ns unpadded
cts_14b    as cts_14w2                   balancing to latest pin   clock tree        -         -          -         -         -    3.34 ns, skew 0.43 ns
rel_12     6463df4 (719cace flow)        gates at hub, own trees   global route      -         -          -         -         -    stopped, latest 3.86 ns
rel_13     6463df4 (24cd9f8 flow)        rule on root nets         global route      -         -          -         12        -    stopped (GRT-0183)
rel_14     6463df4 (2b9d1ac flow)        rule off for antenna      global route      -         -          -         -         -    stopped for rel_15
rel_13r    rel_13's tree step (03f0733)  rule off for antenna      detailed route    -         -          -         -         -    stopped by hand
cts_14c1   rel_13's placement            far groups, scan way      clock tree        -         -          -         -         -    3.385 ns, shift miss
cts_14c2   as cts_14c1 (beff5c2 flow)    far groups joined         clock tree        -         -          -         -         -    3.362 ns, shift 0.610
rel_15     6463df4 (beff5c2 flow)        far groups, scan way      route, extracted  -         -          -         0         0    3.549 ns, stopped in eco
cts_14c3   as cts_14c1 (working flow)    SRAM root repeaters       clock tree        -         -          -         -         -    latest 3.54 ns, not adopted
place_16a  280c068 (0ff6997 SDC)         SRAM check margins        placement         +0.15 ns  0          +0.50 ns  -         -    44.98% synthesized
rel_16     96e49cb                       repairs of R15            placement         -1.14 ns  -10.81 ns  +0.68 ns  -         -    stopped in the tree step
rel_17     da44079                       estimator adders          placement         +0.00 ns  0          +0.46 ns  -         -    45.62% synthesized
rel_17     as rel_17                     as rel_17                 global route      -         -          -         22        -    stopped, clock rules off
grt_17a    rel_17's tree step            trunk width, no spacing   global route      -         -          -         9         -    not adopted
grt_17b    rel_17's tree step            met1 0.40                 global route      -         -          -         -         -    stopped, rule off
grt_17c    rel_17's tree step            met1 0.35                 global route      -         -          -         0         -    adopted (36be329)
grt_17d    rel_17's tree step            met1 0.35, band 0.45      global route      -         -          -         0         -    not routed further
rel_18     da44079 (36be329 flow)        met1 0.35                 route, extracted  +0.09 ns  -          -0.19 ns  0         -    3.318 ns, in make eco
rel_19     99c8f8d                       rebuild of rel_18         route, extracted  +0.09 ns  -          -0.19 ns  0         -    equal to rel_18, in eco
rel_20a    0cd088b                       spread detection          floorplan         -         -          -         -         -    FLW-0924, 47.5% synth.
rel_20b    ab3d0b0                       shared window power       clock tree        -0.12 ns  -          -         -         -    45.92% synthesized
rel_20     916a71c                       digit product register    clock tree        +0.00 ns  -          -         -         -    45.84% synth., in grt
syn_21a    c7e87cd with working changes  prefix test, first form   synthesis         -         -          -         -         -    46.26% synthesized
syn_21b    c7e87cd with working changes  block prefix powers       synthesis         -         -          -         -         -    46.002% synthesized
syn_21c    c7e87cd with working changes  per-lane prefix spans     synthesis         -         -          -         -         -    45.98% synthesized
syn_21d    c7e87cd with working changes  spans registered          synthesis         -         -          -         -         -    45.99% synthesized
rel_21     9d1fee7                       prefix test               placement         +0.17 ns  0          -         -         -    49.9% placed
rel_21     as rel_21                     as rel_21                 clock tree        +0.02 ns  -          -         -         -    496 hold buffers
rel_21     as rel_21                     as rel_21                 global route      -         -          -         0         -    one clock rule off
rel_21     as rel_21                     as rel_21                 detailed route    -         -          -         -         -    6,423 at 4th iter.
syn_22a    de5debf with working changes  first bound 5/32          synthesis         -         -          -         -         -    45.995% synthesized
syn_22b    de5debf with working changes  and second bound 3/16     synthesis         -         -          -         -         -    46.02% synthesized
place_22   a28bc66                       CI dry run's placement    placement         -1.86 ns  -6.82 ns   -         -         -    49.9% placed
cts_22     place_22, 8 threads           tree step                 clock tree        -0.13 ns  -          -         -         -    498 hold buffers
g1         a28bc66, add in the units     threshold add moved       synthesis         -         -          -         -         -    46.02% synthesized
g3         a28bc66, de5debf correlator   first bound a quarter     placement         +0.06 ns  0          -         -         -    45.98% synthesized
rel_22     a28bc66                       prefix bound and Doppler  clock tree        -0.13 ns  -          -         -         -    498 hold buffers
grt_22     cts_22, 5 threads             global route trial        global route      -         -          -         94        -    trunk rule off 5 nets
g3         as g3, 9 threads              tree step                 clock tree        +0.01 ns  -          -         -         -    452 hold buffers
g3         as g3, 9 threads              global route              global route      -         -          -         0         -    7.72 m, rules kept
=========  ============================  ========================  ================  ========  =========  ========  ========  ===  ====================

place_7  to place_10 were timed with the project's own script on the placed
database (placement parasitics, func.sdc, slow corner only); their hold
column is the worst hold slack at the slow corner with ideal clocks. The
records are scan_enable_fanout.rst (place_1 and place_2),
synthesis_mapping.rst (place_2 and place_3) and first_placement.rst
(place_4 to place_6). place_2 failed the flow's own check on 32 unconstrained
endpoints (u_est cos_hold and sin_hold, whose NCO inputs were still open in
that RTL), and its figures were read with the check left out.
place_units.png shows place_6. r01_synthesis_mapping.rst covers the adder
mapping (place_7 and place_8), r02_lanes_and_first_placement.rst the choice of
LANES and place_8, and r03_pipelines_and_regions.rst place_9 to place_11.
layout_placed.png shows place_11 (correlator red, estimator blue,
regenerator green, window orange, control purple, bridge brown, macros grey).
r04_clock_tree_and_routing.rst covers cts_2 to route_4: the trunk stages,
the branch, subtree and leaf balancing, the overflow in the macro gaps and
the congestion left at the macro read pins. r05_routing_and_signoff.rst
covers route_5: the macro rows against the gcell lines, global and detailed
routing, the first whole sign-off (signoff_route5.txt, signoff.csv), the
clock tree after routing (clock_report_route5.md) and the repair on the
routed database. Its WNS, TNS and hold are the sign-off's worst over both
modes and all three corners, with OpenRCX parasitics; the hold figure is
from the shift mode. r06_closure.rst covers route_6: the register pairing
of the proof against the RTL, the clock tree built to a budget with the
trial trees that chose it, the scan and test-mode nets, the repair margins
and corners, the second whole sign-off (signoff_route6.txt, signoff.csv),
the clock report (clock_report_route6.md) and the trial of the repair on
the routed database. r07_release.rst covers the release build route_7:
the split clock leaves with the tree-stage trials cts_7a to cts_7c (figures
at the slow corner on placement parasitics, clock gates left out), routing,
the sign-off (signoff_route7.txt, signoff.csv), the clock report
(clock_report_route7.md), the hand-off views and the repair on the final
database. layout_routed.png shows route_7. r08_clean_build.rst covers
route_8, the first build by one make signoff: the repeaters on far clock
level nets with the tree-stage trials cts_8a to cts_8e (figures at the slow
corner on placement parasitics), the repair after the antenna diodes with
the global-routing trials grt_8 and grt_8b (slew pins at the slow corner on
the router's parasitics), the sign-off (signoff_route8.txt, signoff.csv)
and the clock report (clock_report_route8.md). layout_route8.png shows
route_8. r09_eco.rst covers make eco, the repair on the final
database as a stage of the flow: the trials eco_8a to eco_8c, eco_8 and
its sign-off (electrical, slack, clocks, routing and antenna with --only;
the run with --record was cut when the machine stopped), the clock report
(clock_report_eco8.md) and the cut trial eco_8r2. layout_eco8.png shows
eco_8, and eco_9 byte for byte. r10_release.rst covers eco_9, the release
1.0 build by one make signoff from a clean clone (route_9 and make eco):
its stage times, its equality with route_8 and eco_8, the sign-off with
--record (signoff.csv) and with --release (signoff_eco9.txt), the views
and their read-back, and the clock report (clock_report_eco9.md).
r11_closure.rst covers the runs after release 1.0: route_11, which built
route_8 again as the base of the trials, the tree-step trials
cts_11a to cts_11k (figures at the slow corner on placement parasitics;
"unpadded" is the latest pin before balancing, and the tree builder alone
ran without balancing or repair), the floorplan trials place_11e to
place_11i with the region sizes and the crowded tiles of the global routes,
the clock reports of place_11h at the tree step and on global routes of
its own (clock_report_place11h_cts.md and clock_report_place11h_grt.md),
and the held ECO route. r12_build.rst covers route_12, the first build
of that flow (its tree step, shift-mode hold and stage times), the cause of
the clock level nets on met1 and met2, the trials eco_12t and eco_12u of
make eco on route_11 (violations at the end of their routing rounds), the
runs eco_12a to eco_12 of make eco on route_12, the sign-off of eco_12c
(its DRC column counts its shorts, and its DRC check was not reached) and
its clock slew at the typical corner. clock_report_route12_cts.md and
clock_report_route12_grt.md are route_12's clock reports at the tree step
and on a global route of the report's own session, and
clock_report_eco12c.md is eco_12c's, with OpenRCX parasitics; each lists
the clock wire length by layer. layout_eco12c.png shows eco_12c.
r13_release.rst covers make eco with routing rounds that keep their wires
(eco_13, whose sign-off ran with --only on antenna, electrical, slack,
routing, clocks and LVS), the clock leaf split for the typical corner's
clock slew and the buffer for early core_clk sinks, and eco_14, the
release 1.1 build: its sign-off with --record (signoff.csv) and with
--release (signoff_eco14.txt), the views and their read-back, the own
checks and the clock report (clock_report_eco14.md), and rel_11, one make
signoff in a fresh clone whose final database is eco_14's. layout_eco14.png
shows eco_14.
r14_clock_trees.rst covers the clock rework after release 1.1: the stage
delays of eco_14's latest path, the tree-step trials cts_14t0 to cts_14b on
route_12's placement (tree builder settings, the flow's own three-stage
trees, the gates at the hub, the SRAM subtree's roots and the balancing to
the latest pin), the scan clock delay, rel_12's tree step and global routes
with and without the trunk's rule on the long root nets, rel_13, and
(section 8) the far sink groups and scan_clk's way to the apb_clk
multiplexer with the trials cts_14c1 and cts_14c2 on rel_13's placement.
clock_report_rel13_cts.md and clock_report_rel13_grt.md are rel_13's clock
reports at the tree step and on a global route of the report's own
session, and clock_report_cts14c2_cts.md and clock_report_cts14c2_grt.md
cts_14c2's. clock_report_rel15_route.md is the clock report on rel_15's
detailed route before make eco (extracted), and layout_rel15_route.png
shows that database (its finish stage's 6_final.odb, drawn by
scripts/layout_dump.tcl and scripts/layout_picture.py; colours as in
layout_eco14.png).
r15_repairs.rst covers the repairs of the RTL and the constraints after
the RTL freeze: their causes, mends and tests, and the placements of
place_16a (commit 280c068's RTL with the SRAM check margins, in the flow
up to placement alone), rel_16 and rel_17, both started as `make signoff`
in a fresh clone, rel_17's global route, and the trial grt_17a of a global
route without the trunk rule's spacing. r16_layout.rst covers the
global route trials grt_17b to grt_17d and rel_18, whose clock report on
the finish stage before make eco (extracted) is clock_report_rel18_route.md
and whose layout is layout_rel18_route.png; its route row gives make eco's
own measurement before its repair. r17_rebuild.rst covers rel_19, a
rebuild of the same layout that repeated rel_18 to the end of detailed
routing, the first pass of its make eco, and sign-off checks on its finish
stage. r18_detection.rst covers the detection change that rel_20a
to rel_20 lay out, and r19_layout.rst those layouts; rel_20b's WNS is the
tree step's after its repair (placement parasitics). r20_prefix.rst covers
the prefix test and the syntheses syn_21a to syn_21d of its forms, each a
`make synth` of the working tree in a clone of its own; syn_21d is the
committed RTL. It also covers the first stages of rel_21, a `make signoff`
of that RTL; its clock tree WNS is the stage's after its repair, and its
detailed route row gives the router's violation count after its fourth
iteration; the session ended the run in its fifth. layout_rel21_grt.png shows
rel_21's global route database. The placement figures come from
OpenSTA on 3_place.odb at the slow corner with placement parasitics.
r21_reset_requests.rst covers the testbench's core resets at stream
requests and its probe runs; it has no flow run.
r22_half_chip.rst covers the prefix test's first bound and the Doppler
estimate of a prefix peak, the syntheses syn_22a (the committed RTL) and
syn_22b, each a `make synth` of the working tree in a clone of its own, the
placement of the CI dry run of a28bc66 (place_22) and the tree step run on
it (cts_22), the trials g1 and g3, each a `make place` in a clone of its
own, rel_22, whose tree step ended with cts_22's database, and the global
route trial grt_22 on that database; layout_cts22.png shows it.
