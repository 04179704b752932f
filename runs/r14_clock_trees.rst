..
   ----------------------------------------------------------------------------
   r14_clock_trees.rst
   Run record: three-stage clock trees and gates at the hub
   ----------------------------------------------------------------------------

#######################################################################
R14 Three-stage clock trees, gates at the hub and the scan clock
#######################################################################

Release 1.1 (eco_14) missed the core_clk insertion delay at the slow
corner, 4.006 ns against 3.5 ns, with every region's earliest pin at
3.46 ns or later (run record R13). The trials of this record ran the trunk
script and the trees alone on route_12's placement (the 3_place.odb of
rel_11, which equals route_12's), and were judged by each region's latest
pin before balancing at the slow corner, derated, on placement parasitics.
In the run table the trials carry the prefix cts_14 (cts_14t0 for t0 and
so on). rel_12 is one `make signoff` in a fresh clone of the resulting
commit.

1 The path to the latest pin of eco_14
======================================

The clock path to eco_14's latest pin, read from its final database with
the clock report's extracted parasitics, has eight stages below the port:

==============================  ===============  ========  ======  =======
Stage                           Cell             Load      Delay   Arrival
==============================  ===============  ========  ======  =======
root multiplexer                mux2_8           0.111 pF  0.50    0.540
u_gate_corr                     sdlclkp_4        0.044 pF  0.55    1.098
clock_balance_29                clkbuf_2         0.008 pF  0.29    1.392
clkbuf_0_corr_clk, fanout 2     clkbuf_16        0.192 pF  0.44    1.832
clkbuf_1_0_0_corr_clk, 4        clkbuf_16        0.205 pF  0.55    2.396
clkbuf_3_0_0_corr_clk, 9        clkbuf_16        0.209 pF  0.57    2.974
clkbuf_6_3__f_corr_clk, 16      clkbuf_16        0.230 pF  0.59    3.580
clkbuf_leaf_24_corr_clk, 14     clkbuf_16        0.059 pF  0.42    4.006
==============================  ===============  ========  ======  =======

(delays and arrivals in ns, derated)

The estimator's latest pin had a branch driver of 0.58 ns before its gate
and four tree stages after it, the window's a branch driver and three SRAM
subtree stages after the gate, and control's two balancing cells. Every
clkbuf_16 stage costs 0.4 to 0.6 ns at the slow corner whatever its fanout,
so the count of stages sets the insertion delay. Replacing the tree's
clkbuf_16 cells with buf_16 on the same parasitics made the latest pin
0.08 ns later (levels only: 0.04 ns earlier), since their input load is
nearly twice as large.

2 Tree builder settings
=======================

==============================================  ===========  =========  ========  =======
Trial                                           correlator   estimator  control   window
==============================================  ===========  =========  ========  =======
t0, route_12's tree step                        3.728 ns     3.736 ns   3.449 ns  3.744 ns
t1, buffer distance 250 um, branch points 400   4.257 ns     3.798 ns   3.449 ns  3.744 ns
t2, buffer distance 400 um, branch points 800   3.541 ns     3.647 ns   3.510 ns  3.744 ns
t3, t1 with clusters of 30 within 80 um         4.286 ns     3.815 ns   3.408 ns  3.908 ns
t4, buffer distance 600, branch points 1,200    3.630 ns     4.379 ns   3.510 ns  3.744 ns
t5, buffer distance 800, branch points 1,600    3.894 ns     4.379 ns   3.510 ns  3.744 ns
t6, t2 with clusters of 30 within 60 um         3.669 ns     3.765 ns   3.435 ns  3.683 ns
t7, buffer distance 400, branch points 600      3.971 ns     3.647 ns   3.510 ns  3.744 ns
==============================================  ===========  =========  ========  =======

The tree builder places its buffers at the branch points of a binary H-tree
over the sink clusters, and these settings only move which branch points
get one. No setting improved every region, and none removed a stage.

3 Trees of the flow's own
=========================

