..
   ----------------------------------------------------------------------------
   r08_clean_build.rst
   Run record: clock repeaters, repair after the diodes, one make signoff
   ----------------------------------------------------------------------------

#######################################################################
R08 Clock repeaters, repair after the diodes and one make signoff
#######################################################################

Run route_8 is the first build of the whole level by one `make signoff`
(synthesis to GDS, the hand-off views and their read-back, the sign-off
with --record and the own checks) in an emptied work folder of a fresh
clone, twelve threads. It started at commit 6756d7d. The global routing
step stopped on its new repair in a trial of that step on route_7's tree
(section 2), so flow/antenna_repair.tcl was mended and the clone fast-
forwarded to commit 9c3581d at 09:55, while the run was in its tree step;
the global routing step, the first to read that file, started at 10:04 and
read the new version. Every other file of the two commits is equal. The
RTL is the frozen 6463df4.

1 Repeaters on far clock level nets
===================================

On route_7 the window tree's level buffers stood in the central channel,
where legalization had moved them off the SRAMs that their branch points
fell on. clkbuf_3_5_0_win_clk at x = 1,721 um drove twelve leaf buffers at
x = 2,415 to 2,720 um over 2,642 um of routed wire, 843 um of it on met1
and met2. Its loads saw 1.69 ns at the slow corner after routing, and
0.58 ns on the placement's parasitics at the tree step: the placement's
estimate does not show the fault. clknet_3_7_0_win_clk (1.32 ns routed)
and the ungated tree's clknet_3_5_0 (1.03 ns) were alike.

flow/clock_repeat.tcl runs after flow/clock_split.tcl and before the
balancing. Where a tree builder's level net of at least four loads has
three or more of them over 500 um from its driver, those far loads get a
copy of the driver beside their centre. Five trials on route_7's placement
chose the rule; the figures are the tree step's, with placement parasitics
at the slow corner.

==========  ==============================================  =========  ==========  ========  ==============
Trial       Rule                                            Repeaters  Latest pin  Skew      Leaf padding
==========  ==============================================  =========  ==========  ========  ==============
cts_7d      none (route_7)                                  0          4.20 ns     0.575 ns  662 buffers
cts_8a      over 300 um, every clock net                    18         4.80 ns     -         stopped
cts_8b      over 300 um, four loads or more, all loads      8          4.65 ns     0.584 ns  2,935 buffers
cts_8c      as cts_8b, over 500 um, apb_clk tree left out   5          4.64 ns     -         stopped
cts_8e      far loads only, over 500 um                     6          4.47 ns     0.596 ns  2,000 buffers
==========  ==============================================  =========  ==========  ========  ==============

cts_8a put repeaters at the end of one-load wires (port buffers, the root
multiplexers' nets, the trunk); the figure of cts_8a is the ungated
branch's latest pin at its balancing, where the trial was stopped, and
cts_8c's likewise. In cts_8b a repeater took every load of
its net, so clkbuf_leaf_40 of the ungated tree, 190 um from its driver,
was led 900 um out and back, and its flops became the latest pins. cts_8e,
which moves only the far loads, went on to routing as route_8. On the
placement's parasitics it is 0.27 ns later than cts_7d and pads more
leaves; whether routing bears that out is in section 4.

2 Repair after the antenna diodes
=================================

On route_7, 74 of the 140 slow-corner slew pins were antenna diodes. The
antenna repair at global routing comes after the step's repair and places
diodes where room is left: a 490 um net to one mux input
(u_regen/net18672) carried 33 diodes spread over 60 um and 187 fF of wire.
A further part of the misses lay on nets whose driver is a constant in the
timing graph, which repair_design passes over: hierarchical synthesis
leaves gates behind the tie cells of u_ctl/u_epoch, and u_corr/_2348_
(and4b_1) drove 1.79 ns into u_corr/_2349_.

flow/antenna_repair.tcl now repairs again once the diodes are in: the
synchronizer nets held, repair_design at the margins of the step (50%), a
repair of each constant-driven net over the margin on its own, detailed
placement, and up to three more antenna rounds. The first version, from the
global routes, stopped in a trial of the global routing step on route_7's
tree with EST-0104 (inconsistent parasitics state): the diodes leave nets
marked invalid that an estimate from the global routes does not clear. The
version that ran reads the placement's parasitics, which clears them,
inside an incremental route.

On route_8 the step's own repair found 9,133 slew violations and inserted
1,403 buffers (setup +0.001 ns, 126 hold buffers), the antenna repair left
four nets, and the new pass found 337 slew and 14 capacitance violations
(91 buffers, 263 cells resized) and repaired seven constant-driven nets,
u_corr/u_track/_2607_ (1.69 ns) and u_corr/_0640_ (1.52 ns) among them.
Three more antenna rounds (42, 20 and 11 nets, 228 diodes) left none. On
the global routes' parasitics at the end of the step, 251 pins were still
over 1.0 ns at the slow corner, 213 of them diodes, on nets that carry up
to 45 diodes each: the placement's parasitics read these nets under the
margin, and the last antenna rounds came after the repair.

A trial of the step on route_8's tree (grt_8b, the same hooks and a
second pass appended) confirmed the count and tried the repair from the
global routes once the diodes are in: an estimate from placement and then
from the global routes clears the invalid nets, and repair_design at a 20%
margin then ran without EST-0104. It found 28 nets over the margin (27
cells resized, 13 buffers), three antenna rounds added 104 diodes, and 71
pins stayed over 1.0 ns, among them nets that the new diodes made slow
(u_est/_6568_/A3 with 11 diodes, 1.69 ns). Repair and diodes chase each
other, since each repair moves routes that the antenna rule then catches.
The diodes come in numbers because a diode_2 raises the allowed side-area
ratio by only about 175 above 2,609, and these nets carry long runs to
small gates: on route_7, u_regen/net18672 ran 517 of its 807 um on met3
and u_est/net18070 619 um on met3 and 472 um on met4. Why the antenna
repair's jumpers did not take these runs was not analysed. This pass is not
in the flow.

