..
   ----------------------------------------------------------------------------
   r22_half_chip.rst
   Run record: the prefix test half a chip from the offsets, and the Doppler
   estimate of a peak found by the prefix test alone
   ----------------------------------------------------------------------------

########################################################################
R22 The prefix test half a chip from the offsets, and the prefix Doppler
########################################################################

These changes to the RTL after the freeze are allowed by specification
section 1.3. Their reason is two faults of the detection and estimation of
a burst in front of a stronger burst that starts beyond the epoch's last
offset (specification, sections 4.1 and 4.2), left by the prefix test of
run record R20.

1 Faults
========

1.1 A burst half a chip from the offsets
----------------------------------------

The model case masked_half holds five pairs of bursts (noise 30 LSB per
component). In each pair the stronger burst starts beyond the last offset
of the epoch that owns the weaker one. The weaker bursts at 7,933.5 and
12,029.5 lie half a chip from the offsets, 102.1 and 98.2 chips before the
stronger one. The reference model of commit de5debf, with the case added,
ends with two findings:

.. code-block:: text

   FAIL masked_half: burst 7933.500 (chip amplitude 919) never reported, and the epoch with head 8192 spent 1 of its 4 rounds on real bursts; its first pass gave it metric 952787 at offset 7934 against a mean metric of 24610
   FAIL masked_half: burst 12029.500 (chip amplitude 1097) never reported, and the epoch with head 12288 spent 1 of its 4 rounds on real bursts; its first pass gave it metric 943270 at offset 12030 against a mean metric of 79231

Both fail the window test, because their windows hold the stronger burst's
first chips, and the first energy test of the prefix test, E0 x 4 > P1. At
offset 7,933 of this draw, E0 x 8 is 1.63 times P1 and (E0 + E1) x 4 is 1.78
times P2.

Cause. Half a chip from the offsets, each sample holds about h(0.5) of two
neighbouring chips. A segment's sum then falls with the number of
neighbouring chips in it that differ, faster than the power of its samples,
and the signature above has 11 more differing than agreeing neighbours in
its first segment. model/half_chip.py counts, for noiseless bursts shaped as
the regenerator rebuilds them and random signatures, the bursts for which
neither offset beside the burst passes the two energy tests. On the model of
de5debf (10,000 signatures for each timing) it misses 23.36% of the bursts
exactly half a chip from an offset, 5.12% at 0.45 chip, 0.12% at 0.40 chip
and none at 0.25 chip or nearer.

1.2 The Doppler estimate of a peak found by the prefix test alone
-----------------------------------------------------------------

The model case prefix_doppler holds five pairs in the same form. Three
weaker bursts (3,837.5, 7,933.5 and 12,029.5) are found by the prefix test
alone, 115 to 138 chips before the stronger one. The reference model of
de5debf, with the case added, reports the burst at 3,837.5 at 3,836 + 30/32
with a Doppler estimate 83.3 kHz off and an amplitude error of 108%, so
that its subtraction leaves the burst (a cancellation depth of -0.1 dB).
The generator ends with a false report (more than half a chip from every
burst) and a missed burst. The other two were estimated 3.1 and 1.3 kHz off,
with amplitude errors of 24% and 16%.

Cause. For such a peak the estimator took C0 and the lag difference from
the first four blocks of its second read, but the lag-16 and lag-32 sums
from all sixteen 16-chip sums of the first read. The stronger burst fills
the last of those, and its chips, despread at the wrong offset, give sums
at random phases as large as the weaker burst's own or larger. They set the
Doppler estimate, and the second read's derotation with that estimate
spoils C0 and the timing ratio.

2 Rule
======

- Prefix test (specification, section 4.1): the first energy test is
  E0 > q + floor(q/4) with q = floor(P1/8), about 5/32 of P1 where it was a
  quarter. The test of E0 + E1 against a quarter of P2 and the quiet test
  are unchanged.
- Estimator (specification, section 4.2): after a prefix pass the lag-16
  and lag-32 sums of the first read take the first four 16-chip sums alone
  (three and two products), so that the Doppler estimate, the timing and
  the amplitude all come from the samples p to p+63.

On the committed model, model/half_chip.py (10,000 signatures for each
timing) misses 9.63% of the bursts exactly half a chip from an offset, 0.50%
at 0.45 chip and none at 0.40 chip or nearer, most of them on the test of
E0 + E1, which is not changed. Section 3 gives the reason.

3 Forms that were not taken
===========================

- The first test at E0 x 8 > P1 (a shift alone). The case prefix_refused
  then gives a false report at offset 1,788, 16 chips before the burst at
  1,804.029, where E0 x 8 is 1.02 times P1 and (E0 + E1) x 4 is 1.15 times
  P2. The bound of 5/32 refuses that offset.