flow/clock_tree.tcl builds each tree with three stages: clusters of at most
14 sinks with a leaf driver at the centre, groups of at most 12 leaves with
a level driver at the centre, and root drivers fixed beside the gate, each
for at most six level drivers. Trials n1 to n11 kept the gates in their
regions behind the branch drivers; h1 to h6 and w2 moved the window,
estimator and control gates beside the correlator's at the hub.

======  ==============================================================  =======  =======  =======  =================
Trial   Change                                                          corr     est      ctl      window
======  ==============================================================  =======  =======  =======  =================
n1      own trees, SRAM subtree as before                               3.078    3.379    3.094    3.682 (capture)
n2      SRAM column drivers removed                                     3.078    3.379    3.094    3.525 (registers)
n9      window groups split at 168 sinks, gate with 12 loads            3.078    3.336    3.094    3.564 (capture)
h1      gates at the hub, one SRAM root for each macro                  3.106    3.125    2.730    3.390 (capture)
h3      one tree over all window registers and macro drivers            3.091    3.123    2.730    3.923 (registers)
h6      a root for each macro column's reads, write column drivers      3.106    3.125    2.730    3.482 (write)
w2      h6 without the split window groups                              3.092    3.149    2.730    3.378 (write)
======  ==============================================================  =======  =======  =======  =================

