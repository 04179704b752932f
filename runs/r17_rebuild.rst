..
   ----------------------------------------------------------------------------
   r17_rebuild.rst
   Run record: rebuild of the repaired RTL's layout
   ----------------------------------------------------------------------------

#######################################################################
R17 Rebuild of the repaired RTL's layout
#######################################################################

rel_18 (run record R16) was lost with its build folder before make eco
had ended. rel_19 is one `make signoff` at twelve threads in a fresh clone
of commit 99c8f8d with an empty HOME, begun at 16:18 UTC on 2026-12-28.
The only change from rel_18's sources is the budget comment in
rtl/sequencer.sv, which now quotes the phase lengths of specification
section 5.3 and changes no logic.

1 Stages and their time
=======================

Every stage up to the end of detailed routing repeated rel_18. The flow's
log gives the same digests of the tree step (4_1_cts ed03b0369e), the
global route has the same resource table, no overflow and 7,274,994 um of
wire, the stage's repair again left u_regen/u_nco/u_poly at -0.155 ns on
the router's parasitics and added 62 hold buffers, and detailed routing
went from 77,202 violations to none in the same thirteen iterations. The
antenna rounds added 355, 50, 12, 5 and 6 diodes and ended with no violation.

The table below gives the time of each part of rel_19 at twelve threads.

==================================================  ==========
Part                                                Time
==================================================  ==========
synthesis to the end of placement                   about 40 min
tree step (4_1_cts)                                 1,615 s
global route stage (5_1_grt)                        4,483 s
of which repair_design at the 50% slew margin       2,779 s
detailed route to its first clean result            4,507 s
antenna rounds, each with a detailed route          about 10 min each
==================================================  ==========

repair_design in the global route stage found 8,994 slew violations at a
slew margin of 50% on the router's parasitics and resized 8,031 cells,
which is more than half of that stage. The stages from synthesis to the
finish stage took about 4 h 50 min, so that a whole `make signoff`, with
make eco (up to 1 h a pass) and the sign-off after it, does not fit in
one working session of this machine.

2 make eco, first pass
======================

make eco began at 21:16 UTC on the finish stage and, as on rel_18,
measured a worst setup slack of +0.087 ns and a worst hold slack of
-0.191 ns at the slow corner on its own extraction, with 91 pins over
slew at the slow corner, 22 at the typical corner and none at the fast.
Its clock check at the typical corner found 61 of 14,179 register clock
pins over its target of 0.135 ns, the worst u_apb/apb_prdata[5] at
0.950 ns. The first pass split seven nets: four apb_clk leaves, the two
apb_clk nets that feed them, and the ungated leaf that clocks the four
gate enables. u_apb/apb_prdata[5] itself went to a copy of its leaf
driver placed beside it (eco_clock_copy_2) and fed from the leaf's parent
net, which was split in turn, so that the apb_clk tree keeps its depth.
Whether this clears the apb_clk slew and skew misses of rel_18's clock
report has not been measured.

31 of the 61 pins were the capture flops of banks 0, 3 and 7, on the
nets clock_sram0_capture0_net, clock_sram3_capture1_net and
clock_sram7_capture1_net. These nets belong to the SRAM subtree that
flow/clock_trunk.tcl builds, and make eco leaves every net of that
subtree alone (FLW-0809):

::

   clock_sram3_capture1_net u_win/gen_bank[3].capture_q[23]$_DFF_P_/CLK 0.1661 0.6788
   clock_sram0_capture0_net u_win/gen_bank[0].capture_q[31]$_DFF_P_/CLK 0.1505 0.5470
   clock_sram7_capture1_net u_win/gen_bank[7].capture_q[10]$_DFF_P_/CLK 0.1501 0.6740

The last column is the ramp at the input of the capture driver, a
clkbuf_16 on an SRAM read root. The three drivers of one bank see about
the same input ramp, but their output ramps differ. On the finish stage,
with make eco's typical extraction:

==========================  =======  ===========  ==========  ===========
Net                         Flops    Span in x    Output      Worst flop
                                                  ramp        pin
==========================  =======  ===========  ==========  ===========
clock_sram3_capture0_net    11       1,850-2,125  0.104 ns    0.104 ns
clock_sram3_capture1_net    10       2,137-2,729  0.154 ns    0.166 ns
clock_sram3_capture2_net    11       2,752-2,952  0.086 ns    0.086 ns
clock_sram0_capture0_net    11       579-1,035    0.149 ns    0.150 ns
clock_sram7_capture1_net    10       2,161-2,717  0.147 ns    0.150 ns
==========================  =======  ===========  ==========  ===========

flow/clock_trunk.tcl cuts each bank's capture flops, sorted along x, into
runs of equal count (at most 12), so that a run over a sparse stretch
spans 450 to 590 um while its neighbours span 90 to 280 um. The ramps
over the limit are on those long runs. Cutting the runs by span as well
as by count at the tree step, or letting make eco split these nets, are
the two mends; neither was run. The specification's limit for
register clock pins at the typical corner is 150 ps. 13 of these pins
are over it by up to 16 ps (ten of bank 3, two of bank 7 and one of
bank 0), so the sign-off's clock check can be expected to fail on them. Release 1.1 had no such pin, since its
capture nets were not part of a built subtree and make eco split them.
The pass's repair left 9 slew misses before its routing rounds. The
session's runs stopped in those rounds.

3 Sign-off on the finish stage
==============================

While make eco ran, `signoff run --only` judged the finish stage before
make eco (its 6_final.odb and GDS given to the sign-off as the final
results through -D flow), three groups side by side at one core each.

The results of the checks that ended before the session's runs stopped
are listed below.

=============================================  ==========  ========
Check                                          Result      Time
=============================================  ==========  ========
structure                                      7 of 7      75 s
antenna                                        1 of 1      514 s
placement                                      4 of 4      1,143 s
grid                                           7 of 7      1,689 s
lvs                                            10 of 10    2,006 s
macros                                         error       1,826 s
drc, routing, ir                               not ended   -
=============================================  ==========  ========

The macros check failed to find the flow's copy of the SRAM LEF, because
the folder given through -D flow held no views/ folder. That is a fault of
this trial, not of the layout, and the check has not been judged on it.
LVS treats the SRAM as the kit's black box.

4 Not run
=========

rel_19 was in the routing rounds of make eco's first pass when this
record was written. Not run on a layout of the present RTL: the end of
make eco, the hand-off views and their read-back, a whole `signoff run`,
the gate-level runs, equivalence, scan flush, the reset X-check and the
clock report on the final database. The finish stage repeats rel_18's,
whose clock report is runs/clock_report_rel18_route.md and whose layout is
runs/layout_rel18_route.png.
