..
   ----------------------------------------------------------------------------
   r05_routing_and_signoff.rst
   Run record: routing to GDS and the first whole sign-off
   ----------------------------------------------------------------------------

###############################################
R05 Routing to GDS and the first whole sign-off
###############################################

Run route_5 took the frozen RTL (6463df4) from synthesis to GDS with the flow
of commit 803cd6e, twelve threads, in an emptied build/flow: synthesis to
the tree ran with commit 776d8cd, whose stages up to the tree 803cd6e leaves
unchanged, and global routing onward ran again with 803cd6e after the first
attempt stopped (section 2). The sign-off, make checks and make handoff then
ran on it one after another, which is what make signoff does; make signoff
itself has not run as one command. Every figure below is from that run
unless it names another.

1 Macro rows and the read pins
==============================

Global routing works on gcells of 6.9 um from the die's lower edge. In
route_3 and route_4 (run record R04) the last 84 overflowing tracks lay on
read data pins at the top edge of the south row. The macro placement aimed
that edge 0.8 um above a gcell line, but the pin snap of place_macro then
lifted it by 0.55 um, to 1,070.85 um, 1.35 um above the line. The SRAM's
met1 to met4 obstructions end 0.62 um inside its top edge, so they entered
the pins' gcells by 0.73 um, and the router counts a vertical track as
blocked across the whole gcell: the report gave those gcells a capacity of
zero or one::

    violation type: Vertical congestion
        srcs: net:u_win/gen_bank\[2\].bank_rd_data\[10\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (1890.6000, 1069.5000) - (1897.5000, 1076.4000)

place_macro puts the pin centres on a 0.68 um grid; the pins lie 0.53 um
inside the edge. The macro placement now searches that grid for the first
south top edge 0.2 to 0.45 um above a gcell line over a 640 um logic band,
and the first north bottom edge (the north row's pin edge) 6.0 to 6.6 um
above a line at least 100 um higher. It checks each macro once placed
(FLW-0914), and check_floorplan holds both windows. On the database of
cts_3 it failed as it should::

    FAIL macro_rows     bank 0 pin edge 1070.85 um is 1.35 um above a gcell line, outside 0.2 0.45; ...

The rows of route_5 lie at 674.03 um (top edge 1,090.57 um, 0.37 um above
a line) and 1,192.87 um (6.07 um above a line), with a read channel of
102.30 um and a logic band of 663.15 um. The window branch of the clock
trunk grew from about 790 to 811 um.

2 Global routing
================

With the macros moved and the layer adjustments of route_3 (0.45, 0.35,
0.10 and 0.10 on met1 to met4), the first route of route_5 left 86 tracks
over capacity after 30 rounds, none at the macro pins: 78 on met3, one
track each, in the read channel beside the central gap (x 1,677 to 1,697 um
and 2,111 to 2,118 um, y 1,097 to 1,193 um). A global route on the same
database of the clock tree, in a session of its own without pin access,
with 0.0 on met3 and 0.05 on met4, left none::

    met3            891015        255190           28.64%             0 /  0 /  0
    Total          2814560        749668           26.68%             0 /  0 /  0

Those adjustments are now the flow's. The flow's route, with pin access,
needed its extra rounds and ended with no overflow::

    met3            891015        251010           28.17%             0 /  0 /  0
    Total          2814560        750852           26.68%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 6820691 um

The first attempt of route_5 stopped in the antenna repair::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net u_apb/u_req_sync/stage1_q

The five synchronizer nets are dont_touch through placement, the tree and
timing repair so that no buffer enters them. The antenna step now releases
them, since only diodes follow; the repair after detailed routing reads the
database that it wrote. Repair at global route ended with setup WNS
+0.008 ns and hold above its 0.15 ns margin (61 hold buffers). Five antenna
rounds at a 30% ratio margin inserted 14,789 diodes and 655 jumpers;
check_antennas then found 5 nets over the rule on the global routes, which
were left to the repair after detailed routing. The count of diodes is
large: 2,422 nets broke the rule before repair, long nets on met1 to met4
across a 3.2 mm die.

3 Detailed routing and GDS
==========================

Detailed routing (twelve threads) took 59 minutes, of which the first
route went from 70,125 violations to none in 13 rounds. The repair after
detailed routing then ran four antenna rounds, each followed by a detailed
route, with 401, 101, 8 and 1 diodes, and ended with no violation::

    v = 70125, 27304, 24424, 4759, 1117, 266, 137, 65, 20, 9, 8, 8, 0
    [INFO GRT-0015] Inserted 401 diodes.   ... [INFO ANT-0002] Found 20 net violations.
    [INFO GRT-0015] Inserted 101 diodes.   ... [INFO ANT-0002] Found 4 net violations.
    [INFO GRT-0015] Inserted 8 diodes.     ... [INFO ANT-0002] Found 1 net violations.
    [INFO GRT-0015] Inserted 1 diodes.     ... [INFO ANT-0002] Found 0 net violations.

Fill, the flow's final report (OpenRCX and its own IR estimate) and the GDS
merge followed. The run took about 23 minutes from synthesis through the tree and
72 minutes from global routing to GDS. runs/layout_routed.png shows the routed database
(correlator red, estimator blue, regenerator green, window orange, control
purple, bridge brown, macros grey).

4 Sign-off of route_5
=====================

`signoff run signoff/bolan_rrx.toml --record` ran complete on route_5 in 34
minutes, in the func and shift modes at ss 100 C 1.60 V, tt 25 C 1.80 V and
ff -40 C 1.95 V, and wrote runs/signoff.csv. runs/signoff_route5.txt holds
its printed verdicts. The block is one flat level, so its sign-off timing is
its flat timing::

    SIGNOFF FAIL bolan_rrx (not signed off): 25 passed; failed: slack, clocks,
    electrical; open: rtl; not applicable: frozen, rebuilt, levels, faults, record

Passed: lock, design, bench (12 runs), coverage (98.1% of lines, 97.9% of
branches), mutants (29 of 30, 18 of 20 in control), gatesim (both netlists,
four starts), size (64,821 logic cells), equiv (13,384 registers), structure,
crossings, placement (utilization 50.0%), macros, grid, routing (no open,
short or rule violation), antenna, power (139.1 mW on the workload at the
typical corner), ir (0.040% on VGND, 0.027% on VPWR), drc (236 KLayout rules,
no marker), lvs, corners, parasitics, constrained, exceptions, sdc and goals.

Failed:

=============  ==========================================================================================
Check          Items
=============  ==========================================================================================
slack          setup, func, slow: -0.215 ns, 2 endpoints, u_win/u_residual/base_q[16] to fresh_q[23]
               hold, func, typical and fast: -0.046 and -0.024 ns, 5 endpoints each, SRAM address pins
               hold, shift, slow, typical and fast: -0.234, -0.210 and -0.136 ns from scan_in[7]
electrical     slew over 1.0 ns: 2,351 pins at the slow corner, 89 typical, 46 fast; worst 3.75 ns
               capacitance: 9 drivers at the slow corner, worst u_apb/place21027 at 444 fF (limit 199 fF)
               port buffer: scan_in[7] reaches a flop with no buffer
clocks         clock slew at the typical corner: 1,031 ps against 150 ps at 15 of 13,383 pins
               port skew: 0.621 ns against 0.5 ns at u_win/gen_bank[0].capture_q[31]
rtl (open)     3,272 of 12,632 registers' next states differ; 1,221 RTL registers unpaired
=============  ==========================================================================================

The flow's own repair at global routing had ended with setup WNS
+0.008 ns. Extracted, the long nets carry more: the slew misses sit on nets
that the detailed router took around the macros, and on their antenna
diodes.

5 Clock tree after routing
==========================

scripts/clock_report.sh on the final database of route_5, with OpenRCX
parasitics, at the slow corner in the func mode (runs/clock_report_route5.md
holds its summary tables):

============================================  ===============  ==================
Figure                                        Limit            route_5
============================================  ===============  ==================
arrival at the four regional gates            at most 1.5 ns   0.75 to 1.27 ns
insertion delay, latest flop or macro pin     at most 3.5 ns   5.61 ns (missed)
skew on core_clk                              at most 0.6 ns   1.33 ns (missed)
skew on apb_clk                               at most 0.8 ns   0.23 ns
largest clock slew, 16,238 clock input pins   at most 1.0 ns   1.58 ns (missed)
core_clk flops behind a regional gate         at least 85%     96.1%
enable slack                                  at least 0       6.27 ns
gates between an enable flop and its gate     at most 3        0
============================================  ===============  ==================

The latest pins, the largest slew and the skew all sit on the window's tree.
The tree step builds the 16 SRAM clock pins of a gated net as a macro tree
of their own and hangs the registers' tree below it; it grouped the pins
four to a leaf net, up to 1,366 um across::

    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 1366.2 um.

One such net, clknet_leaf_3_win_clk, runs from x = 31 to 1,693 um and
y = 665 to 1,119 um with 114 pins, the clk0 pins of banks 0, 1 and 2 among
them. Before routing, with estimated wires, the same tree showed a largest
slew of 0.93 ns and a skew of 0.62 ns; the router took those wires around
the macros. Flops on the other branches reach 4.3 to 4.6 ns, and the clock
report's slew check passed at the fast corner (0.72 ns).

Three attempts on the same placement, at the tree step only, did not
serve and are not in the flow:

- -macro_clustering_size 1: the tree step found no sink after clustering
  (CTS-0019, 0 sinks) and dropped the window's gated net; the balancing
  script then found no u_gate_win/u_cell.
- -macro_clustering_size 2 with a diameter of 120 um: 14 clusters, but only
  two leaf buffers with an average sink wire of 1,206 um, and a latest pin
  of 4.90 ns before routing.
- Taking the SRAM clock pins off the net for the tree step and hanging each
  on the window leaf net with the nearest flop: the clk0 pins then lie 375
  to 964 um from any window flop, since the window's flops sit in the read
  channel and the clk0 pins on the far edges.

The next step is the project's own drivers for the SRAM clock pins, placed
beside them and fed from the window gate, at the tree step.

The clock report's slew item was seen to fail on the database of cts_3,
where the apb_clk root multiplexer drove the wire to the tree's root buffer
at 1.33 ns, before the entry buffer of section 1 was added::

    | Largest clock slew, over 15797 clock input pins | 1.329 ns (at clkbuf_0_apb_root/A; 1 pins over) | at most 1.0 ns | MISS |

The antenna diodes that the routing step put on clock nets (309 pins) are
counted apart from other loads; any other load on a clock tree still fails
the report.

6 Repair on the routed database
===============================

The flow's repairs up to global routing see estimated wires. flow/eco.tcl
repairs the routed database before the fill cells (as PRE_FILLCELL_TCL):
it extracts the routed wires with OpenRCX at both corners in a session of
its own, reads the SPEF files, repairs slew and capacitance (10% margin),
setup (0.05 ns) and hold (0.1 ns), adds a delay cell after scan_in[7],
legalizes only new and resized cells, destroys the wires of every net whose
pins changed or moved, and routes those again. On route_5 its timing at the
start equalled the sign-off's::

    worst slack max -0.215
    worst slack min -0.024
    tns max -0.295

The repair then found 409 slew and 5 capacitance violations, resized 318
cells and added 35 buffers, found no setup miss left, and added 18 hold
buffers; with the delay cell, 54 cells were new, and the wires of 738 nets
were routed again. The first detailed route went from 10,714 violations to
none. The check after it found 12 nets over the antenna rule; the repair put
in 42 diodes, and the detailed route after it stopped::

    [ERROR DRT-0352] Input route guides are congested.

The stage's incremental global route ends with congestion (GRT-0115) in a
session loaded from the routed database, although the flow's route of the
same layout had none; guides that such a route saves are marked congested,
and the detailed router refuses them. grt::set_allow_congestion did not
change that for the route inside repair_antennas, and odb gives no way to
clear the mark. Earlier attempts stopped on OpenRCX in the same session,
which left wires that the detailed router refused (DRT-1010, now in a
session of its own), on the padding of tie cells next to new cells (tie
cells now move), on the router's removed layer options, and on the
floorplan's layer capacities that the database keeps (the stage now sets
the flow's).

The stage is therefore not in the flow, and the sign-off figures of this
record are those of route_5 without it. A trial with the antenna round left
out ran afterwards; its outcome is in section 7.

7 Trial without the antenna round (eco_trial)
=============================================

A copy of the stage with the antenna round left out ran on the routed
database of route_5 (run eco_trial, not in the flow), and `signoff run` ran
on its GDS with an output folder of its own. Against route_5 it gave:

===========================================  =========================  ===========================
Item                                         route_5                    eco_trial
===========================================  =========================  ===========================
setup, slow corner                           -0.215 ns, 2 endpoints     -0.108 ns, 1 endpoint
hold, func mode                              -0.046 ns, SRAM addresses  met
hold, shift mode                             -0.234 ns from scan_in[7]  -0.040 ns from apb_pwrite
pins over the slew limit, slow corner        2,351                      420
drivers over the capacitance limit, slow     9                          11
clock slew over 150 ps, typical corner       15 pins, 1,031 ps          10 pins, 967 ps
port skew, slow corner                       0.621 ns                   0.577 ns
antenna                                      pass                       12 nets fail
parasitics, LVS                              pass, pass                 3 trunk nets open
===========================================  =========================  ===========================

The twelve antenna misses are the nets that the round left out would have
taken. The three nets without parasitics are the trunk's branch drivers,
clock_branch_est_drive_net, clock_branch_ctl_drive_net and
clock_branch_win_drive_net, which carry the trunk's non-default rule. The
trial's LVS found each of them in two pieces, so the stage left them open;
why is not yet known. The trial's DRC had not ended when this record was
written. The worst slew is now at the select pin of the apb_clk root
multiplexer (3.53 ns). The trial shows what the stage gains once its
antenna round routes, and what it must not break.