3 Routing and stage times
=========================

Global routing ended with no overflow. The detailed route was clean after
its iterations and three antenna rounds followed (150, 17 and 1 nets, 430
diodes; route_7: four rounds, 141, 8, 2 and 1 nets). The times of the stages
are listed below, from the flow's logs and the run's own clock.

==============================  ==========  ==========
Stage                           route_8     route_7
==============================  ==========  ==========
synthesis                       3:01        2:52
floorplan                       0:36        0:31
placement                       17:42       16:39
clock tree                      8:16        5:26
global route and repair         58:19       47:29
detailed route, antenna rounds  2:22:45     1:43:11
fill, report and GDS            5:53        4:01
==============================  ==========  ==========

Two trials of the global routing step ran beside the build (grt_8 on
route_7's tree, grt_8b on route_8's), which slowed the shared stages.

4 Clock report
==============

scripts/clock_report.sh on route_8's final database
(runs/clock_report_route8.md) passes the clock slew at the slow corner
again (route_6 0.93 ns, route_7 1.655 ns), and still misses the insertion
delay and the skew.

===========================================  ==========  ==========  ==========
Figure, slow corner                          Limit       route_7     route_8
===========================================  ==========  ==========  ==========
core_clk insertion delay, latest pin         3.5 ns      4.78 ns     4.94 ns
core_clk skew                                0.6 ns      1.302 ns    1.135 ns
largest clock slew                           1.0 ns      1.655 ns    0.981 ns
gate arrival                                 1.5 ns      1.19 ns     1.27 ns
apb_clk skew                                 0.8 ns      0.798 ns    0.800 ns
===========================================  ==========  ==========  ==========

The largest clock slew is now at clock_sram_column47/A, on the SRAM
subtree that flow/clock_repeat.tcl leaves alone, with 19 ps to spare. The
latest pin, u_win/u_stream/strm_data[17] at 4.94 ns, hangs on
clkbuf_leaf_44_win_clk at (2,069, 658) um. That leaf is one of the seven
far loads of clknet_3_7_0_win_clk, whose repeater stands at the load
nearest the centre of all seven, at (2,124, 1,104) um: the far loads form
two groups 450 um apart, and this leaf's clock runs from the level buffer
at (1,719, 239) um north past it to the repeater and back. One repeater
for each group of far loads is the next step. At the fast corner the
insertion delay (1.78 ns) and the skew (0.399 ns) pass.

5 Sign-off
==========

`signoff run signoff/bolan_rrx.toml --record`, run by make signoff, ended
SIGNOFF FAIL with 27 checks passed, rebuilt failed and electrical open
(runs/signoff_route8.txt, runs/signoff.csv). clocks passed,
with no pending row, and so did slack, rtl, routing, LVS, IR and every
logic check. electrical stays open, and rebuilt failed: release/ holds
route_7's views, and route_8's three Liberty files differ from them (687
to 718 entries each), while the LEF and the pin table are equal.

=====================================  ===============  ===============
Sign-off figure                        route_7          route_8
=====================================  ===============  ===============
setup slack, worst mode and corner     +0.369 ns        +0.073 ns
hold slack, worst mode and corner      +0.033 ns        +0.031 ns
power on the workload                  141.5 mW         143.9 mW
slew, pins over, slow / typical        140 / 18         373 / 71
of which antenna diode pins, slow      74               307
drivers over capacitance               1                0
=====================================  ===============  ===============

Against route_7, the clock buffer input pins (23 at the slow corner) and the
constant-driven nets left the list, and the capacitance driver with them.
The diode pins more than quadrupled. The repair after the diodes reads
the placement's parasitics, which read the diode-laden nets under the 50%
margin (section 2), and after it three antenna rounds at global routing
(228 diodes) and three after the detailed route (430) added diodes that no
repair saw. The next attempt must keep a net from needing dozens of
diodes in the first place, by buffering or jumping its long runs ahead of
the antenna repair, rather than chase the diodes with repairs.

6 Own checks and the whole run
==============================

make checks, the last part of make signoff, ran every check: the clock
report missed the three figures of section 4 (insertion delay and skew at
the slow corner in func, skew in shift), and scan_flush (eight chains,
1,891 to 1,892 flops and one of 87), reset_xcheck and the utilization
(50.86% against at most 60%) passed. make handoff-readback passed at the
three corners. The whole make signoff took 5:07:32 and ended with status 2,
from the sign-off's verdict and the clock report.
