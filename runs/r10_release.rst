..
   ----------------------------------------------------------------------------
   r10_release.rst
   Run record: the release 1.0 build by one make signoff
   ----------------------------------------------------------------------------

#######################################################################
R10 The release 1.0 build by one make signoff
#######################################################################

Run eco_9 is the build of release 1.0: one `make signoff` in a fresh clone
of commit b2aa032 with an emptied work folder (build/ a link to an empty
cache folder), twelve threads. It built the frozen RTL (6463df4) from
synthesis to GDS as the variant base (route_9), ran make eco on it as the
variant eco, wrote the hand-off views, read them back, ran
`signoff run signoff/bolan_rrx.toml --record` and make checks. Nothing else
ran on the machine during the flow's stages but for the parts of the
continuous integration in section 6, at three and two cores. It started at
18:20:16 UTC on 2026-12-25 and ended at 00:04:30 UTC on 2026-12-26 with
status 2, from the sign-off's verdict and the clock report. `signoff run
--release` ran once on the same build, in its own output folder, beside
the record run (section 4).

1 Stage times
=============

The times below come from the flow's logs (their elapsed time, or the time
between the files that a stage wrote) and the run's own clock.

==============================  ==========  ================
Stage                           eco_9       route_8, eco_8
==============================  ==========  ================
synthesis                       3:09        3:01
floorplan                       0:44        0:36
placement                       13:31       17:42
clock tree                      7:18        8:16
global route and repair         1:05:23     58:19
detailed route, antenna rounds  2:08:51     2:22:45
fill, report and GDS            4:10        5:53
make eco                        57:06       47:30
its report and GDS              4:35        about 4 min
hand-off views                  9:59        8:10
read-back                       5:45        -
sign-off with --record          36:46       -
own checks                      6:57        -
whole make signoff              5:44:14     5:07:32 (route_8, without make eco)
==============================  ==========  ================

The start and end of each stage are the times of the files that it wrote
and of the first file of the next stage. route_8 ran beside two trials of
its global routing step, which slowed its shared stages; eco_9's make eco
ran beside nothing but took nine and a half minutes longer than eco_8's, in its
detailed route (3,215 s against 2,664 s), which was not analysed.

2 Same result as route_8 and eco_8
==================================

The build repeats route_8 and eco_8, which ran at the same thread count
from flow files whose content the stages read is the same (commit
9c3581d's flow; the stage's of 9bd87ae; b2aa032 changes only a check of
the stage's trunk copy). Every figure of both runs that the records hold
is equal:

=================================================  ===============  ===============
Figure                                             route_8, eco_8   route_9, eco_9
=================================================  ===============  ===============
diodes of the rounds after detailed route          430              430
slew violations at the stage's extraction          373              373
setup / hold slack at the stage's extraction       +0.073 / +0.113  +0.073 / +0.113
nets over 0.8 ns, upsized, split                   74, 69, 3        74, 69, 3
cells new, resized, moved; nets rerouted           3, 69, 2; 143    3, 69, 2; 143
=================================================  ===============  ===============

The release views of commit 8dcadf9 (eco_8's) are equal byte for byte to
those that eco_9 wrote, and the layout picture drawn from eco_9's final
database by scripts/layout_dump.tcl and scripts/layout_picture.py is equal
byte for byte to layout_eco8.png. The rest of run record R09 (the stage,
its misses and their causes) therefore holds for eco_9.

3 Sign-off with --record
========================

`signoff run signoff/bolan_rrx.toml --record`, the sign-off step of make
signoff, ended SIGNOFF OPEN: 28 checks passed, electrical is open on its
pending row, and lock, frozen, levels, faults and record were not
applicable (lock because the clone stood outside the project's folder).
It wrote runs/signoff.csv. Against route_8's record:

=====================================  ===============  ===============
Sign-off figure                        route_8          eco_9
=====================================  ===============  ===============
setup slack, worst mode and corner     +0.073 ns        +0.109 ns
hold slack, worst mode and corner      +0.031 ns        +0.030 ns
slew, pins over, slow / typ / fast     373 / 71 / 0     35 / 11 / 3
drivers over capacitance, slow / typ   0 / 0            4 / 1
cell area                              1,045,370 um2    1,045,753 um2
wire length                            5,448,460 um     5,440,440 um
power on the workload                  143.9 mW         143.9 mW
IR drop                                0.040%           0.040%
rebuilt                                2 of 5           5 of 5
=====================================  ===============  ===============

The worst slew is u_regen/magnitude_q[0]/SCD at 2.768 ns, behind
u_est/strm_base[15], and the worst capacitance that driver's 212.7 fF
against 115.4 fF; run record R09, section 5, gives their cause. The
clock slew at the typical corner is 96 ps (limit 150 ps) and the port skew
0.243 ns for core_clk and 0.434 ns for apb_clk at the slow corner. DRC, LVS,
routing, antenna, slack, corners, clocks, IR and every logic check pass.

4 Release run
=============

`signoff run signoff/bolan_rrx.toml --release -j 6 --out
build/signoff/release` ran once on the same build, started when the views
were written and run beside the read-back and the record run. It ended
SIGNOFF FAIL: 29 checks passed, record among them (its 17 figures within
their limits of route_8's runs/signoff.csv, the file then in the clone),
and electrical failed on the same 35, 11 and 3 slew pins and four and one
capacitance drivers, since a release allows no open item. Its figures are
those of the record run. runs/signoff_eco9.txt holds its output and the
record run's electrical check and verdict.

5 Views, read-back and own checks
=================================

make handoff-views wrote the views in 9:59, one corner a session, and make
handoff-readback passed every step at the three corners in 5:45: the
stand-alone SDC of both modes against the project's SDC (largest slack
difference 0.1 ps over 240 ports), the LEF with the kit's LEF (238 signal
pins, obstructions on li1 to met4), and 75 comparisons of the Liberty
models' setup, hold, clock-to-output and insertion delay with flat timing
of the final database, the largest difference 0.2 ps. The sign-off's
rebuilt check found the five committed release views equal to the new
ones.

make checks ran every check. The clock report (clock_report_eco9.md)
missed three figures, as on eco_8 and with the same values: the core_clk
insertion delay of 4.949 ns and skew of 1.139 ns at the slow corner in the
func mode, and the same skew in the shift mode. Gate arrival (0.539 to
1.276 ns), clock slew (0.980 ns slow), the apb_clk skew (0.799 ns), the
gated share (96.1%), enable slack (6.993 ns) and depth passed, and the fast
corner passed every figure. scan_flush (eight chains, seven of 1,891 to
1,892 flops and one of 87, no mismatch), reset_xcheck and the utilization
(50.87% against at most 60%) passed.

6 Continuous integration on this commit
=======================================

The parts of make ci ran on commit b2aa032 beside the build: `signoff run
--only lock,design,bench,coverage` and `--only mutants` in a clone of
their own with an empty HOME (three cores; pass, pass), and `signoff run
--early` and the floorplan check on this build's placed database, which
is the one that make ci's placement writes at twelve threads (pass, all
16 checks of check_floorplan). .ci/run then ran whole, with an empty
HOME, in a fresh clone of commit d5d2c0d, whose changes after b2aa032 are
records and documents only, from 23:52:52 to 00:20:58 beside the record
run's last checks, and ended with status 0 (every part passed, the
floorplan check with all passed).

7 Open after this build
=======================

- electrical: 35, 11 and 3 slew pins and four and one capacitance
  drivers, from the repair stage's own detailed route (run record R09,
  sections 5 and 9).
- clock insertion delay (4.949 ns against 3.5 ns) and skew (1.139 ns
  against 0.6 ns) at the slow corner (run records R06 to R08).
- The trial eco_8r2, a second pass of the repair stage, was not rerun:
  each pass takes about an hour of detailed routing, and the release
  build held the machine's cores.
