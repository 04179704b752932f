..
   ----------------------------------------------------------------------------
   r18_detection.rst
   Run record: detection beside a burst that a pass does not subtract
   ----------------------------------------------------------------------------

#######################################################################
R18 Detection beside a burst that a pass does not subtract
#######################################################################

The detection of run record R15 was found to miss a weaker burst below a
stronger one beyond the last offset, to report code sidelobes of a burst
beyond the last offset or deferred, and to report the residue of two
overlapping bursts after both were handled. This record gives the cause, the
change of the rule and the RTL, and the figures before and after. The change
is a repair after the RTL freeze (bolan_rrx specification, section 1.3).

1 Cause
=======

A pass judged its candidates against energies and floors that a burst which
the epoch does not subtract, or the residue of one which it does, had set.

- The group test set a group's best metric against the largest normalized
  energy of the groups within ceil(255/L) of it. A group streams L+255
  samples, so a strong burst beyond the last offset raised that threshold
  for offsets up to about 575 below it, although a burst there shared none
  of its samples, and no later epoch searches those offsets.
- Where the last group holds only the first chips of such a burst, its
  sidelobes come from the last one or two segments and often exceed 0.1 of
  the energy that the group sees, so the group test let them through.
- A skip entry's floor was 2^-8 or 2^-2 of the metric at the peak offset.
  For a burst half a chip from that offset this is about a third of its own
  metric, and for a burst deferred a chip or more beyond the last offset a
  small part of it, so the sidelobes of a deferred burst and the residues
  of two overlapping bursts, each estimated under the other's sidelobes,
  passed the floor.

2 Change
========

Each offset is now judged by its spread metric V, twice the smaller of the
sums of its segments 0 to 3 and 4 to 7. A burst's own metric is spread over
all eight segments, while a sidelobe of a burst whose window overlaps the
offset's by fewer than 128 chips lies in one half only. V is tested against
THR_SCALE times the power of the offset's own 256 samples (V x 2^9 >
THR_SCALE x Pw), the skip floors apply to V, the pass test sets the peak
against the mean spread metric, and a floor is 2^-8 (handled) or 2^-2
(deferred or skipped) of Pw at the peak, which holds the power of every burst
with chips in those samples. The rule is stated in the specification,
section 4.1, and the floors in section 4.2.

The sum of the full metrics first stayed in the pass test. In stress scene
beyond 25 the sidelobes of a burst 14 chips beyond the last offset raised
that mean so far that a burst of 752 LSB at 1,889.4, far from it, was not
detected at all. With the mean spread metric the burst is reported, and over
400 scenes of that family the misses fell from 13 to 12, every one of them
within 255 chips below the strong burst.

RTL changes, all in the correlator and the control unit:

- corr_lane's marks name the boundary in three bits, and the fourth segment's
  end is one of them.
- Each corr_energy unit sums segments 0 to 3, hands that sum, rounded down to
  six significant bits, to a second 32-word loop of 11-bit codes, and then
  sums segments 4 to 7 in the same loop. The full metric is not formed.
- correlator.sv forms one window power for every eight lanes from the
  group's running power sum, cut to units of 256, with L/8 stored sums. L
  must be a multiple of 8.
- corr_track.sv tests every offset, with THR_SCALE times the power formed
  once per eight offsets by a four-digit serial multiplier, keeps one
  running maximum over the pass on 11-bit codes, and drops the group ring,
  the queue and the energy normalization. A wait of 31 cycles before the
  decision keeps the pass at P(L) of specification section 5.2, so the round
  budget and the figures of sections 5.3 to 5.6 are unchanged (bench figures
  pass_cycles 10,463 and epoch_cycles 48,550).
- The tracker gives peak_power, from which ctl_epoch.sv takes the floors.

The first form of the change gave every lane its exact window power (an
L-word shift register), kept the halves at full width and used a pipelined
16 x 32 multiplier. Its synthesis covered 47.5% of the core with the macros
(3,170,383 um2), over the 46% that the floorplan check allows, and its
correlator region did not fit the logic band at 48% density (FLW-0924 at
the floorplan of rel_20a, run record R19). The
shared window power moves each offset's window by up to seven samples,
which the sidelobe figures below include.

3 Figures
=========

model/make_cases.py holds six new cases, one or more for each fault, with the
bursts shaped by the regenerator's pulse: masked_beyond, masked_first,
masked_fourth, sidelobe_beyond, deferred_sidelobe and pair_residue. On the
previous model the generator's check gave eight findings on them (each case
shows its fault), and on the present one none. The testbench plays them in
the run +test=detection, which passes.

model/stress.py counts the faults over random scenes (default counts and
seeds, noise 30 LSB per component, 20 for the overlap family). The table below
compares the previous and the present model.

===================================================  ========  =======
Family                                               Previous  Present
===================================================  ========  =======
weaker burst ending before a strong one beyond the     74/120    0/120
last offset, never reported
strong burst beyond, weaker in range: false report,    21/120    0/120
round limit 4
the same, weaker burst never reported                  11/120    2/120
two bursts 20 to 200 chips apart: false report          0/120    0/120
strong burst 0.5 to 3 chips beyond: false report         1/60     0/60
strong burst 3 to 230 chips beyond: false report         8/60     0/60
burst 18 dB weaker beside a handled one, missed          0/30     0/30
the same, 24 dB weaker                                  17/30    24/30
the same, 28 dB weaker                                  28/30    30/30
===================================================  ========  =======

The 24 dB row is the cost of the floors: 2^-8 of the window power is close
to the power of a burst 24 dB weaker. model/sidelobes.py gives the largest
spread sidelobe of a noiseless burst, over 200 random signatures, as 0.103 of
the window power at most (0.100 at the 99th percentile), against 0.125 of the
window test at THR_SCALE 4.0. The stress figures above are the same for the
first and the final form.

The flow's synthesis (make synth) of the final form gives 74,320 cells
against 72,304 for the RTL before this change, flop area 0.345 against 0.334
mm2, correlator cell area 0.414 against 0.394 mm2, and cells and macros over
45.92% of the core against 45.62%. With the threshold's digit products
registered (commit 916a71c), rel_20's synthesis gives 73,649 cells and
45.84% of the core.

4 Checks
========

The checks below ran on the final form (commit ab3d0b0 and the case files
that follow it). Commit 916a71c then registers the window threshold's digit
products (run record R19); the unit benches, the bench and the mutant draw
were run again on it.

- Unit benches: tb/unit/corr passes 14 of 14 at L = 56, 64 and 96 against
  the model, the result word now including peak_power, and tb/unit/ctl
  passes.
- `signoff run --only lock,design,bench,coverage`: bench 17 of 17 (201 s),
  coverage 98.3% of lines and 98.1% of branches by the design's own bench.
  The bench figures are pass_cycles 10,463 and epoch_cycles 48,550.
- `signoff run --only lock,design,mutants`: passed. On the final form the
  draw first left survivor 14, a constant changed in lane 18's tap select,
  which dropped five of that lane's segments and changed no report because
  no case peaked on lane 18. The timing sweep's bursts at 3,150.125 and
  4,620.375 moved to 3,155.125 and 4,665.375, which peak on lanes 18 and 56
  (the first form's draw had left a stuck restart of lane 56 alive). The
  draw then gave 29 of 30 in all and 18 of 20 in control, with survivors
  10, 93 and 108, those of the earlier draws that the README argues change
  no output.
- The floorplan and scan check on rel_20b's placement (run record R19)
  passes, with the synthesized cells and macros at 45.92% of the core.
- No gate-level simulation, equivalence check or sign-off of a netlist of
  this RTL had run when this record was written.