- The test of E0 + E1 against q + floor(q/2) with q = floor(P2/8), about
  3/16 of P2 (syn_22b). It misses 2.65% of the bursts exactly half a chip
  from an offset (model/half_chip.py, 2,000 signatures) and, over 600
  scenes of the masked family, 17 weaker bursts and no false report. Its
  second adder, which the project's synthesis builds with the Kogge-Stone
  carry tree (flow/synth.tcl), brought the synthesized design to 3,070,792
  um2, 46.02% of the core, over the floorplan check's 46%.
- The test of E0 + E1 against an eighth of P2 (a shift alone). An
  exploratory count over 3,000 scenes of the masked family (a script outside
  the tree that lists the prefix figures of every offset, not kept) found
  352 offsets in 301 scenes that pass the prefix test more than 1.5 chips
  from the weaker burst, 7 of them with a spread metric above the weaker
  burst's own, which would be false reports. The committed rule gave one
  such offset in the same 3,000 scenes, below the weaker burst's metric.

4 Implementation and area
=========================

rtl/correlator.sv registers bits 29:3 of P1 (27 bits, where bits 29:2 were
registered) and adds a quarter of that register to it after the register,
on the path to the squaring units' flags. rtl/estimator.sv issues the first
read's block operations of blocks 4 to 15 only without a prefix pass. The
estimation's cycle count does not change.

Timing. On rel_21's placement the path from the prefix power registers to
the squaring units' flags had 3.80 ns of slack (run record R20), so the add
was put there. The synthesis does not see that path whole: the add ends at
the correlator's output and the comparison begins at the squaring unit's
input, and the add was mapped as a carry chain of about 7.7 ns. On the
placement of the CI dry run of a28bc66 (OpenSTA, slow corner, placement
parasitics, ideal clocks) the worst setup slack is -1.86 ns, at the flag
register of unit 0 (first_eighth through the add, the threshold select and
the comparison), and the correlator's other prefix paths lost about 2 ns
against rel_21 in the same synthesis: prefix_held -0.68 ns, first_eighth
-0.50 ns and block_quiet -0.89 ns. The flow's tree step on that placement
(`make cts` at eight threads in the same clone) repaired the design from
-2.006 ns to -0.129 ns on one endpoint (the same flag register), and added
498 hold buffers; its latest core_clk pin was 3.530 ns against the tree
builder's aim of 3.557 ns.

Two more forms were synthesized and placed (`make place` at seven threads
in clones of their own):

==========  ====================================================  ============  ===============
Trial       Form                                                  Synthesized   Placement WNS
==========  ====================================================  ============  ===============
g1          the add in each squaring unit, beside its comparison  3,070,805     stopped
            (46.02%, over the floorplan check's 46%)
g3          the correlator of de5debf (first bound a quarter of   3,068,101     +0.06 ns
            P1) with this estimator
==========  ====================================================  ============  ===============

`make synth` of the committed RTL in a clone of its own (syn_22a) gives
74,791 cells and 3,068,981 um2 with the macros, 45.995% of the core, 178
um2 more than commit de5debf's 3,068,803 um2 and 309 um2 under the
floorplan check's 46%. syn_22b (section 3) gave 3,070,792 um2.

5 Tests
=======

- Model cases masked_half and prefix_doppler, played by the testbench's
  +test=detection with the eight cases before them. The generator's new
  check fails a handled burst whose Doppler estimate lies more than 10 kHz
  from its burst. On the model of de5debf the two cases give the four
  findings of section 1. With the correlator's change alone the Doppler
  check fails masked_half (the burst at 12,029.5 handled with +93,747 Hz).
  The committed model gives no finding in any case.
- Estimates of the bursts found by the prefix test alone, committed model
  (make_cases.py --summary): Doppler errors of 45 Hz to 0.92 kHz, amplitude
  errors of 1.8% to 14.3%, cancellation depths of 12.9 to 32.9 dB in
  masked_half, prefix_doppler and masked_pairs.
- The testbench's +test=detection passes on the committed RTL (Verilator
  5.046, LANES = 64; the ten cases end at core cycle 2,070,171). The RTL of
  de5debf, built with the present testbench and cases, fails it: the first
  report of masked_pairs, the burst at 3,765.441 found by the prefix test
  alone, carries a Doppler word of -1,281 where the model gives -1,842, and
  the run stops there.
