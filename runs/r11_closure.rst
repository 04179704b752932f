..
   ----------------------------------------------------------------------------
   r11_closure.rst
   Run record: clock budget, sink groups, regions and the held ECO route
   ----------------------------------------------------------------------------

#######################################################################
R11 Clock budget, sink groups, regions and the held ECO route
#######################################################################

This record covers the trials that followed release 1.0 (run eco_9, run
record R10), at twelve threads for the builds and two to four for the
trials. route_11 is route_8 built again from commit 9aaf6e9 in a clone of
its own, to give the trials a placement and the repair stage a routed
database. The trials of the tree step ran on route_11's placement, which
is route_8's: cts_11a reproduced route_8's tree step (section 1). The
trials of the floorplan ran from route_11's synthesized netlist with the
flow files of the working tree. No build of the whole level ran on the
flow that this record leaves on main.

1 The tree of route_8, stage by stage
=====================================

cts_11a ran the tree step of route_8's flow on route_11's placement. Its
branch statistics before balancing equal those of route_8's own log, and
its clock report at the tree step (placement parasitics, derated, slow
corner) lies 0.0 to 0.5 ns under eco_9's extracted one:

==========================  ==================  ==================  ==========
Region                      cts_11a, tree step  eco_9, extracted    growth
==========================  ==================  ==================  ==========
correlator                  3.993 / 4.095       4.043 / 4.198       +0.10 ns
window                      4.045 / 4.469       4.128 / 4.949       +0.48 ns
estimator and regenerator   3.970 / 4.071       4.197 / 4.459       +0.39 ns
control                     3.980 / 4.087       3.933 / 4.077       -0.01 ns
ungated                     3.968 / 4.257       4.056 / 4.563       +0.31 ns
==========================  ==================  ==================  ==========

(mean / latest pin, ns; growth of the latest pin)

A script that walks back from the latest pin of each unit printed every
stage with its delay, fanout and wire span. The correlator's path is the
root multiplexer (0.51 ns), the gate (0.42 ns), two balancing clkbuf_2 cells
(0.40 ns), the tree's root (0.42 ns, 706 um), levels 1, 3 and 6 of the
H-tree (0.53, 0.55 and 0.45 ns), two more balancing cells (0.47 ns) and the
leaf (0.29 ns). The estimator's is the multiplexer, the branch buffer
(0.64 ns over 1,182 um), the gate (0.49 ns), the root (0.49 ns), two
levels (0.59 and 0.47 ns), two balancing cells (0.53 ns) and the leaf. The
window's latest pin came through a level buffer of the window tree that
stood in the band at (1720, 239), 0.62 ns over 1,270 um of wire up to the
repeater of clock_repeat.tcl in the channel, and that repeater's own 0.75
ns over 1,115 um. The balancing then padded every other region up to that
pin: 2,000 clkbuf_2 cells in the leaf rounds alone.

2 Tree settings
===============

=================================================  ===========  =========  ==========  ========
Trial (latest pin before balancing)                correlator   estimator  window      ungated
=================================================  ===========  =========  ==========  ========
cts_11a, route_8's settings                        3.54 ns      3.71 ns    4.46 ns     3.91 ns
cts_11b, clkbuf_16 only, characterization 0.35 ns  3.54 ns      3.71 ns    4.46 ns     3.91 ns
cts_11c, characterization slew 0.6 ns              3.54 ns      3.71 ns    4.46 ns     3.91 ns
cts_11d, clusters of 30 sinks, 100 um              3.75 ns      3.74 ns    4.27 ns     4.10 ns
=================================================  ===========  =========  ==========  ========

cts_11b and cts_11c gave the same tree as cts_11a to the last buffer. The
tree builder's log shows why: it already characterizes and uses clkbuf_16
alone (CTS-0049, CTS-0051), and it sizes its H-tree from the sink clusters
(CTS-0019, 584 clusters and six branching levels for the correlator), so
configure_cts_characterization -max_slew only changes the range of its
tables. Larger clusters made the correlator 0.2 ns later. None was kept.

3 Sink groups
=============

The window's and the ungated branch's sinks are now split into groups by row
and by the nearest gap of the south macro row, and the tree step builds a
tree for each group (flow/clock_trunk.tcl, specification section 7.4).
These trials ran the trunk script and the tree builder alone, with no
balancing or repair, and were judged by the clock report on placement
parasitics:

