..
   ----------------------------------------------------------------------------
   r15_repairs.rst
   Run record: RTL and constraint repairs after the RTL freeze
   ----------------------------------------------------------------------------

#######################################################################
R15 RTL and constraint repairs after the RTL freeze
#######################################################################

Seven faults were found in simulation of the RTL of commit 280c068 at
LANES = 64 and 96 with legal input, or read from the files. The RTL freeze
of specification section 1.3 allows their repair. Each is listed below with
its cause, its mend and the test that fails before the mend and passes
after it. The RTL of this record is commit 3b3664f, with the estimator change of
section 9 (commit 10584a8). The model figures come
from the reference model (model/receiver.py) with Gaussian noise, random
signatures and THR_SCALE and THR_FLOOR at their reset values.

1 False reports from strong bursts
==================================

The group test compared a group's best metric with the energy of the
samples streamed for that group alone, and the pass test with the mean
metric of the pass. Both energies fall when a burst is subtracted, and a
group that holds only the first or last chips of a strong burst holds
little of its energy. The code sidelobes of a strong burst just beyond the
search range, of a burst that is not subtracted, and of the residue of a
subtracted one therefore passed both tests, as did the residue's pulse 1.5
to 2.5 chips from its time, just outside the skip entry of one chip either
side.

The group best of group g is now tested against the largest normalized
energy of the groups g-k to g+k, with k = ceil(255/L), so a sidelobe is set
against the energy of the whole burst that gives it. Each skip entry now
blocks three offsets either side, and carries a metric floor that a
candidate within 263 offsets must exceed: 2^-8 of the peak metric of a
handled burst, 2^-2 of one that is deferred or skipped. Every handled entry
within three offsets of the last offset is carried into the next epoch
(specification, sections 4.1 and 4.2).

False reports in 20 random signatures for each case, reference model:

===============================================  ======  =====
Case                                             Before  After
===============================================  ======  =====
strong burst beyond the range (noise 40)              9      0
residue two chips after a burst of 18,823            18      0
residue two chips before a burst of 2,500             1      0
code sidelobes of the residue of 11,992              19      0
sidelobe of a burst not subtracted                   14      0
burst 1.52 chips beyond the last offset              10      2
===============================================  ======  =====

The weaker burst of the first case is reported in all 20. The two reports
left in the last row are sidelobes of the burst beyond the range, whose
peak the pass cannot see. Specification 4.1 gives the limits that the rules
leave, measured in the same way.

2 A burst beyond the last offset handled twice
==============================================

More than a chip from the peak offset p the timing ratio of specification
4.2 changes sign, so the clamp turned a burst 1.52 chips beyond the last
offset into a timing of half a chip below p. The burst was owned and
subtracted two chips early, then handled again by the next epoch. The
second read now also forms the block energies at lags 0, +1 and -1, and a
side lag with more energy than lag 0 clamps the timing to its own side when
the ratio has the other sign or the side lag has twice the energy. The
estimation takes 785 cycles instead of 779. In 20 signatures the burst is
handled once, by the next epoch, in all 20.

3 A held tick moved the write-back floor
========================================

The window loaded the write-back floor at its epoch tick. A tick held
behind the rounds of the previous epoch therefore raised the floor of the
running epoch by 2,048, and its write-backs were dropped. The floor is now
loaded when the sequencer starts the epoch, from that epoch's head. In the
case of the paced input, words 599 to 862 of the residual were equal to the
input before and are the input less the regenerated burst after.

4 Each waiting residual range started nine cycles late
======================================================

The sequencer gave a waiting range to the reader only once the residual
output register had emptied, so every range paid the whole request
latency. It now gives the range while the range before is still sent, and
the reader continues its read. With CTRL.enable at 0, one sample a cycle
and res_ready high, 440,320 samples gave 26,883 zero words before and none
after, in a scratch simulation outside the testbench.

5 The stream_overwrite assertion on samples not yet taken
=========================================================

The age rule took an index at or above the head as overwritten. A sample
now counts as overwritten only when (H - n) mod 2^24 exceeds 4,096 and is
below 2^23 (specification, section 3.6). A stream from H-4097 still fires
the assertion.

