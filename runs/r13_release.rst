..
   ----------------------------------------------------------------------------
   r13_release.rst
   Run record: routing rounds, clock slew and skew in make eco, release 1.1
   ----------------------------------------------------------------------------

#######################################################################
R13 Routing rounds, clock slew and skew in make eco, and release 1.1
#######################################################################

The runs of this record are make eco on route_12's final database (run
record R12) in the clone that built it, at twelve threads, and rel_11, one
`make signoff` in a fresh clone of commit 8867f94 for release 1.1. The flow
up to the finish stage did not change after route_12, so route_12's base
database is the one that a clean build of these commits gives.

1 Routing rounds that keep their wires
======================================

eco_12 (commit 3a9e35d) stopped in the sixth routing round of its first
pass with 12 violations (run record R12, section 5). Every round read the
unrouted database of the pass and routed all of the stage's free nets
afresh, 598 of them in round 6, so the antenna check named other nets in
each round (6, 2, 2, 1 and 2 nets in rounds 1 to 5) and the diodes of one
round were routed round anew in the next.

A round that ends with violations or antenna nets now writes its routed
database. The next round starts from it in a session of its own
(flow/eco_edit.tcl), which frees only the nets that the round named, the
nets near its violation markers, and the nets over new diodes, and holds
every other wire as the round left it. A round that stops on a pin without
an access point (DRT-1231) writes nothing, and the next one starts again
from the same database. eco_13 ran this on route_12 (commit 9a863ec,
without the access rule below):

=====  =====================================  ==========  ========
Round  Start                                  Free nets   Time (s)
=====  =====================================  ==========  ========
0      unrouted database of the pass          477         255
1      DRT-1231 at two RESET_B pins           612         427
2      11 antenna nets, 29 diodes             86          216
3      DRT-1231 again at one of the pins      139         318
4      2 antenna nets, 4 diodes               18          298
=====  =====================================  ==========  ========

Round 4 ended clean, and the first pass took 1,825 s. One pin,
u_regen/strm_base[5]/RESET_B, failed in round 0, routed in round 1 with the
nets around it free, and failed again in round 2, when neither its net nor
its neighbours were free. Commit 9a863ec therefore frees the signal nets of
every cell within 6 um of such a pin in every later round of the pass.

2 Clock slew at the typical corner
==================================

The sign-off of eco_12c found 14 register clock pins over the 150 ps slew
limit at the typical corner (run record R12, section 7). make eco measured
slew at the slowest corner only, since the stage's session holds all three
corners and a pin's slew property is the largest over them, and it left
clock nets alone. flow/eco_clock_check.tcl now reads the pass's database
with the typical corner alone and lists the register clock pins over
135 ps (clock gates aside, as the sign-off counts them). On route_12's
final database it found the sign-off's 14 pins:

======================================================  ========  =====================================
Pins                                                    Slew      Cause
======================================================  ========  =====================================
u_apb/reg_wdata[16] (and [6], [8] on the same leaf)     446 ps    486 um from its clkbuf_16 leaf driver, whose input ramps 339 ps
bank 3 capture flops on clock_sram3_capture0_net (11)   166 ps    spread over 530 um; the driver's input ramps 238 ps
======================================================  ========  =====================================

A leaf with a pin over the target gets a copy of its driver, fed from the
same parent net, for the loads on its far side. The loads are split along
the axis of their larger spread, where the larger of the two spans is
smallest. Where the driver's own input ramps over 200 ps, its parent net
is split the same way, so on route_12 four nets were split: the two leaves,
clknet_1_0_0_clock_apb_entry_net and the read column
clock_sram_read_column2456_net of banks 3 and 7. The next pass found no
register clock pin over 135 ps at the typical corner, the worst at 129 ps.

3 core_clk skew after the split
===============================

The clock report on eco_13's first pass (OpenRCX parasitics of the pass's
own extraction) gave 0.634 ns of core_clk skew at the slow corner, against
0.607 ns on eco_12c. The read column's split took load off the drivers of
banks 3 and 7, and their SRAM read clocks (clk1) came to 3.374 ns against a
latest pin of 4.008 ns in the correlator; the next earliest sinks were
bank 3's capture flops at 3.427 ns. A smaller driver did not make the read
clock later, since its lower input load speeds up the net before it:

==========================  ==================  ========
Driver of bank 3's clk1     Arrival, slow (ns)  Slew (ns)
==========================  ==================  ========
clkbuf_8 (as built)         3.374               0.077
clkbuf_4                    3.394               0.096
clkbuf_2                    3.360               0.118
clkbuf_1                    3.374               0.227
extra clkbuf_4 before clk1  3.582               0.092
==========================  ==================  ========

(one-corner OpenSTA session on eco_13's first-pass database, slow corner,
the pass's parasitics, the driver swapped in place.) make eco now measures
the core_clk sinks' arrival at the slow corner before the clock split, and
gives every group of sinks on one net that lies more than 0.56 ns before
the latest its own clkbuf_4 (clkbuf_8 above four sinks), 40 ps inside the
report's 0.6 ns. The SRAM read paths kept 2.19 ns of setup slack at the
slow corner on that database. In eco_14 (commit 8867f94) the first pass
buffered the read clocks of banks 3 and 7, which then arrived at 3.611 ns
(message FLW-0813 gives the arrival after the buffer), and the second pass
found no sink more than 0.56 ns before the latest, 4.008 ns.

4 eco_14
========

eco_14 is make eco at commit 8867f94 on route_12's final database, in the
clone that built it. It settled after two passes in 2,506 s. The first
pass gave the read clocks of banks 3 and 7 a skew buffer each, split four
clock nets, upsized 33 drivers (26 kept smaller for want of room), split
15 signal nets with their 261 diodes, and routed again 384 held nets whose
wires ran over new or changed cells. Its routing rounds were these:

=====  ==========  ====================================  ========
Round  Free nets   End                                   Time (s)
=====  ==========  ====================================  ========
0      481         DRT-1231 at two RESET_B pins          282
1      618         9 antenna nets                        418
2      183         DRT-1231 at u_ctl/u_regs/sig[83]      224
3      210         1 antenna net                         340
4      149         clean                                 363
=====  ==========  ====================================  ========

The second pass found no pin over slew or capacitance at any corner, no
register clock pin over 135 ps at the typical corner (the worst at
129 ps), and no core_clk sink more than 0.56 ns before the latest, and
changed nothing.

5 Sign-off of eco_14
====================

The views were written and read back (make handoff-views and make
handoff-readback, both passed), and a first `signoff run` without
--record, in an output folder of its own, ended with 29 checks passed.
It failed only rebuilt, since release/ still held release 1.0's views,
and record, since runs/signoff.csv was release 1.0's (power 139.99 mW
against 143.92 mW, 3,374 excepted endpoints against 3,376). The views were
committed (commit a4b4760), and `signoff run --record` and `signoff run
--release` followed on the same build:

- `signoff run --record`: SIGNOFF PASS, 30 checks passed, and frozen,
  levels, faults and record had nothing to judge (the record was written
  to runs/signoff.csv).
- `signoff run --release`: SIGNOFF PASS, 31 checks passed, the record
  among them, and frozen, levels and faults had nothing to judge
  (runs/signoff_eco14.txt).

Both ran in the clone with three parallel jobs each, beside other runs.
The figures of eco_14 against eco_12c, the last
build whose sign-off reported, are listed below.

========================================  ==================  ==================
Figure                                    eco_12c             eco_14
========================================  ==================  ==================
Setup, hold slack (worst mode, corner)    +0.255, +0.119 ns   +0.255, +0.118 ns
Pins over slew, drivers over capacitance  0, 0                0, 0
Clock slew, typical corner                446 ps (14 over)    129 ps
Port skew core_clk, apb_clk (slow)        -                   0.273, 0.179 ns
Shorts (routing, LVS)                     6                   0
DRC                                       not reached         pass (236 rules)
Static IR drop                            0.040%              0.040%
Power on the workload, typical            -                   140.0 mW
Placed cells, area                        -                   91,542, 1,031,031 um2
========================================  ==================  ==================