==================================================  =======  =====  ========  ======  =======
Trial, latest pin per tree (ns)                     corr     est    window    ctl     ungated
==================================================  =======  =====  ========  ======  =======
cts_11e, window groups placed at their centres      3.54     3.71   6.32      3.52    3.91
cts_11g, window groups fixed beside the gate        3.54     3.71   3.90      3.52    3.61
cts_11h, and ungated groups and SRAM read columns   3.54     3.71   3.73      3.52    2.91
==================================================  =======  =====  ========  ======  =======

In cts_11e the tree step had moved each group's driver from where the
trunk script put it to the centre of the group, so the window gate, a
sdlclkp_4, drove 1,593 um of wire to eight loads in 2.34 ns. The drivers
are now fixed beside the gate. After the groups, the window's latest pin
was a capture register of bank 3 behind clock_sram_read_east, which drove
16 loads over 1,300 um in 0.81 ns; one read driver for each column of
macros took 0.74 ns. The window and ungated trees no longer set the block's
latest pin. The estimator and regenerator do, at 3.71 ns before balancing,
against the 3.1 ns that specification section 7.2 derives as the gate for
detailed routing.

4 Regions
=========

The global routes of cts_11a's database (global_route with the flow's
layer adjustments, route guides binned into tiles of 50 um) show the
crowding: summed over met1 and met2, the guide area in a tile of the
estimator and regenerator region reached 38.9 times the tile's area (90th
percentile 31.4) against 31.9 (25.7) in the correlator, and 29 of the
block's 32 tiles above 30 lay in that region. Its units filled 57% of it,
the correlator 47% of its own and control 16%.

=============================================  ==========  ==========  ==========  ============
Trial                                          control     correlator  estimation  tiles > 30
=============================================  ==========  ==========  ==========  ============
cts_11a, 783 / 1,600 / 783 um                  16%         47%         57%         32 (29 est)
place_11e, equal density, 301 / 1,804 / 1,060  42%         42%         42%         -
place_11f, 48%, 668 / 1,573 / 924 um           19%         48%         48%         4 (3 est)
=============================================  ==========  ==========  ==========  ============

place_11e put the correlator's middle, and with it the clock hub, 380 um
west of the clock pin. At its tree step every region came 0.2 to 0.3 ns
later than in cts_11a (correlator 3.79 ns, estimator 4.09 ns before
balancing), and it was stopped. place_11f, at 48% for the correlator and the
estimator and regenerator, put that middle 125 um west of the pin, and
cleared the crowding: the estimator's region reached 32.0 (90th percentile
27.0). Its tree step, with the hub at the correlator's middle, was 0.25 to
0.3 ns later than cts_11a's in the correlator and estimator. The hub now
stays above the clock pin, 125 um east of the correlator's middle
(flow/clock_taps.tcl).

5 The tree step of the new flow
===============================

place_11g ran the floorplan, placement and tree step with the 48% regions,
the hub above the pin and the sink groups. Its trunk script found the hub
row full once placed, and put the branch drivers 84 to 132 um from the hub,
on the wrong side for the control branch: the root multiplexer's net grew
from 371 to 531 um and the multiplexer from 0.51 to 0.58 ns. place_fixed
now searches six rows either side of the target (flow/clock_place.tcl), and
on place_11g's placement the drivers then stood within 23 um of the hub and
the multiplexer took 0.51 ns again (trial cts_11i, the tree builder alone).
place_11h ran the whole of commit 9057569's flow through the tree step,
with the leaf balancing window narrowed from 0.45 to 0.35 ns, since the
spread grew by up to 0.2 ns from the tree step to extraction on route_8.

Clock report at the tree step (placement parasitics, derated, slow corner,
func mode; mean / latest pin in ns):

=========================  =============  ===============  ==============  =============
Region                     cts_11a        place_11g        place_11h       cts_11k
=========================  =============  ===============  ==============  =============
correlator                 3.993 / 4.095  4.042 / 4.235    4.169 / 4.265   3.773 / 3.920
window                     4.045 / 4.469  4.062 / 4.220    4.183 / 4.288   3.625 / 3.737
estimator and regenerator  3.970 / 4.071  4.002 / 4.056    4.185 / 4.314   3.690 / 3.739
control                    3.980 / 4.087  4.053 / 4.134    4.156 / 4.218   3.733 / 3.806
ungated                    3.968 / 4.257  4.104 / 4.341    4.199 / 4.308   3.680 / 3.837
insertion, skew            4.469, 0.596   4.341, 0.517     4.314, 0.254    3.920, 0.474
largest clock slew         0.801          1.338, 152 over  1.377, 55 over  0.603
balancing cells            2,016          57               2,251           46
=========================  =============  ===============  ==============  =============