6 The regional clock gates open during a core reset
===================================================

The enable flops of the four regional gates reset to 1. They now reset to
0, so the gates are closed while core_rst_n is asserted, and the scan test
enable still opens them in the shift mode. Every register behind a gate has
an asynchronous reset. The testbench releases the power-on reset for four
core_clk cycles and then asserts it, so that a two-state simulation sees a
reset edge. In a scratch simulation of 200 cycles of core reset each
regional clock rose 199 times before the mend and never after.

7 SRAM setup and hold checks at typical values
==============================================

The macro's delay arcs carried a 10% derate, but its setup (0.103 ns) and
hold (-0.056 ns) checks were used unchanged at both corners. Its 16 clock
pins now carry 0.155 ns more setup uncertainty and 0.056 ns more hold
uncertainty than the clocks, so its setup is taken at 2.5 times the typical
and its hold at zero (specification, section 7.3). A cell-check derate was
tried first. An early factor below one failed the sign-off's sdc check on
a placed database, which reads it as a derate that helps:

.. code-block:: text

   FAIL  sdc          20 of 22 items passed, 96 s
           fail derate/func: sky130_sram_2kbyte_1rw1r_32x512_8 -early -cell_check: the derate helps, by 100%

With the uncertainty the same early run passed sdc (22 of 22),
constrained and exceptions.

8 Tests
=======

Each new test was seen to fail on commit 280c068 and passes on commit
3b3664f. The model cases beyond_range, residue, unsubtracted and edge_twice
hold the cases of sections 1 and 2. The case generator fails on a false
report, on a burst handled twice and on a real burst left unreported while
rounds were left, and it printed 14 such findings before the mend and none
after. The testbench holds the paced input with a held tick and the residual
joins (run residual_paced), the paused input (run boundary) and, in a bound
check of the extra bench (tb/gate_reset_checks.sv), the gates in reset:

.. code-block:: text

   case held_tick residual word 599 mismatch: expected 0xfffbffdc, got 0xffeeffc7
   residual word 3837, first of its range, left 9 idle cycles after the last word of the range before
   win_stream.sv:272 ... stream_overwrite
   bolan_rrx_tb.dut.u_gate_corr.gate_reset: gated clock rises during core reset 1 at 54545

The sign-off's bench and coverage checks on commit 3b3664f passed, 17 of 17
and 3 of 3, with 98.4% of lines and 98.2% of branches by the design's own
bench. The runs took 70 s in all, against the aim of 40 s, because the new
cases add about 550,000 simulated cycles. The workload run's pass took
10,463 cycles as before, and its epoch 48,550 instead of 48,523.

9 Timing at placement
=====================

rel_16 is one `make signoff` in a fresh clone of commit 96e49cb, the
repaired RTL before this section, at ten threads, started at 23:03 UTC on
2026-12-27. Its synthesized cells and macros fill 45.57% of the frozen core
(44.98% before the repairs), and its placement missed the slow corner with
ideal clocks, where the same flow on commit 280c068 (place_16a) met it:

.. code-block:: text

   u_est/energy[1][39]$_SDFFCE_PN0P_/D (sky130_fd_sc_hd__sedfxbp_1)   10.82   11.97   -1.14 (VIOLATED)
   u_est/file[1][42]$_SDFFCE_PN0P_/D (sky130_fd_sc_hd__sedfxbp_1)     10.77   11.72   -0.94 (VIOLATED)

The block energies of the timing clamp were added to their register in one
cycle behind the tag decode of the multiplier's result (2.2 ns of decode and
buffers, then 8.7 ns of 40-bit add). The accumulator file's subtract put the
negation's carry, an OR tree over the product (or4_1 and or3_2 at 1.5 ns
each), ahead of the add. Its logic is unchanged by the repairs, and the
slack it had on commit 280c068 was not measured, since it was not among the
worst paths there. The file now adds the product or its complement with the
mode's carry-in in one adder, and each energy adds its low 20 bits in the
product's cycle and its high half with the carry one cycle later (commit
10584a8). rel_16 was stopped in its tree step, where the tree left a worst
slack of -1.36 ns before repair.

