..
   ----------------------------------------------------------------------------
   r09_eco.rst
   Run record: the repair on the final database as a stage of the flow
   ----------------------------------------------------------------------------

#######################################################################
R09 The repair on the final database as a stage of the flow
#######################################################################

This record covers the runs eco_8a, eco_8b, eco_8c and eco_8: make eco
(flow/eco.tcl and flow/eco_route.tcl) on the final database of route_8,
the build of run record R08, in a copy of its work folder, twelve threads.
eco_8 ran the stage of commit 9bd87ae: the files of that commit were in
place when it started, and it was committed while it ran, unchanged.
Synthesis to the finish stage are route_8's, from commit 9c3581d; no file
that those stages read changed since, but for flow/config.mk, which gained
ECO_SLEW_MARGIN. make signoff now runs make eco after the finish stage, and
the views, the sign-off and the project's checks read the variant eco.

1 The slew misses of route_8
============================

The sign-off of route_8 found 373 pins over the 1.0 ns slew limit at the
slow corner (71 at the typical). Timing route_8's final database with the
sign-off's own parasitics (OpenRCX, slow corner) and func.sdc gave 23 nets
whose slowest load or driver pin is over 0.9 ns; every pin over 1.0 ns lies
on them. A list of every net with a load pin over 0.8 ns gave 76.

Most of the drivers are buffers of the flow's repairs (28 buf_4 and 23 buf_6
of the 76, then clkbuf_16, buf_8, buf_12 and clkbuf_8) and a few gates of
u_regen/u_product_i (nand2_1, nor2_1, a21oi_2). The worst nets each lead
one mux4 input in u_regen 530 to 650 um away and carry dozens of antenna
diodes, whose own detours lengthen the wire:

=====================  ========  =========  ======  ==============================
Net                    Driver    Load       Diodes  met1 / met2 / met3 / met4
=====================  ========  =========  ======  ==============================
u_regen/net19976       buf_6     mux4_2 A2  46      102 / 447 / 994 / 561 um
u_regen/net20496       buf_6     mux4_2 A2  33      260 / 578 / 881 / 265 um
u_regen/net19572       clkbuf_8  mux4_2 A1  36      415 / 433 / 960 / 637 um
net18148               buf_6     two flops  15      68 / 276 / 814 / 631 um
=====================  ========  =========  ======  ==============================

u_regen/net19976 spans 533 um from driver to load over 2,104 um of wire.
A trial that stepped each driver up its cell family on the same extracted
net (sign-off parasitics, no routing) brought 73 of the 76 nets under
0.8 ns and left three over 1.0 ns at the largest size: u_regen/net19572
(1.30 ns at clkbuf_16), u_regen/net20496 (1.10 ns at buf_16) and net20492
(1.02 ns at buf_16). Setup slack stayed at +0.073 ns in that trial.

2 The stage
===========