place_11g and place_11h broke the clock slew limit at the tree step, which
route_8's flow met: clock_split.tcl, which gives a leaf net with slow
register pins parallel copies of its driver, had split 183 nets in up to
five rounds, and the copies of copies of a level driver (such as
clkbuf_3_5_0_clock_apb_entry_net_split1_1) hung on a parent net whose wire
then reached all of them. A copy also made a window subtree 0.5 ns late,
to which the balancing padded the other regions: 2,251 cells in
place_11h. Without clock_repeat.tcl (trial cts_11j on place_11h's
placement) the latest pin fell only to 4.288 ns and the slew rose to 1.566
ns (127 pins over), since the one net it served, the root of a strip group
with far loads, then drove them itself. clock_split.tcl now leaves a driver
whose input ramps over 0.45 ns uncopied; on place_11h's placement (cts_11k)
it then split 44 nets instead of 183, every clock pin stayed under 0.61 ns,
the balancing needed 46 cells, and the latest pin came to 3.920 ns with a
skew of 0.474 ns. place_11i ran commit d90fe9a's flow from the synthesized
netlist through the tree step at three threads and gave cts_11k's figures
exactly (3.920 ns, 0.474 ns, 46 balancing cells, 0.603 ns of clock slew).
Against route_8's tree step that is 0.55 ns earlier and
0.12 ns tighter, but still 0.8 ns over the insertion gate and 0.07 ns over
the skew gate of specification section 7.2.

The clock report also ran on place_11h's tree step with a global route of
its own (GLOBAL_ROUTE=1, the flow's layer capacities; asked to estimate from
the flow's route guides instead, the router refuses with GRT-0008 and the
report ends INCOMPLETE, as it did on a first attempt). On the global routes
the latest pin read 4.399 ns, 0.09 ns over the placement estimate, and the
skew 0.442 ns (0.254 ns). On cts_11k's global routes the latest pin read
3.819 ns, 0.10 ns under its placement estimate, the skew 0.448 ns and the
largest clock slew 0.72 ns. runs/clock_report_place11h_cts.md,
runs/clock_report_place11h_grt.md, runs/clock_report_cts11k_cts.md and
runs/clock_report_cts11k_grt.md hold the four reports. No detailed routing of
place_11h or cts_11k was started, since both miss the insertion gate of
section 7.2 by 0.8 ns or more.

In the shift mode the core_clk tree of cts_11k sees scan_clk 0.27 ns
earlier than cts_11a's at its mean (5.75 against 6.02 ns) and the apb_clk
tree 0.21 ns later (6.11 against 5.90 ns), so the apb_clk tree now lies
0.36 ns after the core_clk tree where cts_11a's lay 0.12 ns before it.
shift.sdc times the scan-clocked ports from the mean scan_clk arrival of
both trees, and run record R06 traced a shift-mode hold miss at scan_in[7]
to such an offset. The hold at scan_in and the APB inputs in the shift mode
has not been timed on this flow, and the flow's hold margin for them has
not been derived again; a build of this flow must check them first.

6 Clock level nets on met1 and met2
===================================

The flow's global routing step reads the clock layer range met3 to met4
from the database (getMinLayerForClock and getMaxLayerForClock give 4 and 5)
and finds 3,418 clock nets (GRT-0019). Its guides for the level net
clknet_3_7_0_win_clk nevertheless hold 8 boxes on met1 and 13 on met2,
among them a met1 run from x = 1,690 to 2,125 um and a met2 run from
y = 531 to 835 um, so the global router, not the detailed router, put it
there. A global route of cts_11a's database in a session with the flow's
timing loaded and set_routing_layers -clock met3-met4 given again just
before it gave the same guides for that net, and over all level nets (the
clock nets without register loads) 34% of the guides' extent lay on met1
and met2, against 91% for the leaf nets. The router therefore does not
apply the clock range to these nets, with or without the stored setting,
and why was not found in this session. The sink groups avoid that net's
1,270 um span (section 3), and the clock report does not yet list wire
length by layer.

7 The held ECO route
====================

