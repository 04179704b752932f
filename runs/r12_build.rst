..
   ----------------------------------------------------------------------------
   r12_build.rst
   Run record: room check in the ECO and a build of the new flow
   ----------------------------------------------------------------------------

#######################################################################
R12 Room check in the ECO and a build of the new flow
#######################################################################

route_12 is one `make signoff` in a fresh clone of commit 4b0545f, the
flow that run record R11 left on main, at twelve threads. It is the first
routed database of the regions and sink groups of R11. The trials of make
eco in this record (eco_12t, eco_12u) ran on route_11, a repeat of route_8
(run record R11), at eight threads and the lowest priority beside it.

1 Tree step and shift-mode hold
===============================

The tree step of route_12 repeats cts_11k of run record R11 figure for
figure. Its clock report on placement parasitics at the slow corner, in
the func mode, lists:

=========================  ======  ===========  =====  =====  =====  =====
Region                     Flops   Macro pins   Min    Mean   Max    Skew
=========================  ======  ===========  =====  =====  =====  =====
correlator                 7,605   0            3.671  3.773  3.920  0.250
window                     903     16           3.446  3.625  3.737  0.291
estimator and regenerator  3,030   0            3.594  3.690  3.739  0.145
control                    1,188   0            3.634  3.733  3.806  0.171
ungated core_clk           514     0            3.609  3.680  3.837  0.228
apb_clk tree               87      0            2.539  2.637  2.726  0.187
=========================  ======  ===========  =====  =====  =====  =====

(ns from the clock port; core_clk skew 0.474 ns.) In the shift mode the
core_clk tree's sinks see scan_clk at 5.50 to 5.97 ns and the apb_clk
tree's at 6.03 to 6.22 ns, so the apb_clk tree lies about 0.4 ns after the
mean, as R11 expected. Hold from the scan-clocked inputs was timed on the
same database (OpenSTA, one corner a session, the flow's setRC and
placement parasitics, the project's SDC of each mode):

================================  ==========  ==========  ==========  ==========
Inputs, worst hold slack (ns)     shift slow  shift fast  func slow   func fast
================================  ==========  ==========  ==========  ==========
scan_in[0] to scan_in[7]          +0.082      +0.051      +0.361      +0.137
scan_in[7] alone                  -           +0.295      -           -
APB inputs                        +0.985      +0.253      +1.706      +0.563
sample and ready inputs           +0.452      +0.058      +0.731      +0.144
================================  ==========  ==========  ==========  ==========

The worst shift-mode path is scan_in[3] into the correlator's scan chain,
not an apb_clk flop: the flow's 0.4 ns of extra hold for scan_in[7] and the
APB inputs (func.sdc) covers the apb_clk tree's offset. The routed figures
are those of the sign-off below.

2 Clock level nets on met1 and met2
===================================

Run record R11 left open why the global router put level nets of the
clock trees on met1 and met2 although their range is met3 to met4. The
router's source (OpenROAD, src/grt/src/GlobalRouter.cpp, getNetLayerRange
and isNonLeafClock; src/grt/src/fastroute/src/utility.cpp, assignEdge)
shows that the range is applied to every clock net without a register
clock pin, and that it is a soft limit: where no layer of the range has
room on an edge, assignEdge lowers that net's lowest layer to met2 or met1
for the rest of the net. Layers are assigned in order of wire length per
pin, so the long two- and three-pin nets of the trunk and the sink groups
come last, after the signal nets have filled met3 and met4.

Measured on the tree-step database of cts_11k (the same flow): of the 260
level nets, 16.8% of the guide extent lay on met1 and met2, and 89% of that
was the one-gcell via stack at each pin. The long runs, 2.9 mm in all, lay
on 15 nets that the flow's own clock scripts build (clock_win_strip_*,
clock_free_*, clock_sram_root_* among them). Routing the 1,405 clock nets
alone, with the same settings, left 351 um of such runs on 3 nets, so the
runs come from the signal nets' use of met3 and met4 and not from
blockages. The 16 nets that drive only SRAM clock pins count as leaf nets,
since those pins are register clocks in the macro's Liberty, and take the
full range by design. R11's 34% came from splitting the nets by name.