(latest pin in ns before balancing; h1 to w2 with the gates moved in the
trial's session, since the floorplan placed them)

In n1 the correlator lost two stages and 0.65 ns, and the window's capture
registers behind the old column drivers became the latest pins. Behind the
branch driver the window gate sees the clock at 1.05 ns, and each load added
to it cost about 0.03 ns on every window path. From the hub every gate sees
it at 0.57 ns, and the root drivers beside it drive the branch wire
instead. In h1 a macro's root drove 2,885 um of wire to its write driver at
1.01 ns of slew, over the limit of 1.0 ns. A read root for each side of the
gate (v4) passed on 1.02 ns; a root for each column of read drivers 0.89 ns
at worst (w2).

4 Balancing
===========

The balancing script padded each subtree's and each branch's mean insertion
to the latest one's. On w2's tree that latest mean was the window's SRAM
write subtree of four pins, and the late pins of the register subtrees
went past the latest pin: the block's latest pin rose from 3.378 to 3.622
ns. Every step now takes the latest pin of the whole tree as its fixed
target, pads a part while its earliest pin lies more than 0.35 ns ahead of
it, and takes a cell back where the part's latest pin would pass it. On w2
the latest pin then read 3.338 ns and the earliest 2.906 ns after
balancing, in a session of its own. Padding in front of a gate's roots
lowers the gate's load, so the write clocks came 0.27 ns earlier than
before balancing.

5 Scan clock
============

The faster core_clk trees take scan_clk about 1.0 ns before the apb_clk
tree in the shift mode (w2's database: mean arrival 4.84 ns against
5.83 ns from the scan_clk port), where release 1.1 had 0.4 to 0.7 ns. The
shift constraints time the scan and APB inputs from the mean over both
trees, so hold at scan_in[7] and the APB inputs would have lost that
difference. flow/clock_scan.tcl now adds clkbuf_2 cells at the core_clk
multiplexer's scan input until the two means lie within 0.1 ns: five on
w2's database.

6 rel_12: the tree step and its global routes
=============================================

rel_12 is `make signoff` in a fresh clone of commit 719cace at twelve
threads, started at 03:37 UTC on 2026-12-27. Two earlier starts, of
commits a026abb and 4ef7836, were stopped in synthesis and in the tree
step once the balancing above was changed. The floorplan put all four
gates at the hub (FLW-0934), and the tree step built the trees of section 3
(FLW-0819: 544 leaf, 46 level and 8 root drivers for the correlator).
Balancing, against a latest pin of 3.457 ns:

::

   [INFO FLW-0953] Branch corr   7605 sinks, insertion 2.980 / 3.091 / 3.230 ns after padding
   [INFO FLW-0953] Branch win     919 sinks, insertion 2.824 / 3.129 / 3.369 ns after padding
   [INFO FLW-0953] Branch est    3030 sinks, insertion 3.078 / 3.195 / 3.335 ns after padding
   [INFO FLW-0953] Branch ctl    1188 sinks, insertion 3.092 / 3.173 / 3.266 ns after padding
   [INFO FLW-0822] scan_clk mean arrival 6.011 ns on the core_clk tree (13256 sinks), 6.067 ns on the apb_clk tree (87 sinks), 5 buffers

The clock report on its 4_cts.odb, on placement parasitics, and on a
global route of the report's own session (GLOBAL_ROUTE=1) read, at the
slow corner in the func mode:

==================================  ===================  =====================  ======================
Figure                              tree step            global route           global route, rule
==================================  ===================  =====================  ======================
insertion delay, latest pin         3.370 ns             3.859 ns               3.454 ns
skew                                0.381 ns             0.926 ns               0.560 ns
largest clock slew                  0.885 ns             1.380 ns, 17 over      0.953 ns
correlator, latest pin              3.247 ns             3.182 ns               3.182 ns
window                              3.334 ns             3.859 ns               3.273 ns
estimator and regenerator           3.370 ns             3.407 ns               3.324 ns
control                             3.270 ns             3.252 ns               3.170 ns
ungated                             3.314 ns             3.577 ns               3.454 ns
==================================  ===================  =====================  ======================

The tree step missed the gate for detailed routing of the specification,
section 7.2, on insertion (3.370 ns against 3.3 ns) and met it on skew
(0.381 ns against 0.40 ns). On the global routes the window's read root of the west macro
column (clock_sram_root_read46_net) took guides of 3,261 um on met3 and
1,324 um on met4 for a net of about 1,800 um between its pins, and passed
on 1.38 ns of slew to bank 4's capture drivers. The root, group and SRAM
root nets had the minimum width, where the branch nets of release 1.1 had
carried the trunk's rule of double width and spacing. The last column is
the same database with that rule on its 35 root, group and SRAM root nets
(the router dropped it on one, GRT-0273). rel_12 was stopped in its
global routing stage, and commit 24cd9f8 gives those nets the rule.

7 rel_13
========

rel_13 is `make signoff` in a fresh clone of commit 24cd9f8 at twelve
threads, started at 04:52 UTC on 2026-12-27. Its placement and tree step
equal rel_12's, and the trunk script gave its rule to 35 nets (FLW-0820).
The clock report on its tree step's database
(runs/clock_report_rel13_cts.md) and on a global route of the report's own
session (runs/clock_report_rel13_grt.md) read at the slow corner, func
mode:

=====================================  ===========  ============
Figure                                 tree step    global route
=====================================  ===========  ============
insertion delay, latest pin            3.370 ns     3.454 ns
skew                                   0.381 ns     0.560 ns
largest clock slew                     0.885 ns     0.953 ns
gate arrival, all four gates           0.569 ns     0.569 ns
=====================================  ===========  ============

The tree step's report passes. The report on the global route passes in
the func mode at both corners and in the shift mode at the fast corner,
and misses in the shift mode at the slow corner: 1.141 ns of slew at
clock_tree_win_channel_0_leaf_0/A (2 pins over the limit of 1.0 ns) and
0.817 ns of skew (verdict MISS, runs/clock_report_rel13_grt.md, section
6). An earlier version of this record called both reports passing; that
was wrong (design review, finding R26). On the global route of the func
mode the latest pin is u_apb/u_req_sync/q on the ungated branch
(3.454 ns), whose channel group of 13 sinks hangs on a driver at the hub;
the window reads 3.273 ns. Each mode and corner of the report routes
globally in a session of its own, and the routes differ: in the func
mode at the slow corner the router dropped the rule of
clock_win_channel_1_net (GRT-0273) and the largest clock slew was
0.953 ns, at the ungated channel group's pad (clock_balance_46/A), while
in the func mode at the fast corner and the shift mode at the slow
corner the largest was at the input of the window's channel leaf driver
of the west column, 0.590 ns and 1.141 ns.

rel_13 then stopped in the flow's global routing stage after 93 minutes,
in the incremental route that follows the antenna diodes:

::

   [INFO GRT-0015] Inserted 8191 diodes.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_sram_root_read810_net
   [ERROR GRT-0183] Net clock_free_channel_0_net: heap underflow during 3D maze routing.
   make signoff exit 2 after 7819 s

Its first global route had ended with an overflow of 12 (2 on met1, 7 on
met3, 3 on met4), where route_12's had none, and its repair after the
route had run as on route_12. clock_free_channel_0_net is one of the 35
nets that carry the trunk's rule since commit 24cd9f8. Commit 03f0733
takes the rule off those nets for the repairs' incremental routes and puts
it back before detailed routing; the trunk nets keep it, as on route_12.
That change has not run through a global routing stage, and no routed or
extracted figure of the new clock plan exists yet.

8 Far sink groups and scan_clk's way north
==========================================

rel_13's tree step (its 4_cts.odb) was read again on global routes of
single sessions at the slow corner in the func mode (estimate_parasitics
on the session's own route), with the clock paths to the latest pins:

::

   clock_free_channel_0/X   (clkbuf_16)   1 load   0.624 pF   slew 0.940   delay 1.076
   clock_balance_46/X       (clkbuf_2)                                     delay 0.540
   clock_tree_free_channel_0_leaf_0/X                                      3.454 ns at u_apb/u_req_sync/q

The ungated branch's channel group of the west column (13 sinks at
x = 700 um in the read channel) and the window's (9 sinks at x = 809 um)
each hung on a driver at the hub, 1,700 um away. clock_free_channel_0_net
took guides of 2,387 um on met3 and 935 um on met4. At the tree step
balancing had padded the window's group by 0.67 ns (three clkbuf_2) and
the ungated group by 0.97 ns (two), on the placement estimate of those
wires. Their route varied between sessions,
which is why the report on the global route missed in the shift mode at
the slow corner (section 7; design review, finding R26).

The same route gave the shift-mode hold paths at the fast corner:

::

   u_apb_mux/place23651/X   (clkbuf_8)   0.291 pF   delay 0.261
   u_apb_mux/place23650/X   (clkbuf_8)   0.275 pF   delay 0.547
   apb_paddr[11] -> u_apb/reg_addr[11]   hold slack -0.097 ns
   scan_in[7] -> u_apb/reg_wdata[26]     hold slack -0.025 ns

Placement had put the buffers of scan_clk's way north to the apb_clk
multiplexer on a straight line at x = 1,185 um, across bank 1 and bank 5.
Their nets took guides of 2,426 um (539 of them on met1 and 986 on met2)
and 1,656 um for hops of 520 um, and the apb_clk flops took scan_clk
0.76 ns after the shift constraints' reference pin, where the tree step's
estimate had the two trees' means within 0.1 ns (section 5). The flow
times only the functional constraints, whose allowance for these inputs is
0.4 ns (design review, finding R27).

Two trials on rel_13's placement (the 3_place.odb of its fresh clone), the
whole tree step at four threads and the clock report on the tree step and
on global routes of its own sessions; in the run table they are cts_14c1
and cts_14c2, and col2's reports are runs/clock_report_cts14c2_cts.md and
runs/clock_report_cts14c2_grt.md:

- col1: the scan_clk buffers to the apb_clk multiplexer stand fixed at
  equal steps along a way through the gap nearest the multiplexer (the
  west gap at x = 769 um) and along the top of the north macros, 2,834 um
  (FLW-0827). Each far group (centre above the foot of the south macros,
  in another column than the hub's) has its driver at the foot of its
  gap, fed by a column driver at the hub.
- col2: as col1, with the far groups of a column joined into one group a
  branch (clock_win_gap_0, 18 sinks; clock_free_gap_0, 106 sinks), since
  in col1 four group nets shared the west gap with the write clock of
  bank 1 and bank 5, and the route took clock_free_channel_0_net round the
  core's west edge (2,214 um of guides for 450 um).

Figures at the slow corner, from the clock report (tree step on placement
parasitics, the others on the report's own global routes); the shift hold
slack is the worst from the APB inputs and scan_in[7] at the fast corner
on a global route of a single session:

=====================================  ===========  ===========  ===========  ===========
Figure                                 rel_13       col1         col2         limit
=====================================  ===========  ===========  ===========  ===========
tree step, insertion                   3.370 ns     3.340 ns     3.275 ns     3.3 (gate)
tree step, skew                        0.381 ns     -            0.333 ns     0.40 (gate)
global route, func, insertion          3.454 ns     3.385 ns     3.362 ns     3.5 ns
global route, func, skew               0.560 ns     0.540 ns     0.515 ns     0.6 ns
global route, func, largest slew       0.953 ns     0.854 ns     0.826 ns     1.0 ns
global route, shift, largest slew      1.141 ns     1.228 ns     0.868 ns     1.0 ns
global route, shift, skew              0.817 ns     0.774 ns     0.610 ns     0.6 ns
apb_clk flops after the reference      0.76 ns      0.36 ns      0.24 ns      -
shift hold, APB inputs, fast corner    -0.097 ns    +0.294 ns    +0.399 ns    0
=====================================  ===========  ===========  ===========  ===========

The tree-step figure of col1 is its balancing log's latest pin
(FLW-0956); its tree-step report was not run. col1's slew of 1.228 ns in
the shift mode was at the write clock driver of bank 1 and bank 5 in the
west gap (clock_sram_write_column810/A). col2 is the first tree step of
the clock plan within the gate for detailed routing of the specification,
section 7.2 (3.3 ns and 0.40 ns). Its report on the global route still
misses the skew in the shift mode at the slow corner by 0.010 ns, at an
ungated flop of the joined west group (u_win/u_residual/base_q[11],
7.121 ns from the scan_clk port) whose leaf driver's input ramped
0.868 ns in that session; in the func mode at the same corner the
window's spread is 0.515 ns. These sessions route the same database
differently, so a single global route is one sample, and the routed
database decides.

Commit beff5c2 is col2's flow. rel_15 is `make signoff` in a fresh clone of
it at twelve threads, started at 08:42 UTC; rel_14, a fresh clone of
2b9d1ac started at 07:40, was stopped in its global routing stage for it.
rel_13's own build was resumed at its global routing stage with commit
03f0733's antenna script at four threads (rel_13r): the incremental
route after 8,191 diodes that had stopped rel_13 with GRT-0183 ran through
(FLW-0824: the rule taken off 35 nets for the repairs). After its antenna
rounds clock_free_channel_0_net, 1,700 um long into a clkbuf_2 pad,
carried 62 diodes and 1.611 ns of slew at that pad, and the window's
channel leaf driver of the west column 1.208 ns. After rel_15's global
routing stage, where the far groups hang on gap drivers, no clock net
carried more than 6 diodes but scan_clk's last net into the apb_clk
multiplexer (22).

9 rel_15
========

rel_15 is `make signoff` in a fresh clone of commit beff5c2 at twelve
threads, started at 08:42 UTC on 2026-12-27. Its tree step equals
cts_14c2's (FLW-0956: latest pin 3.266 ns). Its first global route ended
with no overflow (rel_13: 12), the global routing stage took 2,868 s
(rel_13 stopped after 5,582 s in it), and the incremental routes after the
antenna diodes ran through with the rule taken off 35 nets (FLW-0824).
Detailed routing took 3,265 s and ended with no violation and a clean
antenna check.

The clock report on its detailed route before make eco (base/5_route.odb,
extracted by the report's sessions with OpenRCX) reads:

=====================================  ===========  ===========  ===========
Figure, slow corner                    global       extracted    limit
                                       route        (rel_15)
                                       (cts_14c2)
=====================================  ===========  ===========  ===========
insertion delay, func                  3.362 ns     3.549 ns     3.5 ns
skew, func                             0.515 ns     0.672 ns     0.6 ns
largest clock slew                     0.826 ns     1.253 ns     1.0 ns
clock pins over 1.0 ns of slew         0            35           0
gate arrival, all four gates           0.536 ns     0.550 ns     1.5 ns
=====================================  ===========  ===========  ===========

At the fast corner the report passes in both modes (insertion 1.259 ns,
skew 0.233 ns, slew 0.598 ns). In the shift mode the apb_clk tree's mean
arrival from the scan_clk port is 2.312 ns at the fast corner against 2.318
to 2.366 ns for the core_clk regions, so scan_clk's new way keeps the two
trees together once extracted.

All 35 clock pins over the slew limit are loads of the SRAM roots: 11 each
of the read roots of the west, second and east macro columns (up to
1.219, 1.108 and 1.253 ns) and the write driver of bank 1 and bank 5 on
the west write root (1.046 ns). The latest pin's path:

::

   u_core_mux/u_cell/X            mux2_8       0.111 pF   0.502   0.541
   u_gate_win/u_cell/GCLK         sdlclkp_4    0.067 pF   0.636   1.176
   clock_balance_38/X             clkbuf_2     0.010 pF   0.343   1.520
   clock_sram_root_read2456/X     clkbuf_16    0.604 pF   0.635   2.155   slew 0.860
   clock_sram3_capture0/X         clkbuf_16    0.216 pF   1.349   3.504
   u_win/gen_bank[3].capture_q[5]/CLK                             3.549

The read root of the east column drives its eleven loads from the hub
over about 2,400 um, and the capture driver of bank 3 takes 1.35 ns with
the 1.25 ns ramp at its input. The global route of cts_14c2 had put
0.826 ns of slew on the same pin: the estimate on global routes is short
by about half on these nets. make eco repairs slew on signal nets only, so
it leaves these 35 pins (FLW-0987: 35 slew violations after its upsizing
on the first pass). rel_15 was stopped by hand at 11:58 UTC in that first
pass of make eco (its ninth routing round), since it could not end before
these records landed; it has no sign-off run, views or own checks. rel_13r
was stopped by hand at 10:59 UTC in its detailed routing stage, after the
global routing stage had ended, to give rel_15 the processors.

A trial on rel_13's placement, cts_14c3, gave each read root a clkbuf_16
repeater in the read channel at the top of the gap on the hub's side of
its column, and the west write root one at the foot of the west gap
(FLW-0828, five repeaters). On placement parasitics the repeater's stage
made the window's latest pin 3.636 ns before balancing, against 3.400 ns
on cts_14c2, and balancing brought every branch up to it: the tree step's
latest pin read 3.537 ns after balancing (cts_14c2: 3.266 ns). The
placement estimate, like the global route's, does not see the slew that
the routed read roots carry, so it charges the repeater's stage and none
of the ramp it removes; the trial was not adopted, and its routed effect
is not known. The read roots' routed wires on rel_15 explain part of the
gap between estimate and extraction: clock_sram_root_read2456_net has
1,604 um on met3, 811 on met4, 453 on met2 and 71 on met1, where the
estimate takes every clock wire at met3's resistance. In the slow
corner's SPEF of the clock report (OpenRCX, max RC) that net carries
0.546 pF and 1,808 ohm of wire, 0.62 ohm for each um routed against the
platform's 0.157 ohm/um for clock wires on met3; the west column's read
root 0.372 pF and 2,366 ohm, the west write root 0.597 pF and 989 ohm.
On rel_15's tree step (its 4_cts.odb) the placement estimate gives
clock_sram_root_read2456_net 0.514 pF of wire against 0.546 pF extracted,
and the driver's output ramps 0.859 ns against 0.860 ns; the ramp at the
far loads is 0.885 ns estimated and 1.253 ns extracted (west column: 0.724
against 1.219 ns). The capacitance is estimated well, and the resistance
along the wire is not. A first try with the clock wires estimated at
0.5 ohm/um and 0.2 fF/um left the capture registers' latest pin at
3.177 ns on that database (platform's values: 3.174 ns; extracted:
3.549 ns), so a plain per-um figure does not reproduce the ramp either.
Making balancing and a repeater's trial see the routed ramp is the next
step this record leaves open.