make eco now routes only the nets that it changed: eco_route.tcl encodes the
wire of every other net again as FIXED, as it did for the trunk alone, with
the area patches read from the DEF, and checks after routing that each held
wire kept its length and entries (FLW-0989, FLW-0988). The stage runs as up
to three passes and a last session that only measures, each pass on the
result of the one before; a pass that changes no cell ends the loop
(Makefile, target eco). Each pass measures the pins over the slew limit and
the drivers over their capacitance limit at the three corners from its own
extraction (6_0_eco_pass<N>.txt).

On the flow's example design (gcd, routed by the flow at two threads) with
the wires of 9 of 504 nets destroyed and their guides rebuilt, the route
session held 495 nets with 17 patches, routed the 9 clean and left every
held wire as it was (0 of 495 changed). The same session with a wrapper
that destroyed one held net's wire after detailed_route stopped with
FLW-0989 (that net, 125 um and 59 entries before, none after) and wrote no
database.

eco_11 is make eco as commit 67fec17 has it (ECO_PASSES = 1) on
route_11's final database, at twelve threads. route_11 repeats route_8:
the stage's own measurement of its input found 373 pins over slew at the
slow corner, 71 at the typical and none at the fast, and no driver over
capacitance, as the sign-off of route_8 did. The repair upsized 69 drivers,
split 14 nets (3 still over the limit at their largest driver, 11 with 20
or more antenna diodes) and removed their 390 diodes, and freed 157 nets
for routing; 83,546 wires were held, with 8,346 patches.

The first attempt of eco_11 routed with up to 64 iterations. The violations
fell from 3,573 to 105 in ten iterations and then stayed (71 met1 shorts,
16 met1 and 9 met2 spacing): each lay between a routed net and a held
wire, which the router may not move. It was stopped. The route session now
ends after 20 iterations when violations remain, names the held nets in
the violation markers, and eco.tcl frees them for the next round. In the
second attempt the first round ended with 125 violations that named 46
held nets, among them three clock leaf nets (clknet_6_63__leaf_corr_clk,
clknet_leaf_276_corr_clk, clknet_leaf_68_est_clk) and u_regen/u_product_i
nets, and took 55 minutes. The later rounds went as follows:

=====  =========  =======================  ==============================
Round  Free nets  Violations at end        Held nets named, freed next
=====  =========  =======================  ==============================
0      157        125 after 20 iterations  46
1      203        30                       14, all in u_regen/u_product_i
2      217        24                       12, all in u_regen/u_product_i
3      229        41                       15, the last round
=====  =========  =======================  ==============================

Every round after the first met new conflicts in u_regen/u_product_i, the
multiplier of the regenerator, whose region is the crowded one of section
4, and the fourth round, the last that the stage allows, ended with 41
violations that named 15 more. make eco then stopped as it should (ERROR
FLW-0995, ECO route round 3 failed, exit 3) after 7,220 s and wrote no
database, so eco_11 gives no sign-off figures; the sign-off run on it
(electrical, antenna, routing, placement, slack, clocks) had no final
database to read and failed at once. The held route therefore keeps
the detours of eco_8 out, but on route_8's crowded placement it cannot
finish the repaired nets around the upsized and split cells of
u_regen/u_product_i. The regions of section 4 take that region from 57% to
48%, and no routed database of them exists yet. A last round that may
reroute the nets near its violations, not only the named ones, is the
next change to try.

8 Continuous integration
========================

make ci now runs its three parts as make jobs side by side: the bench and
coverage at two cores, the mutants at three, and the flow through
placement at ten threads with the early sign-off and the floorplan check
after it. The first dry run failed in the floorplan stage: under make -j
the flow's own makefile raced (no rule to make 2_1_floorplan.sdc), so the
placement part now runs its sub-make serially. The second failed the
floorplan check: at ten threads and with the new regions, the detailed
placer left u_apb/u_req_sync/stage1_q 37 um from its second stage (limit
30 um). A step after each detailed placement now puts such a stage on the
free site nearest its second stage; on that database it moved four and all
five synchronizers then passed. The third dry run, .ci/run in a fresh clone
of commit 0b26f3e with an empty HOME, at nice 10 beside route_11's
detailed route (twelve threads) and the tree-step trials (four to eight),
passed every part in 1,885 s: bench 216 s, coverage 217 s, mutants 913 s
(29 of 30 and 19 of 20 caught), the early sign-off and the floorplan check.
Its time on an idle machine was not measured, so whether it meets the aim
of 20 minutes is open.