No command of the flow's hooks makes the range hard. Lower met1 and met2
adjustments (0.35 and 0.25) moved the runs to other nets (3,117 um on 11
nets). The clock report now lists the clock nets' wire length by layer,
level and leaf nets apart, from the routed wires or from the guides. On
route_11's routed database the level nets carry 22 to 28% of their length
on met1 and met2, pin stacks included.

3 make eco: the crowded patch of u_regen/u_product_i
====================================================

The held route of eco_11 (run record R11, section 7) never finished in one
25 um patch of u_regen/u_product_i. Comparing the database before the
route with route_11 shows why: the driver upsizing had changed three nand2
gates there from size 1 to size 2, and with no free site beside them
legalization had put them 40 to 49 um away (and u_ctl/u_epoch/place19443,
a buf_6 made buf_12, 37 um away). Their nets were then rerouted through a
patch that the held wires left no room in.

Two trials on route_11 at eight threads followed:

- eco_12t freed, with the held nets that violations name, every held net
  with a wire within 4 um of a violation marker, the reach growing by 4 um
  a round, and ran ten iterations a round.
- eco_12u in addition keeps a driver at the largest size that fits into
  the free sites beside it, so that legalization moves no resized cell far;
  a net still over the limit is split as before. Later rounds run 25
  iterations.

=====  =========================  ==========================  ==============================
Round  eco_11 (named nets only)   eco_12t (and nets nearby)   eco_12u (and room check)
=====  =========================  ==========================  ==============================
0      125 (20 iterations)        104 (10), 798 nets freed    25 (10), 317 nets freed
1      30                         119 (10), 587 nets freed    22 (25; 5 after 23), 202 freed
2      24                         90 (10), 559 nets freed     stopped by hand
3      41, stopped (FLW-0995)     stopped by hand             -
=====  =========================  ==========================  ==============================

(violations at the end of each round, with the iterations run.) In
eco_12t freeing the patch's nets did not converge either, because the
displaced gates kept their new nets in it. In eco_12u the room check kept
41 drivers smaller (31 upsized, 24 nets split instead of 14), no existing
cell moved more than 10 um, and round 0 ended with 25 violations spread
over the die instead of one patch. Its round 1 came down to 5 violations
and rose to 22 in its last iteration. Both trials were stopped by hand to
free the machine for route_12, so neither gives a database.

4 route_12
==========

route_12 ran synthesis to GDS in 6,795 s, against 12,090 s for route_11 on
route_8's floorplan. The regions of R11 took the time out of routing:

===================  ==========  ==========
Stage (s)            route_11    route_12
===================  ==========  ==========
Global placement     669         726
Tree step            423         627
Global route         3,265       2,610
Detailed route       7,238       2,371
Whole flow           12,090      6,795
===================  ==========  ==========

Global routing ended with no overflow (met1 32.6%, met2 29.6%, met3 29.2%
and met4 14.0% used). Detailed routing reached no violations after 22
iterations, and its antenna rounds added 324 and 8 diodes. Before make eco
the final database had 187 pins over the slew limit and one driver over
its capacitance limit at the slow corner, and none at the typical and fast
corners (route_11: 373, 71 and 0).

At the slow corner in the func mode, the clock report gives the core_clk
tree's latest pin as 3.920 ns at the tree step and 3.976 ns on global
routes. The
global-route figure comes from a global route of the clock report's own
session, in which the ungated tree's latest pin, u_win/u_stream/base_q[3],
moved from 3.837 to 3.976 ns and the ungated tree's skew from 0.228 to
0.453 ns, so that the block's skew became 0.612 ns against 0.474 at the
tree step. The estimates by region are compared with extraction in
section 6.

5 make eco on route_12
======================

make eco ran three times on route_12's final database. Each time the
clone was brought to a later commit whose changes are read only by make
eco and the steps after it, so route_12's database is the one that a clean
build of each commit gives.

eco_12a (commit b987000, room check and nets near violations) upsized 33
drivers, kept 23 smaller for want of room, split 13 nets and moved no
existing cell more than 10 um. Round 0 stopped on two pins without an
access point (DRT-1231) and round 1 routed clean, but repair_antennas in
the routing session then took the wires of 104 held nets, among them
clock leaves and scan_en_l1_273_net, and the detailed route after it left
them unrouted:

