..
   ----------------------------------------------------------------------------
   r07_release.rst
   Run record: split clock leaves and the release 1.0 build
   ----------------------------------------------------------------------------

#######################################################################
R07 Split clock leaves and the release 1.0 build
#######################################################################

Run route_7 is the build of release 1.0: the frozen RTL (6463df4) from
synthesis to GDS in an emptied work folder of a fresh clone, twelve
threads. Synthesis, floorplan and placement ran at commit 936ef9a; the tree
step, routing and finish at f8f7a2f, whose flow differs only in the tree
step's hooks (flow/clock_split.tcl, flow/clock_trunk.tcl,
flow/post_cts.tcl), so the earlier stages were kept. The hand-off views,
their read-back, the sign-off and the own checks ran at 96a65fd, whose
changes touch no stage of the flow. It ran as `make place`, `make cts` (four
times, the trials below), `make route`, `make finish`, `make
handoff-views`, `make handoff-readback`, `signoff run --record`, `make
checks` and `signoff run --release`, not as one `make signoff`.

1 Clock slew at the typical corner
==================================

The sign-off of route_6 found 216 register clock pins over 150 ps at the
typical corner. Mapped to their nets, they sat on four kinds of leaf:
the SRAM capture nets of 16 to 32 flops on one clkbuf_16 (160 pins), the
APB tree's leaves of 10 to 18 flops spread along the north edge (54 pins),
and single flops hung on upper levels of the window and ungated trees
(res_skip and the gates' enable flops, the worst at 547 ps). Every one of
them met the slow corner's 1.0 ns.

To judge a tree before routing, the register clock pins of route_6's tree
step were read at the slow corner on placement parasitics and set against
the sign-off's typical figures. Every pin that failed had read at least
0.178 ns, and no pin under 0.16 ns ended over 0.076 ns at the typical
corner. flow/clock_split.tcl, run after the tree step and before the
balancing, takes 0.15 ns as its limit. A leaf net with a register pin over
it gets parallel copies of its driver, each on one run of the loads along
the net's longer side, so no level is added. A register on an upper level
moves to the nearest leaf net below it instead, because copies of an
upper-level driver load the levels above. The capture registers of each
macro are now strung in runs of at most 12, each with its own driver.

Four trials on the placement of route_7 chose the rules. Figures are from
the tree step with placement parasitics at the slow corner; the pin counts
leave out the four clock gates, which the sign-off does not count as
registers.

==========  ======================================  ==============  ==========  ========
Trial       Rule                                    Pins over 0.15  Latest pin  Skew
==========  ======================================  ==============  ==========  ========
route_6     none                                    334             4.03 ns     0.582 ns
cts_7a      copies, one round, limit 0.13           25              3.95 ns     0.624 ns
cts_7b      copies, three rounds                    0               4.17 ns     0.659 ns
cts_7c      moves on upper levels, limit 0.15       5               4.20 ns     0.575 ns
cts_7d      as cts_7c, five rounds                  0               4.20 ns     0.575 ns
==========  ======================================  ==============  ==========  ========

In cts_7b the copies of upper-level drivers made the whole window tree
0.2 ns later (mean 3.55 to 3.78 ns before padding), and the balancing then
padded every branch by one more buffer. cts_7d, with 80 copies and four
moved pins, went on to routing as route_7.

2 Routing and finish
====================

Global routing ended with no overflow (26.4% of the met1 to met4
resources used) and setup +0.008 ns after its repair, with 123 hold
buffers. The antenna repair at global routing left four nets, and after
the detailed route four antenna rounds followed (141, 8, 2 and 1 nets, 408
diodes) before the layout was clean; route_6 needed one round for one net.

The times of the stages are listed below.

==============================  ==========
Stage                           Time
==============================  ==========
synthesis                       2:52
floorplan                       0:31
placement                       16:39
clock tree (fourth trial)       5:26
global route and repair         47:29
detailed route, antenna rounds  1:43:11
fill, report and GDS            4:01
hand-off views, three corners   9:06
read-back of the views          6:55
sign-off                        36:37
own checks                      5:04
==============================  ==========

3 Sign-off
==========

`signoff run signoff/bolan_rrx.toml --record` ended SIGNOFF FAIL with 27
checks passed (runs/signoff_route7.txt). clocks failed only on its pending
row, which had nothing left to cover and is now removed: every register
clock pin meets 150 ps at the typical corner (109 ps at
u_win/u_subtract/wb_addr[1]; route_6 547 ps at 216 pins) and the port skew
is 0.26 ns (route_6 0.49 ns). electrical stays open. rebuilt, DRC, LVS,
slack, IR and every logic check pass.

=====================================  ===============  ===============
Sign-off figure                        route_6          route_7
=====================================  ===============  ===============
setup slack, worst mode and corner     +0.244 ns        +0.369 ns
hold slack, worst mode and corner      +0.070 ns        +0.033 ns
slew, pins over, slow / typical        157 / 16         140 / 18
drivers over capacitance               0                1
clock slew at the typical corner       547 ps           109 ps
port skew, core_clk, slow              0.493 ns         0.262 ns
power on the workload                  139.4 mW         141.5 mW
IR drop                                0.040%           0.040%
=====================================  ===============  ===============

The worst slew is the net from u_regen/u_product_i/_2170_, 60.3 fF against
26.56 fF, to _2171_/B and its antenna diode (3.23 ns slow).

4 Clock report
==============

scripts/clock_report.sh on the final database (runs/clock_report_route7.md)
passes gate arrival (0.54 to 1.19 ns), gated share (96.1%), enable slack
(at least 7.33 ns), enable depth and the apb_clk skew (0.798 ns), and
misses three figures at the slow corner.

===========================================  ==========  ==========  ==========
Figure                                       Limit       route_6     route_7
===========================================  ==========  ==========  ==========
core_clk insertion delay, latest pin         3.5 ns      4.24 ns     4.78 ns
core_clk skew                                0.6 ns      0.864 ns    1.302 ns
largest clock slew                           1.0 ns      0.93 ns     1.655 ns
===========================================  ==========  ==========  ==========

All three come from the window tree. Its latest pin, u_win/u_subtract/sub_done,
is 0.58 ns later than at the tree step, and 24 clock input pins are over
1.0 ns, the worst clkbuf_leaf_41_win_clk/A at 1.655 ns. Its net,
clknet_3_5_0_win_clk, runs 700 to 1,000 um from the tree builder's level
buffer to twelve leaf drivers east of it. On route_6 the same buffer drove
eleven of them from the same place; on route_7 one leaf copy added by
flow/clock_split.tcl hangs at its far end. How much of the rise comes from
that load and how much from the routing of the net was not analysed. The
region means lie within 0.42 ns (3.55 to 3.97 ns), so the skew is the
spread inside the window and ungated trees.

5 Hand-off views
================

`make handoff-views` wrote the GDS, LEF, netlist, SPEF and Liberty at the
slow, typical and fast corners, one corner a session, the stand-alone SDC
of both modes at each corner and the pin table. `make handoff-readback`
passed every step at every corner (constraints of both modes against the
project's SDC, flat timing, LEF and Liberty against it). The LEF, the
three Liberty files and the pin table are committed in release/ and listed
under [[rebuilt]]; the sign-off's rebuilt check passed 5 of 5.

6 Repair on the final database
==============================

make eco (flow/eco.tcl and flow/eco_route.tcl) ran twice. On route_6's
final database (four threads, 63 minutes) its detailed route stopped twice
on DRT-1231, at RESET_B of u_corr/gen_lane[49].u_lane/chip_mark[1] and of
u_ctl/u_regs/floor_held[23]. Each time the wires of the 46 to 49 nets
around the pin were destroyed, and the next round, in a fresh session,
routed clean. Its own timing took the slow-corner slew pins from 157 to
46. Neither the report and GDS steps nor the sign-off ran on that result.

On route_7's final database (ten threads, 32:51 with the report and GDS)
one DRT-1231 round (80 nets around two RESET_B pins) preceded a clean
route, and one antenna round with 41 diodes followed. Its own timing, with
the flow's constraints, took the slow-corner slew pins from 141 to 38. The
sign-off's electrical, slack, routing and antenna checks on the result
(`--only`, its own output folder) show that the stage is not fit for the
flow yet.

===================================  ================  ================
Sign-off figure                      route_7           route_7 with eco
===================================  ================  ================
slew pins over, slow / typical       140 / 18          74 / 31
drivers over capacitance, slow       1                 7
setup slack, func, slow              +0.369 ns         -0.732 ns
hold slack, fast                     +0.033 ns         -0.008 ns
open nets                            0                 2
antenna                              pass              pass
===================================  ================  ================

The two open nets are the trunk's clock_branch_ctl_drive_net and
clock_branch_win_drive_net, with met3 and met4 minimum-area violations on
them: the stage holds the trunk's non-default-rule nets and never destroys
their wires, but the router moved them, as it did on route_6. The setup
miss (u_regen/u_product_i/data_q[17] to carry_q[31]) and the new
capacitance misses lie in u_regen/u_product_i, where the stage upsized
drivers; their cause was not analysed. The stage's own timing read the
flow's SDC, not the sign-off's, and showed neither (runs/signoff_route7_eco.txt). make eco
stays outside make signoff until it keeps the trunk's wires and checks its
own result against the sign-off's constraints.

7 Release run
=============

`signoff run signoff/bolan_rrx.toml --release` ran once on the same build
(its own output folder). It ended SIGNOFF FAIL with 28 checks passed
(record among them: its 17 figures lie within 2% of runs/signoff.csv) and
two failed. electrical failed on the same 140 slow and 18 typical slew pins
and one capacitance driver, since a release allows no open item. clocks
failed only on the pending row removed since. lock was not applicable
because the clone stood outside the project's folder.
