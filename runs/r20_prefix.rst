..
   ----------------------------------------------------------------------------
   r20_prefix.rst
   Run record: the prefix test for a burst masked by one beyond the range
   ----------------------------------------------------------------------------

#######################################################################
R20 The prefix test for a burst masked by one beyond the range
#######################################################################

This change to the RTL after the freeze is allowed by specification section
1.3. Its reason is a fault of the detection rule: a burst whose correlation
window holds the first chips of a stronger burst beyond the epoch's last
offset was never reported.

1 Fault
=======

The model case masked_pairs holds five pairs of bursts (noise 30 LSB per
component). In each pair the stronger burst starts 20 to 150 chips beyond the
last offset of the epoch that owns the weaker one, and the weaker one starts
88 to 201 chips before it, so its window holds the stronger burst's first
chips. The reference model of commit c7e87cd, with the case added, ends with
three findings:

.. code-block:: text

   FAIL masked_pairs: burst 3765.441 (chip amplitude 1463) never reported, and the epoch with head 4096 spent 0 of its 4 rounds on real bursts; its first pass gave it metric 1217995 at offset 3765 against a mean metric of 13002
   FAIL masked_pairs: burst 7933.500 (chip amplitude 770) never reported, and the epoch with head 8192 spent 1 of its 4 rounds on real bursts; its first pass gave it metric 307951 at offset 7934 against a mean metric of 87267
   FAIL masked_pairs: burst 9964.753 (chip amplitude 1239) never reported, and the epoch with head 10240 spent 1 of its 4 rounds on real bursts; its first pass gave it metric 1820431 at offset 9965 against a mean metric of 27892

The window test sets an offset's spread metric against the power of all 256
samples of its window. The stronger burst's chips in that window set the
threshold, and a burst about 10 dB or more weaker falls below it. Only the
epoch that owns the weaker burst searches it, and the next epoch subtracts
the stronger one only after that epoch has ended.

2 Rule
======

An offset that fails the window test can pass by its prefix test
(specification, section 4.1): the energy E0 of its first segment and the sum
E0 + E1 of its first two each exceed a quarter of the power of their span,
and the window power is at least 2^(L+2), where L is the bit length of the
power of the block's first 73 samples (the quiet test). The spans run from
the block's first sample to the ninth sample after the lane's segment. A
peak that passes by the prefix test alone is marked, and the estimator then
takes C0 and the lag difference from the first four blocks of its second
read, each block's terms four times (section 4.2). The lag energies of the
side-lag clamp sum the first four blocks for every peak.

Each part of the test is needed in the model. Without the quiet test the
case prefix_refused gives a false report at offset 2, whose first two
segments hold chips 32 to 95 of a burst not searched (its signature's first
three words are equal). Without the first segment's own test the same case
gives false reports at offsets 1,756 and 1,740, beside the weaker burst at
1,804.029.

3 Implementations
=================