::

   [WARNING FLW-0989] Held net u_est/net17058: wire length and entries 1365 690 before routing, 0 0 after
   [INFO FLW-0988] 104 of 81577 held nets changed
   [ERROR FLW-0995] ECO route round 1 failed (exit 1), see 6_0_eco_route_1_1.log

The routing session now returns the nets that break the antenna rule, and
the stage places a diode beside each listed pin, with every other cell
locked, before the next round routes them (commit 135300e). eco_12b then
finished its first pass clean after three rounds (access, antenna with 10
diodes on 5 nets, clean), but its second pass measured two output ports
over the slew limit at the slow corner, rpt_data[36] at 1.231 ns and
rpt_valid at 1.150 ns. Their output buffers stood 1.3 to 1.6 mm west of
their pins, and the search for slow nets read only instance pins. It was
stopped, and the stage now counts output ports in a net's slew and in its
split point (commit 958cacc).

eco_12c, the third run (commit 958cacc), settled after three passes:

=====  ===========================================  ======================  ========
Pass   Repair                                       Routing rounds          Time (s)
=====  ===========================================  ======================  ========
1      33 upsized, 26 kept smaller, 15 nets split,  access, antenna (10     1,152
       261 diodes removed, no cell moved > 10 um    diodes on 5 nets),
                                                    clean
2      1 upsized (0 misses measured)                clean                   480
3      none (0 misses measured), settled            -                       about 170
=====  ===========================================  ======================  ========

Its measurement at the three corners, on its own extraction, went from
187 pins over slew and one driver over capacitance (slow) to none at every
corner, and no held wire changed in any round. The sign-off of eco_12c
(section 6) then found shorts that the router had not reported:

::

   FAIL  lvs          9 of 10 items passed, 1289 s
           fail shorts: 5 shorts: u_regen/eco_split_net26325 [u_regen/place21216/X (2200.87, 534.48)] with u_est/net20266 [...]
   FAIL  routing      4 of 6 items passed, 1023 s
           fail rules/Short/met1: 12 in build/signoff/bolan_rrx/routing/violations.txt: clknet_leaf_284_corr_clk and eco_split_net26321 at 1880.250 553.690 um, [...]

In the database after pass 1, eco_split_net26321 (the driver side of a
split net) runs a met1 segment from x = 1,880.25 to 1,881.63 um at y =
553.69 um, on top of the held met1 wire of clknet_leaf_284_corr_clk from
1,869.67 to 1,886.23 um at the same height: the split buffer had been
legalized under that wire, and the router reached its input pin through
it. Every short joins a split net to a held net. The stage now frees, with
the changed nets, every held net that has a li1, met1 or met2 wire within
0.5 um of a new, resized or moved cell or of a new diode (commit 3a9e35d),
and eco_12 ran with that change.

6 Sign-off of eco_12c
=====================

The views of eco_12c were written and read back (make handoff-readback
passed at the three corners), and `signoff run --record` and `signoff run
--release` ran on the same build, the second in a folder of its own. Both
were stopped when the shorts below had shown, the first before its DRC
check reported. The first attempt at --release found no lock to compare,
since the clone had no folder of limits beside it; it was run again with
one, and the lock passed. Of the 29 checks that reported in the run with
--record, 24 passed, frozen had nothing to judge, and four failed:

===========  =========================================================================
Check        Result on eco_12c
===========  =========================================================================
electrical   no pin over its slew limit and no driver over its capacitance limit at
             any corner; the check fails only on the pending row, under which
             nothing fails any more ("remove the row")
routing      12 met1 shorts, 6 shorted pairs, each a split net of make eco and a
             held net (section 5)
lvs          5 shorts, the same pairs
clocks       14 register clock pins over 150 ps at the typical corner, worst
             446 ps at u_apb/reg_wdata[16] (section 7)
slack        passed: setup +0.255 ns (func, slow), hold +0.119 ns (fast, both modes)
ir           passed: 0.040% on VGND (0.72 mV), 0.03% on VPWR
mutants      passed: 29 of 30 and 19 of 20 in control
===========  =========================================================================

The shift-mode hold that run record R11 feared is met: +0.119 ns at the
fast corner and +0.381 ns at the slow. The project's other checks were not
run on eco_12c, apart from the clock report below.