flow/eco.tcl reads the base variant's final database, removes the fill,
extracts it with OpenRCX in a session of its own (the kit's rules at the
three corners, with the cut resistances of the kit's technology LEF, as the
sign-off's extraction sets them), and then:

- steps up the driver of every signal net whose slowest pin is over 0.8 ns
  (ECO_SLEW_MARGIN = 20%) one size at a time within its family, timing each
  size on the extracted net, until the net is under it. The platform's
  dont-use cells are skipped, and so are clock nets, the synchronizer nets
  and the trunk's cells;
- splits each net still over 1.0 ns at its largest driver: its antenna
  diodes are removed and a buf_8 goes halfway between the driver and its
  loads, so that each half is routed afresh and gets only the diodes that
  its own route needs;
- repairs setup or hold only where its slack is under 0.05 or 0.02 ns (not
  reached in these runs);
- legalizes with every unchanged cell locked, destroys the wires of every
  net whose cells changed or moved, and routes those globally in an
  incremental route.

flow/eco_route.tcl routes in a session of its own, with the trunk's wires
held (section 3), runs up to three antenna rounds (diodes at a ratio margin
of 10%, then routing again), and writes the database only if the routing
has no violation, no antenna violation is left, every net is routed and
the trunk's wires are as they were. make then writes the variant's report
and GDS. A general repair_design, which route_7's ECO ran, is gone: it
reads wire-load estimates for each net it changes (EST-0027), touched ten
times as many cells and lost setup in u_regen/u_product_i (run record R07).

3 Trials
========

A first run of the stage without the split step was stopped by hand in its
detailed route, once the upsizing had left three nets over 1.0 ns; the
split step was added.

eco_8a stopped in its first antenna round with a segmentation fault in the
antenna repair (grt::RepairAntennas::setDiodeLoc, in dbInst::getBBox). The
repair names its diodes ANTENNA_1, ANTENNA_2 and on from the first number
not in use and takes every later number as free; after the 80 diodes of
the three split nets were removed, the next name was taken and the new
diode was never made. The stage now renames the diodes with the highest
numbers into the gaps, after it has listed the nets to route again.

eco_8b routed clean after two antenna rounds (42 and 8 diodes, no routing
violation), and its check of the trunk stopped it: the detailed router had
rerouted all five non-default-rule nets of the trunk, which the stage never
touched (core_root 209 to 224 um, clock_branch_ctl_drive_net 1,100 to
958 um). On route_7's ECO such a reroute left two of them open. The check
had looked only for an empty wire; it now wants length and entries
unchanged.

eco_8c held the trunk by making its nets special for the routing, with
special shapes copied from their wires, since the router never routes a
special net. The router first stopped on their guides (DRT-0218, guide not
connected to the design), which the trial then cleared; it then routed
clean in 12:54 and stopped writing its result (DRT-0300, preferred access
point not found), for the pins of the special nets.

eco_8 holds the trunk as the router's reader allows: a net whose wire is
of type FIXED is marked fixed and never routed again. Each trunk wire is
encoded again, shape for shape, as FIXED. The wire decoder's Tcl interface
cannot return an area patch's corners, so the patches (six in all) are read
from the design's DEF. The copy is decoded and compared with the original
operation by operation, and the DEF of each copy is compared with the
original's but for the word FIXED; either difference stops the round. Both
checks were seen to fail on a bad input, in a session on route_8's
database: one patch left out stops it with FLW-0962, and a patch moved by
10 nm with FLW-0960.

4 eco_8
=======

The stage ran in 47:30, and the report and GDS in 4 minutes more.

- The extraction found 373 slew violations at the slow corner, as the
  sign-off did, setup slack +0.073 ns and hold slack +0.113 ns (func,
  three corners in one session).
- 74 nets had a pin over 0.8 ns; 69 drivers were upsized, and three nets
  stayed over 1.0 ns at their largest driver (u_regen/net20496, net20492,
  u_regen/net19572). These were split, and their 80 diodes removed.
- 3 new, 69 resized and 2 moved cells; the wires of 143 nets destroyed.
  The incremental global route ended with congestion (GRT-0115).
- The detailed route and two antenna rounds (6 nets and 41 diodes, then 2
  nets and 7 diodes) ended with no routing violation and no antenna
  violation in 44:24. The five trunk wires were unchanged in length and
  entries.

5 Sign-off
==========

The sign-off's electrical, slack, clocks, routing and antenna checks ran
first on eco_8 (`--only`, its own output folder); the whole sign-off with
--record was cut (section 6). Against route_8:

=====================================  ===============  ===============
Sign-off figure                        route_8          eco_8
=====================================  ===============  ===============
slew, pins over, slow / typical / fast 373 / 71 / 0     35 / 11 / 3
drivers over capacitance, slow / typ   0 / 0            4 / 1
setup slack, worst mode and corner     +0.073 ns        +0.110 ns
hold slack, worst mode and corner      +0.031 ns        +0.030 ns
routing, antenna, clocks               pass             pass
=====================================  ===============  ===============

Of route_8's slow nets, three stay over the limit: those of the upsized
gates u_regen/u_product_i/_2131_ (1.26 ns), _2263_ (1.12 ns) and _2682_
(1.08 ns), which legalization moved by 8 to 44 um and whose wires came back
longer (_2131_'s from 310 to 570 um, _2263_'s from 243 to 678 um). The
rest of the 35 pins, and the four capacitance drivers, lie on nets that the
detailed router took up and rerouted with long detours through the
congested u_regen region, though the stage had not touched them (timing of
eco_8's final database with the sign-off's slow-corner parasitics):

=================================  =====================  =================
Net, driver                        wire, route_8          wire, eco_8
=================================  =====================  =================
est_strm_base[15], sdfrbp_1        85 um                  1,103 um, 2.76 ns
u_regen/u_product_i/_1407_, and2_1 96 um                  684 um, 2.24 ns
u_regen/u_cordic/z_term_q[16]      92 um                  708 um, 1.90 ns
u_regen/u_product_i/_0353_         48 um                  437 um, 1.68 ns
=================================  =====================  =================

The drivers and loads of these nets stand within 50 um of each other. The
upsized cells and the three split buffers add to a region that the
incremental global route already found congested, and the router's repair
of its last violations rips up and reroutes every net of a region.

6 The record run, the views and their read-back
===============================================

make handoff-views ran on eco_8's final database in 8:10, and make
release-views copied its LEF, three Liberty files and pin table to
release/ (commit 8dcadf9; the LEF and the pin table equal route_8's).
`signoff run signoff/bolan_rrx.toml --record -j 8` then ran in a clone at
commit 8dcadf9 on eco_8's work folder. Before the machine stopped, rebuilt
(five of five views equal), design, size, structure, bench, crossings,
coverage, antenna, grid, placement, macros, slack, corners and routing had
passed, and IR was running; DRC, LVS, power and the rest had not run. Its
output was lost with the machine, and runs/signoff.csv still holds
route_8's record. make handoff-readback was cut in the same way, after the
constraints at the slow corner and the views at the fast corner had
passed. `signoff run --release` has not run on eco_8.

7 Clock report
==============

make checks on eco_8's final database (clock_report_eco8.md): the ECO
stage leaves the clock nets alone, and the figures follow route_8's
within 10 ps. At the slow corner, func mode:

===========================================  ==============  ==============  ======
Figure                                       Limit           eco_8           Result
===========================================  ==============  ==============  ======
Largest clock slew                           1.0 ns          0.980 ns        pass
Gate arrival, four gates                     1.5 ns          0.539-1.276 ns  pass
core_clk insertion delay                     3.5 ns          4.949 ns        miss
core_clk skew                                0.6 ns          1.139 ns        miss
apb_clk skew                                 0.8 ns          0.799 ns        pass
core_clk flops behind a regional gate        85%             96.1%           pass
Enable slack, least of four gates            0 ns            6.993 ns        pass
===========================================  ==============  ==============  ======

The latest pin is u_win/u_stream/strm_data[17] in the window tree, whose
sinks spread from 3.841 to 4.949 ns; the other gated regions spread 0.27
to 0.37 ns. At the fast corner the insertion delay is 1.777 ns and the
skew 0.404 ns, both within their limits. scan_flush, reset_xcheck and
utilization (50.87%) passed.

8 Trial eco_8r2
===============

eco_8r2 ran the stage a second time, on eco_8's final database, in a work
folder of its own at six threads. Its first attempt stopped in the trunk
check with FLW-0960: the DEF comparison set the word FIXED aside only on
the copy's side, and eco_8's trunk wires, which the first pass had made
FIXED, differed in that word alone. Commit b2aa032 sets the wire type
aside on both sides. The second attempt found 26 nets with a pin over
0.8 ns on the extracted database, upsized 16 drivers and split three
nets (est_strm_base[15], u_regen/u_cordic/z_term_q[16] and
u_regen/u_product_i/_0353_), after which its own timing left 6 slew and 1
capacitance violations. It was in its detailed route when the machine
stopped; its result is not known.

9 Next
======

The misses that the stage leaves come from its own routing: the detailed
router rerouted nets that the stage had not touched, through a region
that the incremental global route found congested. Two ways forward stand
untried to their end: a second pass of the stage on its own result
(eco_8r2, section 8), which repeats the risk on fewer nets, and routing
the repaired nets without rip-up of the others (the other nets' wires
held as the trunk's are), which keeps the detours out but may leave the
router without room near the upsized cells.