The floorplan check holds the synthesized cells and macros to 46% of the
core (6,672,368 um2, so 3,069,289 um2). Commit c7e87cd synthesizes to
3,058,942 um2 (45.84%). Every figure below is from `make synth` of the
working tree in a clone of its own (the flow's synthesis, LANES = 64).

============  =====================================================  ============  ========
Try           Prefix hardware                                        Synthesized   Core
============  =====================================================  ============  ========
syn_21a       per-lane segment powers over eight more running sums,  3,086,866     46.26% 
              a multiplier by THR_SCALE, flat and quiet tests on
              the block's two 32-sample powers
syn_21b       two block powers over 40 and 72 samples, registered    3,069,392     46.002%
              for eight cycles, no THR_SCALE
syn_21c       per-lane spans from the running sum in the test's      3,067,662     45.98% 
              cycle, no threshold register
syn_21d       as syn_21c with the two powers registered for one      3,068,803     45.99% 
              cycle (the committed RTL)
============  =====================================================  ============  ========

syn_21a tested each segment against the power of its own samples, rounded to
six significant bits and scaled by 3 x THR_SCALE, with a flat test (the
block's first two 32-sample powers within a factor of two) and a quiet test
on their sum. Its correlator grew by 26,149 um2, of which 7,600 um2 were the
eight more words of the running-sum register and most of the rest the
per-cycle threshold (subtractor, rounding, multiplier and shifter) and the
flat and quiet arithmetic. The flat test needs the running sums 32 and 64
samples after each block's start, and those of the last blocks lie beyond
the words that the window power keeps, so it was replaced by the first
segment's own test, which needs only sums that the register holds.

In syn_21b and later the register rotates after its last push, so that each
block's first sum stays at a fixed position while the prefix powers are
taken, and the prefix power's bit length rides in 5 bits beside that sum to
the window's end. syn_21c dropped syn_21b's two threshold registers, each
held for eight cycles, and formed each lane's powers in the cycle of its
test. OpenSTA on syn_21c's netlist (ss 1.60 V 100 C, ideal clock, no wires)
gave that path, from the register through the subtractor and the unit's
comparator to the flag, 11.53 ns against 11.81 ns, so syn_21d registers the
two powers and tests one register later in the loop.

4 Model figures
===============

model/stress.py (default scenes) gives the same counts for the rule of
syn_21a and for the committed rule: 4 of 120 weaker bursts missed in the
masked family (all starting 39 to 60 chips before the stronger burst, which
then reaches their prefix), none missed in the beyond family (2 before the
change), and no false report in any family. With 600 scenes a family
(--count 600, the masked, beyond, edge, far, overlap and pairs families) the
counts are:

==================  ================  ================  ================
Rule                masked: missed    masked: false     beyond: missed
==================  ================  ================  ================
c7e87cd             (no such family)  (no such family)  19 of 600
syn_21a             15 of 600         2 of 600          3 of 600
syn_21b             19 of 600         2 of 600          3 of 600
committed           23 of 600         2 of 600          4 of 600
==================  ================  ================  ================

The edge, far, overlap and pairs families gave no finding under any of these
rules. The two false reports are the same scenes under each rule (masked 125
and 185); in scene 185 the report is the weaker burst itself, 0.89 chip
early. The 600-scene runs were made while the rule was chosen: a rule with
the first segment's test alone (and the quiet test on the power of the
first 40 samples) missed none of the default scenes but gave 10 false
reports in the masked family and 3 in the edge family at 600, and was not
taken. The committed rule misses a few more weaker bursts than syn_21a,
because its spans reach 9 samples past each segment.
model/sidelobes.py (200 signatures) finds no offset beside a noiseless burst
that passes the prefix test.

5 Tests
=======

- Model cases masked_pairs and prefix_refused, in the testbench's
  +test=detection (specification, section 11.3). masked_pairs fails on the
  model of c7e87cd (section 1 above); prefix_refused fails without the quiet
  test or without the first segment's test (section 2 above).
- The correlator's unit bench compares the prefix test of each of the 2,048
  offsets of every case with the model, at LANES = 56, 64 and 96. Its case
  steps (a piecewise constant input under an all +1 signature) passes the
  test at 668 offsets at LANES = 64, with edges inside blocks. Testing one
  loop register late (line[4] in place of line[3] in the form of syn_21c)
  failed the steps and prefix cases.
- The sign-off bench and coverage (`signoff run --only
  lock,design,bench,coverage`) passed on the committed RTL: bench 17 of 17,
  coverage 3 of 3 (98.3% of lines and 98.0% of branches by the design's own
  bench). The same run of the RTL of c7e87cd with the present testbench and
  cases failed +test=detection on masked_pairs (residual word 3,761, where
  the model subtracts the weaker burst at 3,765.441 and that RTL does not).

6 Layout rel_21
===============

rel_21 is a `make signoff` of commit 9d1fee7 in a fresh clone with an empty
HOME at eight threads, started at 07:45 UTC on 2027-01-01, beside a dry run
of the CI on the same commit for its first 48 minutes.

- Floorplan check (scripts/check_floorplan.tcl on rel_21's 3_place.odb, and
  in the CI dry run on its own placement): every item passed, the
  synthesized cells and macros at 45.99% of the core and the placed ones at
  49.9%.
- Placement (3_place.odb, OpenSTA, slow corner, placement parasitics, ideal
  clocks): worst setup slack +0.17 ns at u_corr/u_track/scale_digit_product,
  no negative slack. The prefix test's own paths had +0.72 ns (block_quiet),
  +1.24 ns (first_quarter), +1.54 ns (prefix_held) and +3.80 ns (the units'
  flag registers).
- Tree step: the latest core_clk pin at 3.393 ns against the tree builder's
  aim of 3.415 ns (FLW-0956, placement parasitics). The stage's repair
  started from -0.133 ns on two endpoints (scale_digit_product) and ended at
  +0.017 ns, with 496 hold buffers.
- Global route: no overflow (met1 34.4%, met2 32.7%, met3 29.4%, met4
  13.2%), 7.63 m of wire, 87,054 nets. The router took the trunk rule off
  one net, clock_sram_root_read46_net (GRT-0273), which rel_18 and rel_20
  did not do.

- Global route stage's repair (global route parasitics): from 19 endpoints
  to -0.021 ns on two (scale_digit_product), with 25 buffers and 50 hold
  buffers; the antenna repair then left one net over the ratio.
- Detailed route: the router's own count was 86,097 violations after its
  first iteration, 36,852 after the second, 33,846 after the third (mostly
  met1 shorts, 20,608, and met1 spacing, 6,196) and 6,423 after the fourth,
  each iteration taking about 20 minutes. rel_18's started at 77,202 and was
  at 257 by its fifth iteration. The run was in its fifth iteration at 11:33
  UTC and ended with the session.

runs/layout_rel21_grt.png shows rel_21's global route database
(5_1_grt.odb, drawn by scripts/layout_dump.tcl and
scripts/layout_picture.py; colours as in layout_eco14.png). No detailed
route, extracted or signed-off figure of this RTL exists here.