The clock report on eco_12c's final database, with OpenRCX parasitics
(clock_report_eco12c.md), gives the first extracted figures of the new
flow. The table below sets them beside the tree step's and the global
route's estimates on route_12 (slow corner, func mode, latest pin and skew
in ns):

=========================  ==============  ==============  ==============
Region                     Tree step       Global route    Extracted
=========================  ==============  ==============  ==============
correlator                 3.920 / 0.250   3.836 / 0.248   4.007 / 0.243
window                     3.737 / 0.291   3.719 / 0.355   3.961 / 0.561
estimator and regenerator  3.739 / 0.145   3.632 / 0.127   3.817 / 0.140
control                    3.806 / 0.171   3.744 / 0.143   3.804 / 0.194
ungated core_clk           3.837 / 0.228   3.976 / 0.453   3.875 / 0.304
apb_clk tree               2.726 / 0.187   2.737 / 0.377   2.828 / 0.493
=========================  ==============  ==============  ==============

The block reads 4.007 ns of insertion and 0.607 ns of skew, against
eco_9's 4.949 and 1.139 ns and the limits of 3.5 and 0.6 ns. The global
route's estimate lay 0.06 to 0.24 ns under extraction for the latest pins
of the gated regions, and 0.10 ns over it for the ungated tree. The growth
from the tree step to extraction was 0.0 to 0.22 ns, less than the 0.1 to
0.48 ns measured on route_8 that specification section 7.2 allows for. The window's skew grew
most, from 0.291 to 0.561 ns. The level nets carry 2 to 13% of their routed
length on met1 and met2 (pin stacks included), against 22 to 28% on
route_11.

7 Clock slew at the typical corner
==================================

The sign-off's clocks check holds every register clock pin to 150 ps at
the typical corner, and eco_12c missed it at 14 pins (446 ps at
u_apb/reg_wdata[16]$_DFFE_PP_/CLK), where release 1.0 read 96 ps. OpenSTA
on eco_12c's final database with the typical SPEF of its views shows two
causes:

========================================  =====  ============================================
Pins                                      Slew   Net and cause
========================================  =====  ============================================
u_apb/reg_wdata[16]                       444    clknet_3_0_0_clock_apb_entry_net_split1_1_split2_1:
                                                 a clkbuf_16 at (541, 665) drives 3 flops,
                                                 one of them at (501, 1116), 0.23 pF of wire
u_apb/reg_wdata[6], [8]                   203    the same net
u_win/gen_bank[3].capture_q[*], 11 pins   166    clock_sram3_capture0_net: a clkbuf_16 at
                                                 (2177, 1130) with 0.15 pF, whose own input
                                                 ramps in 238 ps
========================================  =====  ============================================

(ps, typical corner.) make eco leaves clock nets alone, and its slew target
is the slow corner's 1.0 ns limit, so neither is repaired. The apb_clk
flop stands 450 um north of the other two loads of its leaf; the capture
driver of bank 3 hangs on a long parent net. Neither was changed in this
session: both need the tree step (a leaf per apb_clk flop group placed by
its flops, and a nearer parent for the capture drivers) or an ECO that
buffers clock pins at the typical corner's limit.

8 State at the end of this record
=================================

eco_12, make eco of commit 3a9e35d on route_12, freed 318 held nets over
49 new or changed cells and then met a new limit: each routing round
routes every free net afresh, so the antenna check named other nets in
every round. Rounds 1 to 5 routed clean and left 6, 2, 2, 1 and 2 nets over
the antenna rule (12, 5, 7, 2 and 4 diodes placed), and round 6, the last,
left 12 routing violations:

::

   [INFO FLW-0927] 12 violations name 3 held nets; 338 more held nets lie within 28.0 um of 12 markers
   [ERROR FLW-0995] ECO route round 6 failed (exit 3), see 6_0_eco_route_1_6.log

So eco_12 wrote no database and has no sign-off. Keeping each round's
routes and routing only the nets that the antenna check names is the next
change to try.

Not done: the project's scan flush, reset X-check and utilization checks on
a database of the new flow, the typical-corner clock slew repair of
section 7, release 1.1 and its views.

A dry run of the continuous integration (.ci/run in a fresh clone of
commit 7467fb1, with an empty HOME and no other load on the machine)
passed every part in 1,342 s, over the aim of 20 minutes.
