..
   ----------------------------------------------------------------------------
   r16_layout.rst
   Run record: global route and layout of the repaired RTL
   ----------------------------------------------------------------------------

#######################################################################
R16 Global route and layout of the repaired RTL
#######################################################################

rel_17, the first `make signoff` of the repaired RTL (run record R15),
ended its global route with 22 overflows in the read channel and at the
mouths of the macro gaps. This record covers the cause, the change of the
met1 adjustment that removed them, the build rel_18 that followed, and the
round figures measured again on the same RTL. The RTL is that of commit
da44079, unchanged since.

1 Global route overflow
=======================

Every overflowing tile of rel_17's last iterations was a horizontal one
over by a single track, with 12 to 18 tracks of capacity: met3 keeps its
ten tracks a tile, and met1 loses the followpin rails and 45% of the rest
to the layer adjustment. The cell density in the channel is low (13 to 40%
of each 27.6 um column of the channel on rel_17's tree step), so met1 is
free there, but the adjustment is set for the whole layer. Between
iterations the tiles over the limit moved between the channel (x = 807 to
828 um and 1,470 to 1,477 um) and the south row's foot at the west gap
(x = 731 to 794 um, y = 676 to 704 um), which is a router at the edge of
its capacity rather than one crowded spot.

Each trial below routed rel_17's tree-step database (4_cts.odb, 4_cts.sdc)
with the flow's global route setup and without the stage's repairs and
antenna diodes, at six threads.

=========  ==================================================  ==========  ==============  =============
Trial      Change                                              Overflow    Rules taken     Wirelength
                                                                           off (GRT-0273)
=========  ==================================================  ==========  ==============  =============
rel_17     flow of commit da44079 (met1 0.45)                  22          3               7,433,659 um
grt_17a    trunk rule without its double spacing               9           1               7,345,905 um
grt_17b    met1 0.40                                           stopped     1               -
grt_17c    met1 0.35                                           0           0               7,274,994 um
grt_17d    met1 0.35, logic band held at 0.45 by a region      0           0               7,381,902 um
=========  ==================================================  ==========  ==============  =============

grt_17b had taken the rule off clock_sram_root_read46_net and was still
removing overflow after 51 iterations when it was stopped. grt_17c ended
with no overflow in 21 minutes:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            817920        267908           32.75%             0 /  0 /  0
   met2            741306        233705           31.53%             0 /  0 /  0
   met3            891015        248045           27.84%             0 /  0 /  0
   met4            503553         60558           12.03%             0 /  0 /  0

Its guides keep every SRAM root on met3 and met4 apart from the pin stacks
(62 um of guide on each lower layer at the read roots, a tile for each of
their pins), where rel_15's routed read root of the east column had 453 um
on met2 and 71 um on met1. The flow now sets met1 to 0.35
(flow/global_route_setup.tcl).

Two trials that raised met1 only in the channel were stopped at the
router's resource table. set_global_routing_region_adjustment lowers the
capacity in its region further, on top of the layer adjustment (0.2 in the
channel gave 16,162 fewer met1 resources, not more), and with a layer
adjustment of 0.3 and region adjustments of 0.214 over the band and the
strip, the table read 26,537,163 met1 resources (a reduction of -1,914%).
Neither gives a channel more capacity than the rest of the layer.
grt_17d, run later at three threads, set met1 to 0.35 and a region
adjustment of 0.154 over the logic band under the south macro row, which
holds the band at 0.45 overall; its table read 748,750 met1 resources, as
expected, and it ended with no overflow and no rule taken off, with a met1
demand of 241,083 against grt_17c's 267,908. It has not been taken to
detailed routing.

2 rel_18
========

rel_18 is one `make signoff` at twelve threads in a fresh clone, begun
from commit f5aeedb at 03:58 UTC. The clone was brought to commit 36be329,
the met1 adjustment of section 1, before its global routing stage began;
no earlier stage reads that file, and the stages up to the tree step
repeat rel_17's databases exactly (the same digests of 2_4_floorplan_pdn,
3_5_place_dp and 4_1_cts in the flow's log). Its global route therefore
repeats grt_17c: no overflow, every trunk rule kept, 8 minutes.

The stage's repair then read the global routes. Setup was missed at 22
endpoints by up to 1.068 ns, and repair_timing left one at -0.155 ns
(RSZ-0062), in the regenerator; it inserted 62 hold buffers. The antenna
repair of the stage left no violation, and one net, u_apb/place24127 to
u_apb/reg_wdata[26], ended with 21 diodes and 1.858 ns of slew at the
slow corner on the router's parasitics, for make eco to take.

Detailed routing took 3,916 s to its first clean result, against 2,371 s
on route_12. Its first iteration found 77,202 violations, most of them
met1 shorts (27,064) and met3 shorts (15,890). With met1 at 0.35 the
router puts about 2.0 m of wire on met1, which the tighter adjustment kept
for pin access, and the first iterations were slow (13 minutes each); the
count fell to 257 by the fifth iteration and to none at the twelfth. The
antenna rounds after it added 355, 50, 12 and 5 diodes, each followed by
a detailed route of about ten minutes.

3 Clock tree on the routed database
===================================

The project's clock report (scripts/clock_report.sh) on rel_18's finish
stage, before make eco, with OpenRCX parasitics (max RC at the slow
corner), is runs/clock_report_rel18_route.md. At the slow corner in the
func mode:

=====================================  ===========  ===========  ===========
Figure, slow corner                    rel_15       rel_18       limit
                                       extracted    extracted
=====================================  ===========  ===========  ===========
core_clk insertion delay               3.549 ns     3.318 ns     3.5 ns
core_clk skew                          0.672 ns     0.472 ns     0.6 ns
largest clock slew                     1.253 ns     1.400 ns     1.0 ns
clock pins over 1.0 ns of slew         35           10           0
apb_clk tree skew                      -            1.134 ns     0.8 ns
gate arrival, all four gates           0.550 ns     0.553 ns     1.5 ns
=====================================  ===========  ===========  ===========

No SRAM root is over the slew limit on this route, and the core_clk
targets are met at both corners in both modes. The ten pins over the
limit and the apb_clk skew are in the apb_clk tree, whose latest sink is
u_apb/apb_prdata[5] at 3.661 ns with a 1.400 ns ramp. At the fast corner
the report passes every figure (core_clk 1.214 ns of insertion and
0.190 ns of skew, largest slew 0.655 ns). The SRAM read roots' guides kept
met3 and met4 (section 1), which is the difference from rel_15 that this
record can name; their routed layers were not counted.

make eco then measured, on its own extraction, a worst setup slack of
+0.087 ns and a worst hold slack of -0.191 ns at the slow corner before
its repair, with 91 pins over slew at the slow corner, 22 at the typical
and none at the fast. Its first pass split seven apb_clk and ungated leaf
nets and four signal nets, upsized six drivers and added one hold buffer,
after which 9 slew misses remained before its routing rounds.

4 Not run
=========

rel_18 was in the routing rounds of make eco's first pass when this record
was written, at 09:05 UTC, and the session's runs end with it. Not run on
a layout of the present RTL: the hand-off views, `signoff run`, the
gate-level runs, equivalence, scan flush, the reset X-check and the clock
report on the final database. The layout picture runs/layout_rel18_route.png
shows rel_18's finish-stage database (drawn by scripts/layout_dump.tcl and
scripts/layout_picture.py; colours as in layout_eco14.png).

5 Round figures
===============

make round-figures runs the testbench's workload case in a harness that
dates each phase of the rounds from the sequencer. On the present RTL at
L = 64 the estimation takes 789 cycles (est_start to est_done), not 785,
because every estimator read in the receiver has a stream delay of six
cycles, and the sequencer's states take 9 cycles, not 8. A round takes
11,622 or 11,623 cycles, and four rounds end 46,490 to 46,493 cycles after
the epoch start, 2,732 cycles before the overwrite. Specification
sections 5.3 to 5.5 and the control unit notes give these figures. The
budget comment in rtl/sequencer.sv still quotes older phase lengths
(estimation 779, regeneration 308); it was left, since an RTL change
would have changed the layout's sources.