The project's clock report on eco_14, with OpenRCX parasitics at the slow
corner, in the func mode (runs/clock_report_eco14.md):

=========================  ======  ===========  =====  =====  =====  =====
Region                     Flops   Macro pins   Min    Mean   Max    Skew
=========================  ======  ===========  =====  =====  =====  =====
correlator                 7,605   0            3.764  3.885  4.006  0.242
window                     903     16           3.460  3.687  3.962  0.502
estimator and regenerator  3,030   0            3.677  3.747  3.817  0.140
control                    1,188   0            3.609  3.719  3.799  0.190
ungated core_clk           514     0            3.571  3.699  3.879  0.308
apb_clk tree               87      0            2.273  2.461  2.565  0.292
=========================  ======  ===========  =====  =====  =====  =====

(ns from the clock port.) The core_clk skew is 0.546 ns, from
u_win/u_residual/lag_q[13] to u_corr/gen_unit[1].u_energy/line[24][15],
and meets the 0.6 ns limit for the first time. The insertion delay, 4.006 ns
at the same correlator pin against 3.5 ns, stays open: every region's
earliest pin lies at 3.46 ns or later, so the whole tree and not one branch
is about 0.5 ns late, as at the tree step (3.920 ns) and after extraction
on eco_12c (4.007 ns). Its pending row holds the attempts.

The project's other checks passed on eco_14 (make checks): the scan flush
over the eight chains (1,891 or 1,892 flops in chains 0 to 6 and 87 in
chain 7, 13,327 scan flops in 2,034 shift cycles), the reset X-check at
956 clock edges, and the utilization, 50.65% of the core against 60%. The
clock report is the one own check that fails, on the insertion delay
alone, so make checks exits with an error.

6 What was not done
===================

- Release 1.1 is not signed off: the core_clk insertion delay misses its
  limit by 0.5 ns, so not every own check passes.
- eco_14 itself is not one `make signoff` from a clean clone: the flow up
  to the finish stage is route_12's, and make eco and the steps after it
  ran in the same clone at later commits, as listed in section 5. rel_11
  (section 7) is one make signoff of the release's flow in a fresh clone,
  with the same final database.
- The message FLW-0813 of make eco prints a buffered group's earliest
  arrival after its new buffer, not before it.
- The clock split of make eco adds clock drivers after the tree step, so
  the sink groups that the tree builder balanced are not exactly its own;
  the clock report is the measure of the result.


7 rel_11
========

rel_11 is one `make signoff` in a fresh clone of commit 8867f94 with an
empty build folder and an empty HOME, at twelve threads, started at 20:33
UTC on 2026-12-26 beside the runs above. It ran synthesis to the finish
stage by 22:52, and its base variant's 6_final.odb, 5_route.odb and
3_place.odb are byte for byte those of route_12; its synthesized netlist
differs from route_12's only in the source paths of its attributes. Its
make eco settled after two passes as eco_14 did, and its final database
(eco/6_final.odb) is byte for byte eco_14's. Its GDS equals eco_14's
record for record, apart from the dates of the library and of its 441
structures (compared with a script outside the project that hashes every
GDS record but those dates). During its make eco the clone was brought
to commit 26b900c, which adds the release views, the renewed
record and the pending rows that the sign-off reads, and changes no file
of the flow.
Its make signoff ended after 14,308 s (at 00:32 UTC on 2026-12-27) with
an error from make checks alone:

- make handoff-readback passed at the three corners, and the views that it
  wrote equal the committed release views byte for byte.
- `signoff run --record`: SIGNOFF PASS, 30 checks passed, and frozen,
  levels, faults and record had nothing to judge. The record it wrote
  equals runs/signoff.csv of eco_14.
- make checks: scan flush, reset X-check and utilization (50.65%) passed;
  the clock report gave the same figures as eco_14's and missed the
  insertion delay (4.006 ns) alone.
- `signoff run --release` on rel_11, afterwards in an output folder of its
  own: SIGNOFF PASS, 31 checks passed, the record among them.