- CI dry run of a28bc66 (`.ci/run` in a fresh clone with an empty HOME,
  from 03:56 to 04:39 UTC): exit 0. Bench 17 of 17, the runs taking 46 s
  in all against the sign-off's aim of 40 s; coverage 3 of 3 (98.3% of
  lines, 98.0% of branches); mutants 29 of 30 and 18 of 20 in control,
  with the survivors 10, 93 and 108 of run records R18 and R20; placement,
  the early sign-off and the floorplan check passed, the synthesized cells
  and macros at 3,068,981 um2 (46.00% as the check rounds it, at most 46%).
- The correlator's unit bench (prefix flag of each of the 2,048 offsets
  against the model, at LANES = 56, 64 and 96) and the estimator's unit bench
  (400 vectors, half of the kinds with a prefix pass) pass.

6 Model figures
===============

model/stress.py with its default scenes gives the same counts as before the
change (specification, section 4.1). With 600 scenes a family:

==================  ================  ================
Family              de5debf           committed
==================  ================  ================
masked              23 missed,        20 missed,
                    2 false reports   no false report
beyond              4 missed          4 missed
edge, far,          no finding        no finding
overlap, pairs
==================  ================  ================

Of the committed RTL's misses, 19 in the masked family and all 4 in the
beyond family start 24 to 70 chips before the stronger burst, whose chips
then fall in the spans of the first two segments. The last, in masked scene
362, starts 139.9 chips before it and 0.512 chip from an offset, a miss of
the test of E0 + E1 (section 2). The two false reports of de5debf (masked
scenes 125 and 185) are gone; in scene 185 the report was the weaker burst
0.89 chip early.

7 Layout rel_22
===============

rel_22 is a `make signoff` of the RTL of a28bc66 (from a clone of e2520f0,
which adds documents only), with the mends of run records R15 to R20 (the
RTL, the constraints and the flow), in a fresh clone with an empty HOME at
ten threads. A first start at 03:56 UTC on 2027-01-02 was stopped at about
04:42 UTC, after its placement, when the placement of the CI dry run
(place_22) showed the timing of section 4. It was started again at 05:31
UTC; its synthesis and placement have the digests of the CI dry run's
(1_synth d06d5e4c, 3_5_place_dp 756be45b). Beside it, the flow's global
route stage ran on cts_22's database in the CI dry run's clone at five
threads. rel_22's tree step ended with the same database as cts_22, so its
global route would repeat that trial; it was stopped at 06:40 UTC in its
global route stage, and its cores went to the tree step and global route of
trial g3.

============================  ===============================================
Stage                         rel_22 (and the trials on the CI dry run's clone)
============================  ===============================================
Synthesis                     3,068,981 um2, 45.995% of the core (syn_22a)
Placement                     -1.86 ns, TNS -6.82 ns (place_22, section 4)
Tree step                     -0.129 ns on one endpoint after repair, 498 hold
                              buffers, latest core_clk pin 3.530 ns (rel_22
                              and cts_22 end with the same database, digest
                              f9f9bd20)
Global route (trial grt_22)   94 overflow (met1 29, met2 12, met3 46, met4 7),
                              8.05 m of wire; the router took the trunk rule
                              off five clock nets (GRT-0273)
============================  ===============================================

The global route trial ran the flow's global route stage on cts_22's
database, which equals rel_22's. The router took the trunk rule off
clock_sram_root_read810_net, clock_free_gap_0_net, clock_win_gap_0_net,
clock_free_channel_1_net and clock_win_channel_1_net, one after another,
each after 30 extra iterations, and then finished with congestion
(GRT-0115). The congestion report lists 78 regions of overflow 1 to 4 (33
of them in cells of no capacity), all in the channel between the two macro
rows (y = 1,000 to 1,300 um):
42 at x = 800 to 900 um, where the gap between the first and second macro
columns meets the channel, and 36 at x = 1,300 to 1,400 um, among window,
APB and clock trunk nets. rel_21, of the RTL before this change,
routed globally with no overflow and took the rule off one net (run record
R20). Both its latest clock pin (3.393 ns) and its wire length (7.63 m) were
lower, so the tree step and the placement differ beyond the correlator's
few added cells; no cause was isolated. runs/layout_cts22.png shows cts_22's
database (scripts/layout_dump.tcl and scripts/layout_picture.py).

Trial g3 (the correlator of de5debf with the present estimator, section 4)
then ran the tree step and the global route stage in its own clone at nine
threads. Its tree step ended at +0.008 ns after repair, with 452 hold
buffers and the latest core_clk pin at 3.371 ns against the tree builder's
aim of 3.410 ns. Its global route finished with no overflow (met1 34.9%,
met2 33.5%, met3 29.1%, met4 13.4%), 7.72 m of wire, and kept the trunk
rule on every clock net. That run and grt_22 were stopped in the stage's
repair, at the session's end; no detailed route of either exists.

