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

Both reports pass. On the global route the latest pin is
u_apb/u_req_sync/q on the ungated branch (3.454 ns), whose channel group
of 13 sinks hangs on a driver at the hub; the window reads 3.273 ns.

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