rel_17 is one `make signoff` in a fresh clone of commit da44079, with that
change, at twelve threads, started at 00:38 UTC on 2026-12-28. Its
synthesized cells and macros fill 45.62% of the core, and its placement
meets the slow corner with ideal clocks (OpenSTA on 3_place.odb with
placement parasitics, func mode):

=======================  ==========  ==========  ===========
Figure                   place_16a   rel_16      rel_17
=======================  ==========  ==========  ===========
RTL                      280c068     96e49cb     da44079
worst setup slack        +0.148 ns   -1.142 ns   +0.002 ns
total negative slack     0           -10.81 ns   0
worst hold slack         +0.498 ns   +0.675 ns   +0.456 ns
synthesized utilization  44.98%      45.57%      45.62%
=======================  ==========  ==========  ===========

The worst path of rel_17 is the regenerator's NCO polynomial, as on
place_16a, and the estimator's worst endpoint (far_low) has +0.37 ns.

At rel_17's tree step the flow's repair met setup (one endpoint, -0.107 ns
to +0.025 ns) and hold with 313 buffers (-0.256 ns to its 0.15 ns margin).
The clock report on its tree-step database passes at both corners in both
modes (runs/clock_report_rel17_cts.md). At the slow corner in the func mode
it reads 3.340 ns of core_clk insertion delay, 0.444 ns of skew and
0.913 ns of largest clock slew, where cts_14c2 read 3.275 ns, 0.333 ns and
0.885 ns (run record R14, section 8). These are placement estimates, which
rel_15's extracted route exceeded at the SRAM read roots (run record R14,
section 9), and the flow of those roots has not changed.

10 Global route of rel_17
=========================

rel_17's global route ended with overflow after 30 congestion iterations
and three more rounds of 30, where rel_15 (commit beff5c2's flow on the RTL
of commit 280c068) had none:

.. code-block:: text

   met1            673730        232255           34.47%             1 /  0 /  1
   met3            891015        281222           31.56%             1 /  0 / 19
   met4            503553         75334           14.96%             0 /  1 /  2
   Total          2809604        827435           29.45%             2 /  1 / 22
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   [INFO GRT-0303] Global routing runtime = 00:30:59

The six tiles still over after the fifth round of iterations lie in the read
channel between the macro rows (y = 1,104 to 1,194 um), at x = 807 to
814 um, just east of the west gap, and at x = 1,470 to 1,477 um, at the
west edge of the central gap. The nets there are the window's read address,
stream and residual nets and the clock nets with the trunk's rule. To
reduce congestion the router took the rule off three of those clock nets
(GRT-0273): clock_free_channel_1_net, clock_sram_root_read46_net and
clock_sram_root_read810_net, two of the read roots whose extracted ramps
already set the latest clock pin on rel_15. The placement differs from
rel_15's by the repaired RTL: the estimation region is 1,010 um wide
instead of 924 um and the control region 502 um instead of 668 um (the
regions follow their units' synthesized area at a density of 0.48, section
8.2 of the specification), with 4,235 control cells instead of 3,906.
rel_17 was stopped by hand in the design repair of its global routing
stage, before detailed routing, at 02:59 UTC, because it could not end
before this record landed and the overflow would have to be removed first.

The trial grt_17a routed rel_17's tree-step database globally with the
flow's settings, without the stage's repairs, with the 37 nets of the
trunk's rule given its width (0.6 um on met3 and met4) without its double
spacing. It ended with 9 overflows (met3 5, met4 4) in 17 minutes, and the
router took the rule off one net (clock_sram_root_read46_net). Its tiles
still over at the fifth round lay in the same channel, at x = 807 to
986 um and 1,470 to 1,477 um, with a horizontal capacity of 13 to 18
tracks a tile. The rule's spacing is therefore part of the demand there
but not the whole of it, and the trial was not adopted.

Not yet run on the present RTL: the gate-level runs, detailed routing, the
layout's sign-off and the project's own checks on a final database.
