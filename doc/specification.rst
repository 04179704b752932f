..
   ----------------------------------------------------------------------------
   specification.rst
   Specification of the bolan_rrx burst ranging receiver
   ----------------------------------------------------------------------------

##############################################
bolan_rrx multi-user burst ranging receiver
##############################################

==============================================
1 Overview
==============================================

1.1 Function
------------

bolan_rrx finds ranging bursts that overlap in time in a 3 Msps complex sample
stream, measures each one, and removes it from the stored samples so that
weaker bursts underneath can be found. Every burst carries the same 256-chip
BPSK signature at one sample per chip. The block keeps the latest 4,096 samples
in a window memory and works on them in epochs of 2,048 samples. In each epoch
it runs up to four rounds. A round searches 2,048 offsets for the strongest
signature peak above a noise-scaled threshold, refines the burst's timing,
Doppler and complex amplitude, sends a report, rebuilds the burst and subtracts
it from the window. The next round searches the residual. When the rounds of an
epoch are over, the samples that no later epoch can change are sent to the
demodulator as the residual stream.

The block is the ranging front end of the LEO gateway return-link chip, which
carries four copies of it. Samples come from the channelizer, the residual goes
to the demodulator, and reports go to the gateway controller. Software sets the
thresholds, the signature and the round limit over APB3. Ports, registers and
the report format are specified in the bolan_rrx interface.

1.2 Implementation
------------------

The block is one flat hardened level, bolan_rrx, in sky130 with the
sky130_fd_sc_hd cells and eight sky130_sram_2kbyte_1rw1r_32x512_8 macros. It
contains no hardened partition, so its sign-off timing is its flat timing. The
datapath runs on core_clk at 82.5 MHz, which gives 27.5 cycles per input
sample. The planned size is about 38,000 standard cells as placed, besides the
macros.

The only timing model of the SRAM macro is for the typical corner
(tt, 1.8 V, 25 C). Every figure in this document that depends on the macro's
timing at another corner is an estimate and is marked as such.

1.3 RTL freeze
--------------

The RTL is frozen at commit 6463df4, the last change to rtl/. The die
outline at freeze is 3,185.72 x 2,130.72 um (6,787,877 um2), from the 45%
starting utilization (section 8.1). A later RTL change needs a reason from a
report, a review or a failing test, and is listed with that reason in the
run records.

==============================================
2 Data flow and units
==============================================

Samples enter from the channelizer on the south edge and are written into the
window memory. The processing units read the window one sample per cycle, one
unit at a time, as the phases of a round. The residual reader reads alongside
them in the cycles that they leave free and sends the residual out on the south
edge. Reports pass through an eight-entry queue to the south edge. The APB3
bridge under the north edge carries register accesses across to core_clk.

The units are listed below with their instance, clock region and planned size
at L = 64. The sizes are estimates before scan, clock tree and repair.

============================  ========  =========================  =========================================================  ======  =====
Unit                          Instance  Region                     Function                                                    Cells  Flops
============================  ========  =========================  =========================================================  ======  =====
correlator lanes (L of them)  u_corr    correlator                 coherent segment sums and non-coherent energy per offset   21,800  4,740
correlator shared logic       u_corr    correlator                 sample and chip broadcast, squaring, peak and noise, skip   2,700    500
estimator                     u_est     estimator and regenerator  Doppler, fractional timing, complex amplitude               3,600    500
regenerator                   u_regen   estimator and regenerator  chip pulse filter, Doppler NCO, amplitude rotation          5,200    600
window                        u_win     window                     writer, read ports, subtractor, residual reader             2,700    500
control                       u_ctl     control                    sequencer, register file, status, report queue              2,300  1,000
APB bridge and synchronizers  u_apb     control and apb_clk        APB3 slave, request and acknowledge handshake                 600    150
Total                                                                                                                         38,900  7,990
============================  ========  =========================  =========================================================  ======  =====

The number of correlator lanes L (the parameter LANES) is the sizing
parameter. One lane is about 340 cells and 74 flops. Clock tree, port and
repair buffers add a planned 2,000 to 4,000 cells at placement. L is set after
trial synthesis, within 56 to 96, to bring the placed and repaired count
nearest 38,000 cells. It is not set below 64, the lowest value at which four
rounds end at least 2,000 cycles before the overwrite deadline (section 5.4).
On the planned figures the count before buffers is already 38,900 at L = 64,
so L is expected at that floor. The trial synthesis gave 65,299 cells at
L = 56, 67,499 at L = 64 and 80,635 at L = 96, about 270 cells a lane and about
50,000 for the shared logic, and the first placement at L = 64 held 73,313
cells besides the taps (run record R02). No L in 56 to 96 comes near 38,000
placed cells, so L stays at 64, the floor set by the deadline.

The planned size of each unit at L = 64 is compared below with the
synthesis of the frozen RTL (flow synthesis script of run route_6, hierarchy kept). Both count standard cells before scan, clock
tree and repair, buffers and ties included, and leave out the eight SRAM
macros.

====================================================  =============  =================  =============  =================
Unit                                                  Planned cells  Synthesized cells  Planned flops  Synthesized flops
====================================================  =============  =================  =============  =================
correlator lanes (64)                                        21,800             17,223          4,740              3,520
correlator shared logic                                       2,700             17,512            500              4,137
estimator                                                     3,600             10,806            500              1,590
regenerator                                                   5,200             14,470            600              1,461
window                                                        2,700              4,543            500              1,193
control                                                       2,300              3,818          1,000              1,370
APB bridge and synchronizers                                    600                185            150                123
top level (clock muxes, gates, reset synchronizers)                                 64                                 8
Total                                                        38,900             68,621          7,990             13,402
====================================================  =============  =================  =============  =================

A lane synthesizes to 269 cells and 55 flops, below its planned 340 cells,
so the growth over the plan lies in the shared logic. In the correlator the
two squaring units with their 32-word energy delay lines hold 8,308 cells and
2,834 flops, and the peak and noise tracker 4,793 cells. The largest parts of
the estimator and the regenerator are the complex multiplier (3,007 cells), the
sine and cosine polynomials (5,720) and the two amplitude products (3,876).

The repair of the detection after the freeze (sections 1.3 and 4.1) adds a
second delay loop of 11-bit codes to each squaring unit, the window power's
running sums and a four-digit threshold multiplier, and removes the group
test. In the flow's synthesis (rel_20, the same script) the design grows from
72,304 to 73,649 cells, its flop area from 0.334 to 0.346 mm2 and the
correlator's cell area from 0.394 to 0.409 mm2. The synthesized cells and
macros cover 45.84% of the core, against 45.62% before. The prefix test
(section 4.1, run record R20) adds a flag loop of 32 bits to each squaring
unit and two registered prefix powers and a 5-bit field per word of the
running-sum register to the correlator, and the estimator's block energies
narrow to 38 bits. The design then synthesized to 74,740 cells and
3,068,803 um2 with the macros. The prefix test's threshold of about 5/32 of
P1 and the estimator's Doppler from the first four blocks after a prefix
pass (run record R22) bring it to 74,791 cells and 3,068,981 um2, 45.995% of
the core, against the floorplan check's 46% (syn_22a, the flow's synthesis
of the committed RTL in a clone of its own).

==============================================
3 Window memory
==============================================

3.1 Indexing
------------

Samples are numbered from core reset. The first sample accepted after reset is
sample 0, and indices are kept in 24 bits and wrap. The head H is the index of
the next sample to be accepted. Sample n is stored in bank n mod 8 at word
(n div 8) mod 512, with I in bits 15:0 and Q in bits 31:16, both two's
complement. Each bank is one macro behind the wrapper window_bank, placed as
u_win.gen_bank[b].u_bank.u_sram for b = 0 to 7. The window therefore holds the
4,096 samples H-4096 to H-1.

3.2 Ports and writer slots
--------------------------

Port 0 (read-write) of each macro is used only for writes, and port 1
(read-only) only for reads. A slot counter on the ungated branch counts core_clk
cycles modulo 8 from reset. The writer owns port 0 of bank b in every cycle
whose slot equals b. An accepted sample waits in the one-entry input register
for its bank's slot, at most eight cycles, so at 3 Msps the input never stalls.
It waits eight cycles, a whole turn, when it enters an empty register while the
window runs no stream, write-back or residual read and its slot is the next
cycle, because the writer's own request opens the window gate only for the
edge after next (section 7.1).
Because consecutive samples fall in consecutive banks, a burst of input can
pass at one sample per cycle once it is in step with the slots.

Port 1 of each bank has its own address multiplexer. A stream reads
consecutive samples at one per cycle, so it uses each bank one cycle in eight
and leaves the other seven banks to the residual reader.

Read data leaves the macro after the falling edge of its clock and is captured
at the next rising edge by a register beside the read pins of each bank, in
the read channel. These registers are clocked from the same branch as the port
1 clock pins (section 7.3). A read in cycle t is captured at the end of cycle
t+1 and reaches the requesting unit in cycle t+3.

3.3 Streams and write-back
--------------------------

One unit at a time streams from the window: the correlator, the estimator or
the regenerator. For a read-only stream requested in cycle c, the first read is
made in cycle c+3 and the first sample is delivered in cycle c+6. The stream
then delivers one sample per cycle in index order, without a gap, up to 1,023
samples.

A subtract stream comes from the regenerator. Its first word enters a buffer
of eight between cycles c+2 and c+4, and the rest follow on consecutive
cycles. The window reads each sample, subtracts the regenerated word, saturates each component to
16 bits and writes the result back on port 0 exactly D = 3 cycles after the
read. D is set by the capture register and one register in front of the long
route from the read channel to the write pins, and the limit of 6 leaves room
for three more stages. The window signals the stream done in the cycle after
its last write-back.

A stream that starts its read in cycle s0 at sample index base writes sample
base+i back in cycle s0+i+D to bank (base+i) mod 8. This meets the writer's
slot for that bank only when (s0 + D - base) mod 8 = 0, independently of i.
The window therefore starts the read in the first cycle after the first word
has arrived for which this is not so, one or two cycles after the first word.
No write-back uses a writer slot, and the latency D stays fixed.

A write-back is dropped, which leaves the word unchanged, in three cases:

1. The sample was not valid when it was read (section 3.5).
2. The sample became overwritten between its read and its write-back.
3. The sample lies below H-2307, where H is the head of the running epoch.

The third case keeps every sample of the previous epoch's residual final once
it can be read (section 5.5). The window loads this floor when the sequencer
starts the epoch, from the head that fixes the epoch's offsets, so a tick held
behind the previous epoch's rounds (section 4.1) does not move it. The floor
can only affect the first one or two words of a burst whose refined time lies
just below the epoch's first offset, and those words carry the precursor tail
of the first chip, below 2.5% of its peak.

3.4 Residual reader
-------------------

The residual reader is given a range by the sequencer and reads it in index
order through port 1. It makes its first read three cycles after the range is
given, and the first word can leave seven cycles after it. Words pass through a
buffer of four and the residual output register, and the reader runs at most
four words beyond the one in the residual output register. With res_ready
high it sends one word per cycle, apart from port conflicts. A range given
while the reader is still reading the one before it continues that read, so
its first word follows the last word of that range without a gap.

In each cycle the reader may use any bank that the active stream does not use.
On a conflict it waits one cycle, and from then on the two sequences fall in
different banks, because both advance by one bank per cycle. Should it meet a
word whose write-back is still in flight, it waits until that write-back has
been written, at most three cycles.

The reader decides in its read cycle whether the sample counts as overwritten
(section 3.6). If it does, no read is made, the zero word is sent in its place,
SKIP_COUNT is incremented and FLAGS bit 1 is set. A word read before its sample
became overwritten keeps its data. The stream at the residual port therefore
always carries one word per input sample.

3.5 Valid samples
-----------------

Reset does not clear the macros, and their content is undefined after reset. A
read of sample n in a cycle with head H and stored count S, which counts the
samples accepted since reset and saturates at 4,096, is valid only if
1 <= (H - n) mod 2^24 <= S. An invalid sample is not read from the macro and
is delivered as zero. Every position before sample 0 therefore reads as zero,
and no write-back lands there.

3.6 Overwrite rule and hazards
------------------------------

Sample n counts as overwritten from the cycle after the accept of sample
n+4096, when that sample enters the input register, which is when
(H - n) mod 2^24 exceeds 4,096 and is below 2^23. This is up to eight cycles
before the writer actually replaces the word (section 3.2). A sample at or
above the head has not been taken yet and does not count as overwritten. It
is not valid (section 3.5), so a stream delivers it as zero and drops its
write-back. The design excludes the four hazards below, and the testbench has
an assertion for each of them (section 11.2).

1. A read and a write never meet on one address of one bank in the same cycle.
   The word that the writer replaces holds a sample that already counts as
   overwritten, and no stream reaches a new sample until long after it is
   written. A write-back is in a different bank from the read of its own
   stream in the same cycle (D is below 8), and the word that it writes holds
   no sample that the residual reader may still read.
2. No unit reads a word whose write-back is still in flight. The sequencer
   starts the next phase only after the subtract stream is done, and the
   residual reader waits for a write-back in flight.
3. No round and no residual read uses a sample that counts as overwritten.
   Rounds start only if they end before the deadline (section 5.3), and the
   residual reader substitutes zero words.
4. The writer never waits for the subtractor, because of the start rule of
   section 3.3.

==============================================
4 Processing
==============================================

4.1 Detection
-------------

An epoch starts with the window's epoch tick, in the cycle after each accept
that makes the head a multiple of 2,048, the wrap of the 24-bit head to zero
included. A tick that comes while the rounds of the
previous epoch still run is held and starts the epoch when they end. The head
H at the tick fixes the search range, which is the 2,048 offsets t from H-2303
to H-256, the offsets whose signature ends in the newer half of the window. In
the first epoch after reset the 255 offsets below zero are skipped.

The correlator covers the offsets in ceil(2048/L) groups of L lanes. Group g
streams the L+255 samples from t0+gL, where t0 = H-2303. Each sample is
broadcast to every lane, and chip k of the signature enters lane 0 with sample
k and moves on by one lane per cycle, so lane j correlates offset t0+gL+j.
Offsets beyond the 2,048th in the last group are computed and ignored. Chip c
of the signature is bit c mod 32 of SIG[c div 32], where bit value 0 stands
for +1 and 1 for -1.

Each lane sums 32-chip segments coherently. At each segment end the lane hands
its sums to one of ceil(L/32) shared squaring units, each serving 32 lanes that
reach their segment ends one per cycle. The metric of offset t is built from
the segment sums S(m), m = 0 to 7, in exact integer arithmetic, as given
below.

==============  ================================================  ====================
Step            Definition                                        Range
==============  ================================================  ====================
segment sum     S(m) = sum of s(c) x(t+c) over c = 32m to 32m+31  within -2^20 to 2^20
rounded sum     R = floor((floor(S/16) + 1) / 2), for I and Q     -32,768 to 32,768
segment energy  E(m) = floor((R_I^2 + R_Q^2) / 8)                 0 to 2^28
metric          M(t) = E(0) + ... + E(7)                          0 to 2^31, 32 bits
==============  ================================================  ====================

Here s(c) is chip c as +1 or -1 and x(n) is sample n. R is S/32 rounded to
nearest with ties toward plus infinity. An aligned noiseless burst of complex
chip amplitude A (in sample LSBs) gives a metric of about abs(A)^2, and noise
of complex power N per sample gives a mean metric of N/32. Non-coherent
combining of the eight segments limits the loss at the specified residual
Doppler of 40 kHz to 2.8 dB. A burst at 50 kHz loses 4.5 dB and can still be
detected.

Lanes complete one per cycle in increasing offset order, so a single tracker
sees every offset of the pass in order. With each offset t it receives the two
half sums M_low(t) = E(0) + ... + E(3), already rounded as below, and
M_high(t) = E(4) + ... + E(7), and the window power Pw(t). A burst aligned at t spreads its metric evenly over
the eight segments, and the tracker judges each offset by its spread metric

.. code-block:: text

   V(t) = 2 x min(r(M_low(t)), r(M_high(t)))

where r(x) is x rounded down to six significant bits (x itself below 64). V is
close to M(t) for such a burst. The window power is formed from the group's
stream, whose running sum of I^2 + Q^2 is kept exactly. The offsets of lanes
8b to 8b+7 of a group share one window power, the power of the 256 samples
from the first sample of lane 8b, which is the difference of the running sum
after that lane's last sample and before its first, each first cut to whole
units of 256 (floor of the sum divided by 256). Pw(t) is therefore within one
of the mean power per sample of 256 samples that start 0 to 7 samples before
t, and it is 32 bits wide. L must be a multiple of 8.

Each skip entry of the epoch (section 4.2) holds an offset c and a metric floor
F. An offset t is not a candidate when any of the following holds:

- its index in the pass is below the number of skipped leading offsets,
- it lies within three offsets of a valid entry (abs(t - c) <= 3),
- it lies within 263 offsets of a valid entry (abs(t - c) <= 263) and its
  spread metric is F or less,
- it fails both the window test and the prefix test below,
- its index is 2,048 or more.

Every offset with an index below 2,048 counts in the spread sum V_sum (43
bits), skipped or not. The pass peak V_peak is the largest spread metric of
the candidates, and a tie keeps the lower offset. When there is no candidate,
V_peak is 0 and nothing is detected. The window test, the prefix test and
the pass decision are given below.

.. code-block:: text

   window = V(t) * 2^9 > THR_SCALE * Pw(t)
   prefix = E0(t) > q1 + floor(q1 / 2^2)  and  (E0(t) + E1(t)) * 2^2 > P2(t)  and  Pw(t) >= 2^(L(P2(t)) + 2)
            with q1 = floor(P1(t) / 2^3)
   det    = (V_peak >= THR_FLOOR) and (V_peak * 2^15 > THR_SCALE * V_sum)

THR_SCALE is unsigned with four fractional bits, so the window test reads
V > (THR_SCALE/16) Pw/32 and the pass test V_peak > (THR_SCALE/16) times the
mean spread metric of the 2,048 offsets. In noise of power N per sample Pw/32
is N/32, the expected metric, and the mean spread metric is about 0.72 N/32. A
burst aligned at t in that noise has V/Pw near A^2/(A^2 + N), so at THR_SCALE
4.0 the window test passes it down to about 0.14 N. The reset value of
THR_FLOOR, 0x1000, is the metric of a noiseless burst with a chip amplitude of
64 LSB, and it keeps an empty window after reset from giving a detection.

The prefix test judges an offset by the first two segments of its window.
E0(t) is the energy of segment 0 and E1(t) that of segment 1, as they enter
the metric M. For lane j of block b (lanes 8b to 8b+7, b = j div 8), P1(t) is
the power of the samples from the first sample of lane 8b to sample j+40 of
the stream, which hold lane j's segment 0, and P2(t) that of the samples from
the same first sample to j+72, which hold its segments 0 and 1; both are
differences of the group's running sums in units of 256, like Pw. Each span
runs 9 samples past the end of the lane's segment, because the correlator
forms the threshold from the running sum as the lane's sum comes by for its
test.
L(P2) is the bit length of lane 8b's P2, the power of the block's first 73
samples (2^(L-1) <= P2 < 2^L, and 0 for P2 = 0), and the whole block shares
it. The two energy tests set E0 against about 5/32 of P1 and E0 + E1
against a quarter of P2. A segment aligned with a burst holds about
A^2/(A^2 + N) of the power of its own 32 samples, so the two tests pass a
burst aligned at t from about -3 dB SNR, while noise passes the first with a
probability of e^-6.4 or less and both with about 2 x 10^-7 or less. A
burst half a chip from t puts about h(0.5) of two neighbouring chips in each
sample, and a segment's energy then rests on how many neighbouring chips of
its 32 agree: where more of them differ, the segment's sum falls faster than
the power of its samples. In the reference model (model/half_chip.py,
noiseless bursts shaped as the regenerator rebuilds them, 10,000 random
signatures, the first segment at any lane), the better of the two offsets
beside the burst passes both energy tests for every burst 0.4 chip or less
from an offset, and misses 0.50% of the bursts 0.45 chip from one and 9.63%
of those exactly half a chip from one, most of them on the test of E0 + E1.
The first test holds segment 0 to its own span, so that a prefix whose
second segment alone holds a signal does not pass on the sum. The last test,
the quiet test, accepts the prefix only when the window power is more than 4
times the block's P2, and always when it is 8 times or more: 73 of the
window's 256 samples are that prefix, so the window must be about 1.1 to 2.3
times as dense in power as the prefix, that is hold a stronger signal further
on. None of the three depends on THR_SCALE. A peak that passes by the prefix
test alone is marked, and the estimator takes it from its first 64 samples
(section 4.2).

A strong burst at offset b gives code sidelobes over every offset t whose
window overlaps its chips, that is up to 255 offsets either side of it. Those
sidelobes fall on the segments of t that hold the burst's chips: the upper half
alone when b - t is 128 or more, and the lower half alone when t - b is. The
spread metric of such an offset holds no more than its other half gives, so a
burst whose window overlaps a stronger one by fewer than 128 chips, or not at
all, is judged on its own samples: by the half of its metric that the stronger
burst does not reach, and, where the stronger burst's chips still raise its
window power, by the prefix test. Where both halves hold chips of the burst,
the window test sets the sidelobe against the power of the chips in the
window, and a burst that the pass cannot see whole, beyond the last offset or
below the first, adds to Pw only the chips that give its sidelobes. For
random signatures and noiseless bursts (model/sidelobes.py, 200 signatures,
offsets 4 to 255 either side), the largest ratio of V to Pw is 0.066 (median),
0.100 at the 99th percentile and 0.103 at most, below the 0.125 of the window
test at THR_SCALE 4.0. The same sidelobes measured as M against the burst's own
metric reach 0.100, 0.201 and 0.254. A THR_SCALE below about 3.3 lets the
largest of them through. The prefix test passes none of these offsets in the
same run: where the burst's chips fill the first segments of a window they
are not aligned with the code, and the window is not quiet where they do not
reach further.

The floors of the skip entries cover what the window test lets through near a
burst that the epoch has already found. A handled burst has been subtracted,
and what remains is its residue: a pulse error of 15 to 32 dB within about
2.5 chips of its time, the pulse tails beyond the four chips that the
regenerator rebuilds (about 40 dB down, peaking 4 to 6 offsets away) and the
code sidelobes of both. Overlapping bursts are each estimated under the
other's sidelobes, so they leave a deeper residue together. The floor is
therefore taken from the window power at the peak, Pw(p), the power of the 256
samples that start 0 to 7 samples before p. It holds the power of every burst
with chips in those samples and, unlike the metric at the peak, does not fall
to about a third when the burst lies half a chip from the peak. A handled entry keeps the offsets within three of it, and its floor of
2^-8 of Pw(p) (24 dB) keeps the rest within 263 offsets, the offsets whose
windows overlap the 264 regenerated samples. A burst that is not subtracted,
because it is deferred or skipped, keeps its full sidelobes, and its floor is
2^-2 of Pw(p), above the largest sidelobe found. For a burst deferred a chip or
more beyond the last offset the metric at the peak is a small part of the
burst's own metric, while Pw(p) still holds nearly all of its chips.

The rules limit what can be found near another burst. The figures below come
from the reference model (model/stress.py with its default scenes and seeds),
with noise of 30 LSB per component (20 LSB for the overlapping pairs), random
Doppler within 40 kHz, phase and signature, each burst shaped as the
regenerator rebuilds it.

=====================================================  ===========================================
Condition                                              Result
=====================================================  ===========================================
weaker burst 6 to 250 chips from a handled one of      found in 30 of 30 cases
3,000 to 9,000 LSB, 18 dB weaker
the same, 24 dB weaker                                 found in 6 of 30
the same, 28 dB weaker                                 found in 0 of 30
burst within three offsets of any entry                not found in that epoch
burst within 263 offsets of a burst left in the        found only above 2^-2 of that burst's
window                                                 window power (6 dB)
burst 9.5 to 14 dB weaker whose samples end 10 to 250  found in 120 of 120 cases
before a burst of 4,000 to 8,000 LSB 20 to 150 chips
beyond the last offset
burst 10 to 16 dB weaker whose first chip lies 20      found in 116 of 120, no false report
to 250 chips before that of a burst of 3,000 to 9,000
LSB 20 to 150 chips beyond the last offset
burst 10 to 16 dB weaker anywhere in the range of a    found in 120 of 120, no false report, with a
burst of 3,000 to 9,000 LSB 0.5 to 230 chips beyond    round limit of 1 or 4
the last offset
two bursts of 1,000 to 4,000 LSB 20 to 200 chips       no false report in 120 cases
apart
burst of 3,000 to 9,000 LSB 0.5 to 3 chips beyond the  no false report in 60 cases
last offset
the same, 3 to 230 chips beyond                        no false report in 60 cases
=====================================================  ===========================================

A burst beyond the last offset leaves no entry in the epoch, because the pass
cannot see its peak, and its sidelobes on the last offsets are refused by the
window test. A weaker burst whose window holds the first chips of such a
burst fails the window test, because its window power holds them too, and it
is found by the prefix test when the stronger burst starts about 70 or more
chips after it, so that its chips stay out of the spans of P1 and P2, which
run 9 samples past the first two segments. The four weaker bursts missed in
the table start 39 to 60 chips before the stronger one, so that the stronger
burst reaches their prefix as well. Their own epoch is the only one that
searches them, so they are lost. With 600 scenes of that family the model
misses 20 weaker bursts and gives no false report. All but one start 30 to
70 chips before the stronger one; the other lies 0.512 chip from an offset
and fails the test of E0 + E1 (see above).

4.2 Estimation
--------------

The estimator starts from the peak offset p. Its first read takes the 256
samples from p, despread by the signature, as sixteen 16-chip sums. Each sum is
multiplied by the conjugates of the two sums before it, and the products are
accumulated into lag-16 and lag-32 sums. The angle of the lag-16 sum gives a
coarse Doppler, unambiguous to plus or minus 93.75 kHz. The angle of the lag-32
sum is finer but wraps at plus or minus 46.875 kHz, and it is unwrapped by the
number of whole turns nearest to twice the coarse angle less the fine one. Both
limits lie beyond anything that the 32-chip segments can detect. The result
est_dop is the NCO phase increment in 2^-20 cycles per sample (2.861 Hz),
saturated to 16 bits.

The second read takes the 258 samples from p-1 and forms the coherent
correlation C0 at lag 0 and the difference of the correlations at lags +1 and
-1, in blocks of about 16 samples that the NCO derotates at their centres. The
fractional timing is the segmented timing map applied to the ratio
Re((C(+1) - C(-1)) conj(C0)) / abs(C0)^2, which is monotonic in the timing up
to about one chip from p. It is rounded to 1/32 chip and clamped to half a
chip either side of p. The energy parabola is not used, because at one sample
per chip the neighbouring lags fall near the zero crossings of the pulse
(h(1) = -0.077).

Beyond about one chip the ratio changes sign (with h(1.45) = -0.141,
h(0.45) = 0.628 and h(2.45) = 0.032 it is about -4.3), so a peak at the last
or first offset of a range, whose outer neighbour is not searched, could be
clamped to the wrong side. The second read therefore also sums, for each of
the lags 0, +1 and -1, the energies of its first four block sums (the samples
p-1 to p+63), each sum cut by three bits before it is squared. The blocks are
not derotated, because the Doppler estimate of a peak more than a chip from
its burst is not reliable. Only the first four blocks count, because a
stronger burst that starts further on in the read adds about the same energy
to every lag and would decide the comparison.
When a side lag holds more energy than lag 0 (lag +1 where both do and lag +1
holds at least as much as lag -1), the burst lies over half a chip from p on
that side, and the timing is clamped there if the ratio gives a fraction of
the other sign or the side lag holds more than twice the energy of lag 0. The
clamp on the high side gives +16/32. The clamp on the low side gives
t_floor = p-1 and frac = 15, one step beyond half a chip. Otherwise the ratio
stands. Two bursts under one peak can give a side lag a little more energy
than lag 0 without either of them lying beyond half a chip, which is why the
ratio stands where it agrees in sign.

A peak that passed by the prefix test alone (section 4.1) lies in front of a
stronger signal that starts about 64 or more samples further on. For such a peak the
lag-16 and lag-32 sums of the first read take the first four 16-chip sums
alone (three lag-16 products and two lag-32 products), and C0 and the lag
difference also sum the first four blocks alone, each of their block terms
counting four times, so that the gain tables still apply. The Doppler
estimate, the timing and the amplitude then come from samples that the
stronger signal does not reach. Its chips, despread at the wrong offset,
would give 16-chip sums at random phases as large as the weaker burst's own
or larger, and would set the angle of the lag sums.

The complex amplitude A is C0 times a pulse-gain table entry indexed by the
timing (half a chip for the low clamp) and a Doppler gain that removes the
loss of the block derotation. When the floor of the time moves below p, A is
turned back by one sample of Doppler, so that its phase origin is t_floor. An
estimation took 789 cycles from its start to its done pulse in the workload
run.

The refined first-chip time is T = t_floor + frac/32, with t_floor an integer
sample index and frac an unsigned fraction from 0 to 31. A timing of q/32 chip
from the peak gives t_floor = p and frac = q for q of 0 to 16, and
t_floor = p-1 and frac = q+32 for q of -17 to -1, where -17 comes only from
the low clamp. The fraction cannot round up to a whole chip, and T lies within
p-17/32 to p+0.5.

Ownership decides which epoch handles a burst. The rounded time R is t_floor
when frac is below 16 and t_floor + 1 otherwise, so R is p-1 after the low
clamp and p or p+1 otherwise. The outcomes of a detection are given below.
Owned and accepted bursts are handled, which means that they are reported,
regenerated and subtracted.

=========  ==========================================================  ============================================
Outcome    Condition                                                   Action
=========  ==========================================================  ============================================
owned      R in H-2303 to H-256, and in the first epoch t_floor >= 0   handled, skip entry at R, floor 2^-8 of Pw(p)
deferred   R above H-256                                               no report, skip entry at p, floor 2^-2 of
                                                                       Pw(p), kept for the next epoch
accepted   R below H-2303 and a deferred entry within one chip of R    handled with its own estimate, skip entry at
                                                                       R, floor 2^-8 of Pw(p), the deferred entry
                                                                       is used up
skipped    any other R below the range, or in the first epoch a        no report, skip entry at p, floor 2^-2 of
           t_floor below 0                                             Pw(p)
=========  ==========================================================  ============================================

A skip entry keeps the correlator off every offset within three of it, and
off every offset within 263 of it whose metric does not exceed its floor, for
the rest of the epoch (section 4.1). Each round adds one entry, and one more
entry can be carried in from the previous epoch, so five of the eight entries
are used at most. In the first epoch after reset a burst with t_floor below
zero is not owned, even where R = 0, so no report carries a time below
sample 0.

Two decisions carry into the next epoch, whose first offset is H-255:

1. A burst handled at R = H-258 to H-256, whose skip entry reaches H-255, has
   its entry and floor carried into the next epoch, where they keep the residue
   at the first offsets from being found again. It is carried once. At most
   one handled R of an epoch lies in those three offsets, because the peak of
   any later round lies at least four offsets from an entry, so one slot holds
   the carried entry.
2. A deferred burst is offered to the next epoch, which accepts a burst below
   its range if a deferred entry lies within one chip of R. Only the low clamp
   at the first offset gives such an R (H-256), so the rule comes into play
   when the next epoch's estimate of a deferred burst falls more than half a
   chip below its first offset. Otherwise the next epoch finds a deferred
   burst at its first offsets and owns it in the ordinary way. The hardware
   keeps deferred entries as a count of bursts deferred to exactly H-255.

An accepted burst would keep its own estimate and not be clamped to the first
offset. Clamping would move the regenerated pulse by up to a chip, leave most
of the burst in the residual and report a time one chip off.

The example below follows a burst whose first chip is at H-255.5 in the epoch
with head H. At half a chip the estimator's clamp biases the estimate toward
its own peak by about 0.016 chip. The epoch peaks at its last offset H-256 and
estimates about H-255.52. If that rounds to frac = 16, or lag +1 holds more
energy than lag 0, then R = H-255 and the burst is deferred without a report.
The next epoch, whose first offset is H-255, peaks there, estimates about
H-255.48, finds R = H-255 in its range and handles the burst. If the estimate
rounds to frac = 15 instead, R = H-256 and the first epoch handles the burst
itself. Its skip entry at H-256 is then carried into the next epoch and keeps
the residue at H-255 from being found again. In either case the burst is
handled once. In the model, with a burst of 3,000 LSB in noise of 30 LSB and
20 signatures, the next epoch handled it 17 times and the first epoch 3
times.

A burst further beyond the last offset peaks there with its energy at lag +1.
A burst of 3,115 LSB at H-254.477 in noise of 30 LSB, for example, gives that
lag 3.6 times the energy of lag 0 at the peak H-256, and a ratio that would put
it at H-255.56 and own it two chips early. The clamp gives R = H-255, so it is
deferred and handled once, by the next epoch, at about H-254.47.

4.3 Regeneration and subtraction
--------------------------------

The regenerator rebuilds the burst at one sample per cycle over the 264 samples
n = t_floor+k, k = -4 to 259:

.. math::

   r(k) = A \sum_{d=-4}^{4} s(k-d) \, h\left(d - \frac{frac}{32}\right)
          e^{\,j 2\pi \varphi(k) / 2^{24}},
   \qquad \varphi(k) = inc \cdot k \ \mathrm{mod}\ 2^{24}

where h is the root-raised-cosine pulse with roll-off 0.35 and h(0) = 1,
s(c) is chip c as +1 or -1 and 0 outside chips 0 to 255, and inc is est_dop
sign-extended and shifted left by four bits. The estimator's second read
derotates by the conjugate with the same phase origin.

The amplitude is applied in polar form. Before the stream, a 16-step CORDIC
turns A into a magnitude and an angle. The magnitude scales the nine pulse taps
of the burst's fraction once, and the angle is the start phase of the NCO. Each
sample then takes nine signed additions of the scaled taps and two real
products with the cosine and the sine, and each component is rounded and
saturated to 16 bits. The subtract stream of section 3.3 removes the words from
the window.

The timing of a regeneration is given below. Cycles are counted in rising
clock edges from the edge that samples regen_start (cycle 0), and an event is
in cycle n when its signal is high at edge n.

========================  ================================  ==========
Event                     Signal                            Cycle
========================  ================================  ==========
CORDIC steps              running (regen_cordic)            1 to 64
magnitude and angle       done (regen_cordic)               66
tap scaling               tap_issue_q[0] to tap_issue_q[4]  68 to 80
subtract stream request   strm_start                        90
first regenerated word    regen_valid                       92
last regenerated word     regen_valid                       355
last write-back           wb_active (win_subtract)          359 or 360
window done               sub_done                          360 or 361
done                      regen_done                        361 or 362
========================  ================================  ==========

The regenerator's unit testbench (tb/unit/regen) checks the rows up to the
last regenerated word on each of its bursts, and that regen_done follows
sub_done by one cycle. The last three rows are checked on every regeneration
in nine runs of the top-level testbench by tb/regen_timing_checks.sv, which
is bound into the regenerator and the subtractor, and a regeneration fails
its run when one of the three cycles lies outside its row. Because the
design's own bench may not reach inside the design, the sign-off runs these
as an extra bench in its coverage check. The last write-back follows the last
word by four or five cycles, depending on the writer's slot. Over the 81
regenerations of the nine runs that the checks cover, it came in cycle 359 in
77 and in cycle 360 in 4, each with sub_done and regen_done one and two
cycles later.

Against the pulse in double precision, random bursts without saturation
regenerated by the regenerator's bit-accurate model show an RMS error of about
1.4 LSB and a largest error of about 4 LSB, set mainly by the roundings of the
taps and the products.

4.4 Arithmetic
--------------

Sine and cosine for the NCO, the arctangent, the timing map and the Doppler
gain are segmented polynomials in Horner form. The method is that of Kochanov, "VHDL models of
mathematical functions based on piecewise-polynomial interpolation". Section 1
of that document gives the Horner scheme in integer arithmetic with the product
rounded after each multiply. Section 2 gives the modified scheme, in which the
argument range is split into segments and each segment is mapped onto [-1, 1]
by a linear change of variable whose constants are powers of two, so that the
mapping adds no error. Every product is rounded half away from zero, as in the
rounding multiply of section 1.

The NCO phase is 24 bits, with one cycle as full scale. The top three bits
select the octant, and in an odd octant the remaining bits are complemented to
mirror the angle. The next three bits select one of 8 segments, and 13 more
bits give the position in the segment. Each of the sine and the cosine of the
first octant is a cubic per segment with 18-bit coefficients (signed, 17
fractional bits). The three Horner multiplies use the argument cut to 5, 9 and
13 bits, because the higher terms are small. The octant then swaps and negates
the two values, which leave the NCO as signed 1.15 numbers, seven cycles after
the step that they answer. The NCO sits in the regenerator and is lent to the
estimator while the regenerator is idle, because the two do not run at the same
time. Its error against double precision, measured over all 2^24 phases by
python3 model/nco.py --error, is given below in LSBs of the outputs.

========================  =========
Figure                        Value
========================  =========
largest cosine error      1.203 LSB
largest sine error        1.203 LSB
RMS error of each output  0.337 LSB
largest magnitude error   1.068 LSB
========================  =========

The arctangent, the timing map and the Doppler gain of the estimator are
cubics on eight equal segments of an argument in [0, 1), with 18-bit
coefficients. The three upper argument bits select the segment, and the 13
lower bits give y = 2w - 1 in [-1, 1), so the change of variable needs no
multiply. The arctangent and the timing map take their arguments as ratios
from one shared iterative divider. Their largest errors over all 65,536
arguments, from the estimator's model, are given below.

============  ============================  ============  ======================
Function      Target                        Output scale  Largest error
============  ============================  ============  ======================
arctangent    atan(x) / 2 pi, first octant  2^-20 cycle   2.04 LSB (1.3e-5 rad)
timing map    inverse of the ideal ratio    2^-16 chip    3.13 LSB (4.8e-5 chip)
Doppler gain  1 / g for abs(f) = x / 32     2^-16         2.32 LSB (3.5e-5)
============  ============================  ============  ======================

The root-raised-cosine table and the pulse-gain table are constant tables held
in logic, built in the manner of "Building VHDL models of circuits that compute
functions given in table form", section 3. All coefficients and tables are
written by generators in model/, and the RTL carries them as generated constant
packages.

4.5 Model results
-----------------

The reference model in model/ is bit-accurate for the whole receiver and writes
the testbench's cases. Its estimate errors over the cases of review findings R1
(timing), R2 (Doppler) and R5 (epoch boundary) are summarized below. Each case
was run through the estimator's model with 500 bursts of amplitude 1,000 LSB
at a chip SNR of 0 dB (24 dB after the 256-chip correlation), with a random
phase and a new random signature in each burst. The ranges span the rows of
each case. The timing error is T less the true first-chip time.

================================  ================================  ================  ============================  ===============  ==================
Cases                             Timing, chip, mean and RMS        Doppler, Hz, RMS  Amplitude, dB, mean and RMS   Phase, deg, RMS  Cancellation depth
================================  ================================  ================  ============================  ===============  ==================
R1, timing -0.5 to +0.5 chip      -0.015 to +0.015, 0.027 to 0.045  399 to 1,019      -0.43 to +0.07, 0.38 to 0.90  6.7 to 16.3      16.6 to 29.5 dB   
R2, 0, 40 and 60 kHz either sign  -0.002 to +0.001, 0.043 to 0.053  420 to 687        -0.01 to +0.07, 0.39 to 0.63  6.9 to 11.2      15.7 to 32.3 dB   
R5, half a chip from the peak     -0.035 to +0.035, 0.028 to 0.038  975 to 1,220      -0.96 to -0.35, 0.81 to 1.31  15.8 to 19.2     18.5 to 28.0 dB   
================================  ================================  ================  ============================  ===============  ==================

Without noise the timing error stays below 0.019 chip RMS, the Doppler error
below 1.3 Hz RMS at 0 kHz and 66 Hz RMS at 60 kHz, and the amplitude error below
0.12 dB RMS up to 0.2 chip from the peak and 0.47 dB at half a chip. These
remaining errors come from the sidelobes of the programmable signature, which
the fixed tables cannot follow. The phase error follows the Doppler error,
because the lag 0 correlation measures the phase about 128 samples from the
phase origin. At half a chip the clamp biases the estimate toward its own peak
by about 0.016 chip, so two epochs can round one burst to different offsets,
which is the case that the carry rules of section 4.2 cover.

The cancellation depth is measured on the model's own cases timing_sweep,
doppler and boundary (python3 model/make_cases.py --summary), which run the
whole receiver model. It is the burst's energy over the 264 regenerated
samples divided by the energy of the noise-free burst less the regenerated
one, for every burst that the case handles. The lowest figures belong to
bursts at half a chip (16.6 and 16.7 dB) and to the burst at 10 kHz that
shares its epoch with a second burst 0.6 chip away (15.7 dB).

No figure of this section bounds a single burst handled alone. The estimate
errors, with and without noise, are statistics of the trials of each row, and
each depth is that of one burst of a case in one draw of its noise. The model
gives no depth without noise.

==============================================
5 Schedule and throughput
==============================================

5.1 Rounds
----------

A round is one detect pass and, after a detection, one estimation and the
ownership decision, and for a handled burst one report and one regeneration
with its subtraction. The epoch takes CTRL.enable, ROUND_LIMIT, THR_SCALE and
THR_FLOOR from the registers in its first cycle and keeps them to its end.
Rounds repeat on the residual until ROUND_LIMIT rounds have run, until a pass
detects nothing, or until a round may not start for the deadline. With
CTRL.enable at 0 at the epoch start, or at the check before a round, no further
round starts, but a round in progress always finishes. Epochs advance and
their residual is sent whether rounds run or not. The sequencer never waits for
the report port or the residual port.

5.2 Detect pass
---------------

Each group streams L+255 samples at one per cycle, and the correlator requests
the next stream in the cycle after the last sample of the current one arrives.
The window delivers the first sample of a stream W = 6 cycles after the
request, and 63 cycles of squaring, tracking and decision follow the last
group. About half of them are a fixed wait in the tracker, which keeps the
pass at this length. A pass therefore takes

.. math::

   P(L) = \left\lceil \frac{2048}{L} \right\rceil (L + 255 + W) + 63

cycles from its start pulse to its done pulse, which is 32 x 325 + 63 = 10,463
cycles at L = 64.

5.3 Round budget and deadline
-----------------------------

The epoch lasts 2,048 x 27.5 = 56,320 cycles. The lowest sample that an epoch
may change or send is H-2307, four samples before its first offset, because the
regenerator starts four samples ahead of the first chip. The epoch starts in
the cycle after sample H-1 is accepted, so sample H+k is accepted about
27.5(k+1) cycles later. Sample H-2307 is overwritten when sample H+1789 is
accepted, about 1,790 x 27.5 = 49,225 cycles after the epoch starts. The rounds
must end by cycle 49,152, which leaves the residual reader 73 cycles to read
sample H-2307.

Each round is charged a fixed budget B, which is the pass without its pipeline
plus an allowance of 1,300 cycles. It is derived below for L = 64 from the
longest phase lengths in the workload run of the testbench, which make
round-figures measures. The sequencer's nine cycles are one from CHECK to
pass_start, two from pass_done to est_start, five from est_done to
regen_start and one from regen_done to the next CHECK.

========================================  ======
Item                                      Cycles
========================================  ======
detect pass, 32 groups of L + 255 + 6     10,400
correlator pipeline after the last group      63
estimation                                   789
regeneration and subtraction                 362
sequencer states and start pulses              9
spare                                         77
budget B                                  11,700
========================================  ======

Round r of an epoch, counted from 0, starts only if r x B <= 49,152 - B, that
is, only if it would end by cycle 49,152 after every earlier round had taken
its whole budget. This rule depends on L alone, so the reference model makes
the same decision without counting cycles. The sequencer also counts the
cycles since the epoch tick and refuses a round after cycle 49,152 - B, which
happens when a round overruns its budget or when the epoch's tick was held
behind the rounds of the previous epoch. A round refused by either rule sets
FLAGS bit 2.

5.4 Margin over L
-----------------

The table below applies the budget to values of L in the accepted range. It
gives the number of rounds that the sequencer can start, the cycle by which
they end at the full budget and at the expected round length, and the margin
of each to the overwrite at cycle 49,225. The expected end at L = 64 is the
latest of the four epochs of the workload run. The other expected ends are
computed, not simulated. They take the pass P(L) of section 5.2 and the
longest phases measured at L = 64, since the estimator and the regenerator do
not depend on L. A round then takes P(L) + 1,160 cycles, and the first round
starts 2 cycles after the epoch start.

==  ======  ======  ========  ======  ==================  ======  ============  ======
 L  Groups    Pass  Budget B  Rounds  End at full budget  Margin  Expected end  Margin
==  ======  ======  ========  ======  ==================  ======  ============  ======
56      37  11,792    13,029       3              39,087  10,138        38,858  10,367
60      35  11,298    12,535       3              37,605  11,620        37,376  11,849
61      34  11,011    12,248       4              48,992     233        48,686     539
63      33  10,755    11,992       4              47,968   1,257        47,662   1,563
64      32  10,463    11,700       4              46,800   2,425        46,493   2,732
96      22   7,917     9,154       4              36,616  12,609        36,310  12,915
==  ======  ======  ========  ======  ==================  ======  ============  ======

The correlator takes only multiples of 8 (section 4.1), and the rows of 60 to
63 show where the budget changes. Four rounds need L of 61 or more, and below
that the sequencer starts only
three rounds per epoch. Four rounds end at least 2,000 cycles before the
overwrite only from L = 64, which is therefore the floor for L. At L = 64 a
round takes 11,622 or 11,623 cycles in the workload run, because a
regeneration takes 361 or 362 (section 4.3). The four rounds of its epochs end
46,490 to 46,493 cycles after the epoch start, 2,732 to 2,735 cycles before
the overwrite.

5.5 Residual stream and hold-off
--------------------------------

The residual range of an epoch is H-2307 to H-260, 2,048 samples. H-2307 is the
lowest sample that the epoch may change. H-260 is the last sample below
H-259 = (H+2048) - 2307, the lowest sample that the next epoch may change. When
the rounds of an epoch end, its range waits for the residual reader, which
sends the ranges in order alongside the next epoch's rounds. The sequencer
gives the reader a waiting range while the range before it is still being
sent, and holds the rest until that range has been sent, so the reader has at
most two ranges at a time and a waiting range follows without idle cycles.
A range is sent once the port has taken its last word. After a core reset the
stream starts at sample 0, so the first range is samples 0 to 1,788. The
ranges of successive epochs join without a gap, and the stream carries each
input sample once, in order.

Sample H-2307+i is overwritten about 27.5(1790+i) cycles after the epoch
starts. A demodulator that takes one word per input sample from the end of the
rounds, at cycle E, therefore meets each word with the same margin of
49,225 - E cycles. That margin is the residual hold-off limit, the total time
by which the demodulator may fall behind the input. With four rounds at L = 64
the limit is 2,732 cycles (99 samples) in the workload run and at least 2,425
cycles (88 samples) at the full budget. Fewer rounds leave a longer limit.
Each sample that is overwritten before it is read is sent as a zero word,
counted and flagged (section 3.4), so a short stall damages only the samples
that it loses.

Up to eight ranges can wait behind the one being sent, one of them already
given to the reader. A demodulator that falls behind by more than that, about
eight epochs or 5.5 ms, loses the alignment of its stream until a core reset.

5.6 Measured throughput
-----------------------

The testbench's workload run prints FIGURE pass_cycles for the last detect pass
and FIGURE epoch_cycles for the last epoch, from its start to the end of its
residual read, with four rounds and the demodulator always ready. Both are read
from PASS_CYCLES and EPOCH_CYCLES. The specification's limits and the figures
of the workload run at L = 64 are given below.

===============  ======  ========  ==============
Figure            Limit  Measured  Run
===============  ======  ========  ==============
pass_cycles      10,500    10,463  +test=workload
epoch_cycles     56,320    48,550  +test=workload
===============  ======  ========  ==============

At L = 56 the pass would take 11,792 cycles and miss the pass_cycles limit.

==============================================
6 Clocks, resets and modes
==============================================

6.1 Clocks
----------

The block has three clocks, listed below.

=========  ===========  ===========  ======================================================
Clock      Frequency    Period       Use
=========  ===========  ===========  ======================================================
core_clk   82.5 MHz     12.121 ns    datapath, macros, register file, from the chip clock generator
apb_clk    40 MHz       25.0 ns      APB3 side of the bridge, asynchronous to core_clk
scan_clk   25 MHz       40.0 ns      replaces both at their roots in scan shift
=========  ===========  ===========  ======================================================

Each root passes through a clock multiplexer (u_core_mux and u_apb_mux, wrapper
clock_mux) selected by scan_mode, which gives the nets core_root and apb_root.
The regional gates drive corr_clk, win_clk, est_clk (estimator and
regenerator) and ctl_clk. The only crossing between the clock domains is the
APB bridge's request and acknowledge handshake, together with the reset state
of the core domain seen by the bridge.

6.2 Modes
---------

The block has two modes. In func, scan_mode and scan_en are 0. In shift, both
are 1, scan_clk drives both roots, every regional gate is held open through its
test enable, and the reset synchronizers pass their reset inputs straight
through. The constraints of each mode define only that mode's clocks.

6.3 Resets
----------

core_rst_n and apb_rst_n are active low, asserted asynchronously, and released
through a two-register synchronizer in their own domain (u_core_rst and
u_apb_rst, wrapper reset_sync). Control state and valid bits are reset.
Datapath registers and the macros are not. Both clocks must run while either
reset is asserted, because each reset is completed by logic in the other
domain.

While a domain is in reset, no port accepts a transfer from the logic behind
it. During a core reset smp_ready, res_valid and rpt_valid are low, and an APB
access that reaches the core side ends with PSLVERR and changes nothing.
During an APB reset apb_pready is low.

A core reset alone has the effects below.

* The sample in the input register, any report in the queue, the word in the
  residual output register and any write-back in flight are lost.
* The head and the stored-sample count return to zero. The next accepted sample
  is sample 0, and every older position reads as zero.
* All registers return to their reset values, and any round in progress stops.
* The four regional gates close, because their enable flops are reset.
* The APB side stays out of reset. It answers every access that needs the core
  side with PSLVERR until it has seen the core domain leave reset.

An APB reset alone has the effects below.

* The bridge's request, its state, apb_pready and apb_pslverr are reset. The
  held address, data and direction and the read data are not, and neither are
  the bridge's synchronizers of the acknowledge and of the core reset state,
  which keep tracking the core side.
* A write that the core side has already taken up completes with its own
  address and data. Any other access in flight has no effect. A read in flight
  is discarded.
* The core domain keeps running. Registers, rounds and all streams are not
  disturbed.

When both resets are asserted together, each has its own effects, and the
handshake is idle on both sides when they are released, in either order.

The minimum lengths are derived from the longest chain of events that each
reset must clear. The logic of a domain samples its inputs again at the
earliest two periods of its clock after its reset input is released, because
the release passes through the two registers of its reset synchronizer. A
two-register synchronizer shows a change within three periods of its clock (two
stages and up to one period of phase).

A core reset must let the bridge see it and end any access in flight with
PSLVERR. The bridge's request must be low again before the core side's request
synchronizer leaves reset, or the core side would take up a stale request.

==============================================================================  ========
Core reset, chain of events                                                         Time
==============================================================================  ========
bridge sees the core domain in reset, three apb_clk periods                      75.0 ns
bridge ends the access with PSLVERR and lowers its request, one apb_clk period   25.0 ns
less the release of the core side's request synchronizer, two core_clk periods  -24.2 ns
required length                                                                  75.8 ns
minimum length, 16 core_clk periods                                             193.9 ns
==============================================================================  ========

Everything else in the core domain clears asynchronously and needs no clock
edge. The valid bits of every pipeline and the enable flops of the regional
gates are reset directly, and each gate closes within half a cycle, so the
regional clocks and the macro clock pins stop for the rest of the reset.
Because no clock edge reaches the gated registers during a reset, a
simulation must give them a falling edge of the synchronized reset. It holds
core_rst_n high for at least two core_clk cycles before it first asserts it,
rather than starting with the reset already asserted at time zero. The
reset must also last one apb_clk period to be seen by the bridge at all. The
minimum of 16 core_clk periods leaves a margin of 118 ns, more than four
apb_clk periods.

An APB reset drops the request at once. A core access that has already started
runs to its end with the held address and data, and the core side lowers its
acknowledge once it sees the request low. The bridge's acknowledge synchronizer
is not reset, so that it keeps tracking the core side, and the bridge takes up
no access while it sees the acknowledge high. The acknowledge must therefore
be low, and seen low by the bridge, before the first access after the release,
or the bridge would take a late acknowledge as the answer to a new request.

========================================================================  ========
APB reset, chain of events                                                    Time
========================================================================  ========
core side sees the request fall, three core_clk periods                    36.4 ns
register file ends an access it has begun, two core_clk periods            24.2 ns
acknowledge falls, one core_clk period                                     12.1 ns
bridge's acknowledge synchronizer shows it low, three apb_clk periods      75.0 ns
less the release of the bridge and its first access, two apb_clk periods  -50.0 ns
required length                                                            97.7 ns
minimum length, 8 apb_clk periods                                         200.0 ns
========================================================================  ========

The APB-side registers clear asynchronously. The minimum of 8 apb_clk periods
leaves a margin of 102 ns, more than eight core_clk periods. The minimum lengths
also hold when both resets are asserted together. At the minimum lengths every
outcome above is certain, and the testbench applies the resets at those
lengths.

==============================================
7 Clock structure
==============================================

7.1 Trunk and regional gates
----------------------------

core_clk enters at the middle of the south edge. Its root multiplexer
u_core_mux, a mux2_8, sits at the pin and drives the trunk north to a hub
above the pin, 320 um from the core edge and about 125 um east of the
correlator region's middle. The trunk carries a non-default rule of double
width and spacing on met3 and met4, and so do the trees' root nets, the
sink groups' nets and the SRAM subtree's upper nets, which run up to
2,400 um from the hub (run record R14, section 6). All four regional gates stand at the
hub, and so does a clkbuf_16 that drives the ungated branch, so the
multiplexer's five loads lie within 110 um of each other and every gate
sees the clock at about 0.57 ns at the slow corner. The hub is thus the tap
of all four regions: the planned trunk runs from the pin to the hub, and
each region's branch leaves the trunk behind its own gate, so the whole
branch, its long wire included, stops while the region idles. The regions' trees start at
their gates: root drivers beside each gate carry the clock to the
estimator and regenerator region about 1,100 um east, to the control region
about 1,250 um west, into the correlator region around the hub, and to the
window registers and macros north of it (sections 7.3 and 7.4). The
regional gates are sky130_fd_sc_hd__sdlclkp_4 cells behind the wrapper
clock_gate. u_apb_mux sits at the apb_clk pin on the north edge, and a
clkbuf_16 beside it drives the wire to the root of the apb_clk tree.
scan_clk enters on the west edge and reaches both root multiplexers through
clock buffers. The buffers on its way north to the apb_clk multiplexer stand
at equal steps along a way through the gap of the macro rows nearest to that
multiplexer and along the top of the north macros. Placed on a straight
line, they crossed two macros, their nets were routed round them, and the
apb_clk tree took scan_clk 0.76 ns after the shift constraints' reference
pin at the fast corner (run record R14, section 8).

Until release 1.1 the window, estimator and control gates stood in their
regions behind a clkbuf_16 branch driver at the hub, 550 to 1,250 um of
wire away, and saw the clock 0.46 to 0.69 ns after the correlator's gate
(clock report of eco_14). That stage is gone: a root driver beside a gate
drives the same wire, and the gate drives only the short net to its root
drivers.

Each gate closes while its unit idles between passes. The sequencer, the
interface registers, the report queue pointers, the slot counter, the
synchronizers and the enable flops stay on the ungated branch, about 4% of the
core_clk flops.

Every enable is registered a cycle ahead. The request computed from ungated
state in cycle k is loaded into the flop en_q, placed 15 um west of its gate,
which opens the gate for the edge at the end of cycle k+1. The enable flop
drives the gate's latch directly, with no gate in between, against the limit
of three. Each enable covers all the work of its unit.

==================  ===========================================================================
Gate                Open for
==================  ===========================================================================
u_gate_corr         a detect pass
u_gate_win          a sample waiting for its slot, a stream, a write-back, the residual reader
u_gate_est          an estimation, a regeneration
u_gate_ctl          a synchronized APB request, a report, a register or counter update
==================  ===========================================================================

The write strobe of an APB request comes a cycle after the control gate opens.

7.2 Latency budget
------------------

The floorplan script places the root multiplexers, the gates and their enable
flops. Before clock tree synthesis the trunk script adds the ungated branch's
driver and the window's SRAM subtree (section 7.3), and builds every core_clk
tree below a gate or a sink group itself (section 7.4). The tree step then
builds only the apb_clk tree. The budget below is set in the clock report's
terms: late arrival at the slow corner (ss, 1.60 V, 100 C) with the
constraints' 5% late derate, on extracted wires, against the limits of
3.5 ns insertion and 0.6 ns skew.

A clkbuf_16 stage at the slow corner costs about 0.30 ns, 1.1 ns for every
picofarad it drives and 0.27 ns for every nanosecond of input slew, so a
path is mostly the count of its stages. Route_12's trees had six or seven
stages from the port: the multiplexer, a branch driver for three of the
four gates, the gate, and four or five buffers of the tree builder's
H-tree, two of them at a fanout of 2 to 4. Release 1.1 (eco_14) read
4.006 ns at the latest pin, with every region's earliest pin at 3.46 ns or
later. The trees are therefore built with three stages below each gate:
root drivers beside the gate, level drivers at the centres of groups of
leaves, and leaf drivers at the centres of clusters of sinks.

The stage delays below were measured on route_12's placement with the trunk
script and the trees alone (trial w2, placement parasitics, derated), along
the path to the latest pin of each region before balancing. The window's
latest pin is an SRAM write clock pin.

=====================  ===================  ======================  ===================  ======================
Stage                  correlator           estimator, regenerator  control              window, write clock
=====================  ===================  ======================  ===================  ======================
root multiplexer       0.57 ns              0.57 ns                 0.57 ns              0.57 ns
gate                   0.71 ns, 8 loads     0.62 ns, 4 loads        0.48 ns, 2 loads     0.75 ns, 10 loads
root                   0.76 ns, 1,136 um    0.84 ns, 1,696 um       0.66 ns, 1,368 um    0.99 ns, 2,204 um
level                  0.65 ns, 12 leaves   0.71 ns, 11 leaves      0.63 ns, 11 leaves   0.73 ns, 2 drivers
leaf                   0.40 ns, 14 sinks    0.40 ns, 14 sinks       0.39 ns, 14 sinks    0.33 ns, 1 macro pin
latest pin             3.09 ns              3.15 ns                 2.73 ns              3.38 ns
=====================  ===================  ======================  ===================  ======================

The growth from the tree step to the extracted database was 0.09 ns at
the latest pin on route_12 (3.920 ns at its tree step, 4.007 ns on eco_12c
and 4.006 ns on eco_14), where short leaves had replaced route_8's
repeaters, whose far loads had grown by up to 0.48 ns. The gate for
detailed routing leaves 0.2 ns of growth: the latest pin at 3.3 ns and the
spread at 0.40 ns on the tree step's database after balancing, measured by
the clock report on that database or on a global route of its own
(GLOBAL_ROUTE=1).

Counted back from 3.3 ns, a gate that sees the clock at 0.57 ns has
2.7 ns for its own stage and three more. A level of 0.65 ns is a clkbuf_16
that drives about 0.2 pF from an input slew of 0.5 ns, which it passes on
at about 0.33 ns. The levels are therefore built to 0.35 ns of slew. The
roots' slew is set by their wires, which the floorplan fixes, and reached
0.89 ns on trial w2, inside the limit of 1.0 ns; the clock report reads it
at every clock pin of the routed database. The write clocks of the
window's far macros come closest to the insertion limit, since their ports
lie at the far edges of the macros up to 2,900 um of wire from the hub
(section 7.3).

After the trees are built a balancing script takes the latest pin of the
whole core_clk tree as its target and never moves it. It pads each branch,
then each subtree below a branch root, then each leaf net with clkbuf_2
cells while the part's earliest pin lies more than 0.35 ns ahead of the
target, and takes a cell back where the part's own latest pin would pass
the target. Padding each part's mean to the latest part's mean, as before,
put the late pins of the wide register subtrees past the window's SRAM
write pins (run record R14). The clock report lists the cells it adds by
region.

The enable flops are on the ungated branch, and see the clock about 2.7 ns
after their gates do. That difference comes off every enable path and
leaves 8.0 to 8.1 ns of slack at the slow corner (rel_13, global route of
the clock report). The per-region clock report
(scripts/clock_report.sh, run by make checks) gives gate arrival, insertion
delay, skew, gated share, enable slack and enable depth for each region at
both corners and in both modes, the largest slew at every input pin of both
trees against the SDC's limit of 1.0 ns, and the balancing cells. It fails
where a figure misses its limit, and is part of the hand-off.

7.3 Macro clocks and read capture
---------------------------------

The 16 SRAM clock pins have a subtree of their own below u_gate_win, built
by the trunk script and joined to the gate after the tree step. Each macro
has a clkbuf_8 beside clk1 and a clkbuf_8 just west of clk0. The registers
that capture port 1 read data stand in the read channel, up to 1,000 um
from their macro's clk1, so each bank's capture registers have clkbuf_16
drivers of their own, one for each run of at most 12 along the channel.
The read data leave the macro after the falling edge and only half a period
(6.06 ns) is left to the capture edge, so a bank's capture drivers and its
clk1 driver hang on the same root. One root beside the gate drives the read
and capture drivers of each column of macros, whose read ports face each
other across the channel, so every read clock pin and capture register is
two buffers below the gate. The write ports lie at the far west edges of
the macros, so each column's two write drivers hang on a clkbuf_16 beside
the column at the height of the south row's middle, and one root on each
side of the gate drives those. A read root for each side of the gate
passed on a slew of 1.02 ns, and roots that drove the write drivers
directly 1.24 ns (run record R14). The read path figures rest on the
typical-only macro model and are estimates. To cover that, the constraints
derate the macro's delay arcs by 10% early and late, twice the derate of the
standard cells. The macro's setup (0.103 ns) and hold (-0.056 ns) checks are
typical values too, so its 16 clock pins carry 0.155 ns more setup
uncertainty and 0.056 ns more hold uncertainty than the clocks, at every
corner. Its setup is thus taken at 2.5 times the typical value and its hold
at zero. The factor is the spread of the kit's dfxtp_1 setup from the
typical corner to ss 100C 1.60 V (2.4 to 2.5), and that cell's negative
typical hold reaches zero or above at ff -40C 1.95 V.

7.4 Trees and sink groups
-------------------------

The trunk script builds each core_clk tree below a gate with three stages
(flow/clock_tree.tcl). The sinks are split into clusters of at most 14 by
halving their set along the longer side of its bounding box, and each
cluster gets a clkbuf_16 leaf driver at its centre. The leaves are split
the same way into groups of at most 12 with a level driver at each group's
centre, and the level drivers into parts of at most six, each with a root
driver fixed beside the gate. The gate thus drives only the short net to its
root drivers, and every root drives one part of its region. The correlator
has 544 leaves, 46 level drivers and 8 roots, the estimator and regenerator
217, 19 and 4, and control 85, 8 and 2.

The window's registers stand in the strip under the south macros, in its
gaps and in the read channel, across most of the core's width, and a few in
the band. One tree over all of them put up to 770 um between a leaf's sinks
and 1,910 um under a level driver (trial h3). The ungated branch's enable
flops stand at the hub, and its other sinks in the band and in the strip.
The trunk script therefore splits the sinks of both nets into groups by row
(band, strip, read channel) and by the nearest gap of the south macro row,
and a group of fewer than eight sinks joins the nearest larger group. Each
group has a clkbuf_16 fixed beside the gate or the branch driver, which
drives the group's level or leaf drivers. The groups whose centre lies
above the foot of the south macros in another column than the hub's, that
is in the west gap and the read channel above it, join into one group for
each branch. Its driver stands at the foot of the gap below the south
macros, and a column driver beside the gate or the branch driver feeds it
through the band, so that one net a branch goes up the gap. With the group
drivers at the hub, a group of the read channel 1,700 um away held the
latest pin of rel_13's global route (run record R14, section 8).

The tree builder of the flow (TritonCTS) builds only the apb_clk tree of 87
sinks. On the core_clk trees it laid a binary H-tree over each net's sink
clusters and buffered every second or third branching level. The trials
below ran on route_12's placement with the trunk script and the trees alone;
the figures are each region's latest pin before balancing, derated, at the
slow corner on placement parasitics (run records R11 and R14).

=====================================================  ===========  =========  ========  =======
Trial                                                  correlator   estimator  control   window
=====================================================  ===========  =========  ========  =======
t0, route_12's tree step                               3.73 ns      3.74 ns    3.45 ns   3.74 ns
t2, buffer distance 400 um, branch points 800 um       3.54 ns      3.65 ns    3.51 ns   3.74 ns
t4, buffer distance 600 um, branch points 1,200 um     3.63 ns      4.38 ns    3.51 ns   3.74 ns
t6, clusters of 30 sinks within 60 um, as t2           3.67 ns      3.77 ns    3.44 ns   3.68 ns
n1, own trees, gates in their regions                  3.08 ns      3.38 ns    3.09 ns   3.68 ns
h1, gates at the hub, a root for each macro            3.11 ns      3.13 ns    2.73 ns   3.39 ns
w2, gates at the hub, section 7.3's macro roots        3.09 ns      3.15 ns    2.73 ns   3.38 ns
=====================================================  ===========  =========  ========  =======

The tree builder's buffer distances moved single regions by up to 0.2 ns
either way and no setting improved all of them. Its buffer list and
characterization slew changed nothing (run record R11). In h1 a macro's root
drove 2,885 um of wire to its write driver and passed on 1.01 ns of slew.
Replacing the clkbuf_16 levels with buf_16 cells on eco_14's tree made the
correlator 0.08 ns later, since their larger input load slowed the stage
above.

After the trees are built a script gives each leaf net whose register pins
ramp over 0.15 ns at the slow corner parallel copies of its driver, each
taking a run of the loads. A copy hangs on its driver's input net, so a
driver whose input already ramps over 0.45 ns is not copied.

==============================================
8 Floorplan
==============================================

8.1 Die size
------------

The core is a 3:2 rectangle sized for 45% utilization of cells and macros, and
the die adds a margin of 10 um on every side. The flow takes the area of every
instance of the synthesized netlist, divides it by 0.45, rounds the width of a
3:2 rectangle up to the 0.46 um site and its height up to the 2.72 um row, and
stops when the core is narrower than the 3,120.4 um that the macro rows need
(four macros with gaps of 80, 200 and 80 um, and 14 um to each core edge). The
derivation is given below for the planned cell area, for the first synthesis
at L = 64 and for the netlist at RTL freeze (section 1.3). The outline
followed each new synthesis up to the RTL freeze.

====================================  ======================  ======================  ======================
Item                                  Planned                 First synthesis         RTL freeze
====================================  ======================  ======================  ======================
one macro, 683.1 x 416.54 um          0.2845 mm2              0.2845 mm2              0.2845 mm2
eight macros                          2.276 mm2               2.276 mm2               2.276 mm2
standard cells                        0.45 mm2                0.824 mm2               0.730 mm2
cells and macros                      2.726 mm2               3.101 mm2               3.006 mm2
core at 45% utilization               6.058 mm2               6.890 mm2               6.680 mm2
core, 3:2, on the site and row grid   3,014.84 x 2,010.08 um  3,214.94 x 2,143.36 um  3,165.72 x 2,110.72 um
die, with a 10 um margin              3,034.84 x 2,030.08 um  3,234.94 x 2,163.36 um  3,185.72 x 2,130.72 um
core as placed, whole sites and rows                          3,214.48 x 2,140.64 um  3,165.26 x 2,108.00 um
====================================  ======================  ======================  ======================

The tool puts the core's lower left corner on the site and row grid, at
10.12 um and 10.88 um from the die's corner, and keeps whole sites and rows,
which takes off less than one row. At RTL freeze the die is 3,185.72 x
2,130.72 um (6,787,877 um2) and the core as placed 3,165.26 x 2,108.00 um
(6,672,368 um2), with a utilization of 45.0% from the synthesized area. The
core exceeds the width that the macro rows need by 45 um. The outline stays
frozen after the RTL freeze. The repairs of run record R15 raise the
synthesized cells and macros from 3,001,391 to 3,040,711 um2, which fill
45.57% of the core.

8.2 Placement
-------------

Banks 0 to 3 form the south row, west to east, in orientation R0, with their
write ports facing south to the logic band. Banks 4 to 7 form the north row in
MX, with their write ports facing north to a strip that holds the north row's
write registers and the APB bridge under the APB pins. Every read port, clk1
pin and read capture register therefore lies in the read channel between the
rows. Seven of the nine read address pins of each macro lie away from the
channel, five on a side edge and two on the far edge, so their drivers stand in
the gaps between columns. The read data bus runs south to the correlator
through the central gap of the south row, beside the clock branch.

The block of macros is 4 x 683.1 + 80 + 200 + 80 = 3,092.4 um wide and is
centred on the core. The central gap is the widest because it carries the read
data bus, the window's clock branch and the write paths of the two middle
banks. With 60 um gaps the first global route overflowed there (run record
R04). Global routing works on gcells of 6.9 um from the die's lower edge,
and counts a met4 track as blocked across a whole gcell when a macro's
obstruction enters the gcell at all. A macro's obstruction ends 0.62 um inside
its pin edge, and the macro placement puts the pin centres, 0.53 um inside
that edge, on a 0.68 um grid. The south row's top edge therefore lies 0.2 to
0.45 um above a gcell line, so that its read pins lie in gcells that the
macro does not block; with that edge 1.35 um above the line, 84 read data
nets overflowed at those pins (run record R04). The north row faces its pins
down, and its bottom edge lies 6.0 to 6.6 um above a gcell line, which leaves
at most 0.5 um of obstruction in the pins' gcells. The south row's top is the
first such edge above a 640 um logic band, at 1,090.57 um from the die's lower
edge, and the north row's bottom the first such edge at least 100 um above it,
at 1,192.87 um. The sizes of the arrangement are given below
(floorplan of run route_5).

============  ======================  ========================================================================================
Size                           Value  Derivation
============  ======================  ========================================================================================
column gaps     80.5, 200.1, 80.5 um  80 um for the read address drivers of two macros, 200 um for the buses, and the track snap
side strips             35.9 um each  (core width - 3,092.4) / 2
logic band                 663.15 um  640 um, raised to put the south row's pin edge 0.2 to 0.45 um above a gcell line
read channel               102.30 um  the first value of 100 um or more that puts the north row's pin edge on its pattern
north strip                509.47 um  the rest of the core height
============  ======================  ========================================================================================

The depth of the band was first set by the window's clock branch, when the
window gate stood in the read channel 811 um from the hub. The gate now
stands in the central gap halfway up the south row (section 7.1), so the
branch is about 882.3 - 330.9 = 551 um long, and the gate arrival that the
clock report measures is the binding figure. A deeper band would lengthen
the branch. In the band the correlator is in the middle around the clock
entry, the estimator and regenerator east of it, control west of it, and the
interface registers beside their pins. Each unit is fenced into its part of
the band by an inclusive region. The correlator's and the estimator and
regenerator's regions are sized for 48% of their units' synthesized cell
area, and control takes the rest. For the RTL of commit 916a71c (rel_20) they are
1,714 um and 1,012 um wide, and control's 439 um hold its cells at about
31%. With the former 1,600, 783 and 783 um the estimator and
regenerator stood at 57% and made the most crowded part of the band: in the
global routes of the tree step's database its region held 29 of the 32
tiles of 50 um whose met1 and met2 guides exceeded 30 times the tile's
area, against 3 of 4 at the new sizes (trials place_11f and cts_11a, run
record R11).

The cell rows are cut 5 um short of every macro, so no cell stands within 5 um
of a macro pin. Every remaining row segment is at least 50 um long and gets
well taps at the 14 um tap distance.

8.3 Pins
--------

The three wide interfaces share the south edge, against the demodulator, in its
pin order from the west: samples, residual, then reports. Each data bus runs
LSB first from the west and is followed by its valid and ready. core_clk takes
the middle of the edge with core_rst_n next to it on the east, between the
residual and report groups. Pins stand on routing tracks, on met2 on the south
and north edges and on met3 on the west edge. Within a group they are 10.12 um
apart, and the groups are a further 30.36 um apart, which puts the 136 south
pins on 1,437 um around the middle of the edge, beside the correlator and the
interface registers. APB3 is centred on the north edge. The scan group starts
100.30 um above the die's lower edge on the west edge, at a pitch of 20.40 um.
The pins of each edge are listed below in order from the west or from the
south.

===========  ==================================================================  =====
Edge         Pins                                                                Count
===========  ==================================================================  =====
south        smp_data[0..31], smp_valid, smp_ready, res_data[0..31], res_valid,  136
             res_ready, core_clk, core_rst_n, rpt_data[0..63], rpt_valid,
             rpt_ready
north        apb_clk, apb_rst_n, apb_psel, apb_penable, apb_pwrite,              83
             apb_paddr, apb_pwdata, apb_prdata, apb_pready, apb_pslverr
west         scan_clk, scan_mode, scan_en, scan_in, scan_out                     19
===========  ==================================================================  =====

8.4 Routing and power
---------------------

Signals route on met1 to met4, and clock nets on met3 and met4. The global
router does not keep to the clock range on every level net: its guides for
a level net of route_8's window tree held runs of 435 um on met1 and 300 um
on met2 (run record R11), and the cause is open. The macro pins lie on met3
and met4. met5 carries only the power grid, which is given below.

=====  ===========  =======  ========  ===================================================
Layer  Direction      Width     Pitch  Use
=====  ===========  =======  ========  ===================================================
met1   east-west    0.48 um   2.72 um  cell rails along every row
met4   north-south  1.60 um  27.14 um  straps, cut 5 um from each macro
met5   east-west    1.60 um  27.20 um  straps over the whole core, the block's supply pins
=====  ===========  =======  ========  ===================================================

Each SRAM has a macro grid, within the same 5 um halo, whose only job is the
via from the met5 straps to the macro's own met4 rails. Every rail meets 7 or 8
straps of its net. The chip's grid joins the met5 straps at the west and east
core edges, which are the sources for IR analysis. Each macro is taken as 4 mW
for IR analysis, 32 mW in all, and the logic's power comes from the activity of
the workload run. The static IR drop must stay within 3% on VPWR and on VGND.
The block is one flat level, so it takes the whole of that limit. The
sign-off of run route_5 measured 0.040% on VGND and 0.027% on VPWR, with
139.1 mW on the workload at the typical corner (run record R05).

==============================================
9 Scan
==============================================

Every flop is replaced by its scan equivalent after the floorplan, and every
scan enable pin joins scan_en. Once global placement has placed the flops,
eight chains are stitched. Each clock tree is ordered along east-west stripes
60 um high, alternating in direction. Chains 0 to 6 cut the order of the
core_clk tree into seven parts, equal to within two flops, and chain 7 takes
the apb_clk tree. No chain crosses between the trees. A synchronizer's first
stage is always followed in its chain by its second stage, so no chain ends on
a first stage and a first stage feeds nothing but its second stage. Chain k
runs from scan_in[k] to scan_out[k]. The macros are not in the chains.

In shift mode scan_clk at 25 MHz drives both roots, scan_en opens every regional
gate and switches the scan flops to shift, and each reset passes its
synchronizer and is held inactive at its port. The scan port budgets of both
modes are given in the bolan_rrx interface, section 2. In func mode scan_out carries
the last flop of each chain and has no defined value.

==============================================
10 Sign-off
==============================================

Setup is signed off at ss, 1.60 V, 100 C, and hold at both that corner and ff,
1.95 V, -40 C, in both modes, with extracted parasitics. The constraints use a
clock uncertainty of 0.35 ns for setup and 50 ps for hold, a derate of 5% on
cells and nets and 10% on the macro (section 7.3), and a transition limit of
1.0 ns on every net. The port budgets are given in the bolan_rrx interface, section
2, and count from the mean clock arrival at the port registers once the tree is
built. The block is one flat hardened level, so its sign-off timing is its flat
timing, and no budget is shared with a lower level. The limits stand in
signoff/bolan_rrx.limits.toml.

The constraints hold no clock group and no full false path, so every crossing
and every asynchronous input keeps a bound. Their exceptions are listed below,
and the constraints repeat each reason.

==========================================================================  =====  ==========================================================================
Exception                                                                   Mode   Reason
==========================================================================  =====  ==========================================================================
max delay 6.0 ns from core_rst_n and apb_rst_n, no hold check               func   asserted asynchronously and released through a synchronizer in each domain
max delay 20.0 ns from core_rst_n and apb_rst_n, no hold check              shift  the reset passes its synchronizer and is held inactive while shifting
max delay 12.121 ns between apb_clk and core_clk, both ways, no hold check  func   asynchronous clocks, words held under the four-phase handshake
==========================================================================  =====  ==========================================================================

The macro's Liberty limits the transition at its address and mask pins to
0.04 ns, which no kit cell can drive. The flow reads a run-time copy of that
Liberty without the limit, so that the 1.0 ns limit holds at those pins as on
every other net, and sign-off lists the pins as macro pins with that reason.
The flow also leaves scan_en free in func, so that hold repair covers the paths
from each flop to the next flop's scan input, while sign-off holds it at 0.

==============================================
11 Verification plan
==============================================

11.1 Testbench runs
-------------------

The self-checking testbench compares reports and the residual with the
reference model's cases. Its runs are listed below by name.

====================  =================================================================================================================
Run                   Covers
====================  =================================================================================================================
+test=workload        sustained 3 Msps with overlapping bursts and four rounds, FIGURE pass_cycles and epoch_cycles, activity for power
+test=timing_sweep    fractional timing swept over -0.5 to +0.5 chip, reported time and cancellation (R1, R17)
+test=doppler         0, plus and minus 40 kHz and 60 kHz, a failed cancellation, no burst reported twice (R2), then the residue case
+test=boundary        bursts within half a chip of each epoch boundary, exactly one report each (R5, R15), then the edge_twice case, and the pause case with the input stopped at the first tick
+test=residual_paced  res_ready paced at the sample rate, an epoch without detection, every sample in the residual (R3, R4), then the held_tick case with its second tick held, and rounds off at one sample a cycle with every waiting range sent straight after the one before
+test=sidelobe        strong burst just beyond the search range without false detection, first epoch after reset (R13, R18), then the strong, boundary_sidelobe, beyond_range and unsubtracted cases
+test=reset_core      core reset alone in mid-traffic at the minimum length from a random state, access in the first cycle after it, then a core reset in the cycle of the estimator's first stream request and of the regenerator's subtract stream request of a round, and in the cycle on either side of each, each reset followed by a first round whose report must come in time and match the model
+test=reset_apb       APB reset alone in each core_clk cycle of a register write (R8)
+test=reset_both      both resets together at the minimum lengths from a random state, in each cycle of a transfer between the clocks
+test=backpressure    report queue full past its depth, residual held off past the limit (R7, R16)
+test=apb_errors      every PSLVERR case and refused write, disable and signature write in each phase of a round (R6, R19)
+test=registers       accesses right after reset and between passes, every reset value and field (R4)
+test=detection       a weaker burst beside one beyond the range, also within its window (prefix test), also half a chip from the offsets, with its Doppler from its own samples, sidelobes of a burst beyond the range or deferred, residues of two overlapping bursts, offsets that the prefix test refuses (sections 4.1 and 4.2)
====================  =================================================================================================================

11.2 Assertions
---------------

The window RTL carries an assertion for each hazard of section 3.6, and the
testbench runs with assertions enabled, so every run checks them. They are
listed below with the further protocol checks of the window and the two
alignment checks of the correlator's window power. The testbench adds
its own assertions on the ports: quiet outputs during reset, known outputs
after it, data held while valid waits for ready, and the APB setup and access
phases.

==================  =================================================================
Assertion           Fails when
==================  =================================================================
read_write_meet     a read and a write meet on one address of one bank (hazard 1)
read_in_flight      a word is read while its write-back is in flight (hazard 2)
stream_overwrite    a stream reads a sample that counts as overwritten (hazard 3)
residual_overwrite  the residual reader reads an overwritten sample (hazard 3)
writer_slot_taken   a write-back falls in the writer's slot (hazard 4)
subtract_overwrite  a subtracted sample was overwritten before its write-back
stream_overlap      a stream is requested while another is active
regen_early         a regenerated word arrives outside a subtract stream
regen_overflow      the buffer of regenerated words overflows
regen_missing       a subtract read finds no regenerated word
residual_gap        a residual range does not continue the one being sent
power_aligned       the correlator's tracker gets a window power not followed by a metric
power_block         a window power does not come with the first of its eight offsets
==================  =================================================================

A check bound into every regional clock gate fails when the gated clock rises
while the core reset is asserted (section 6.3). Like the regenerator's timing
checks of section 4.3, it runs in the extra bench of the coverage check.

11.3 Model cases
----------------

The reference model writes the testbench's cases into tests/cases/ from fixed
seeds, each as configuration, input samples, expected reports and expected
residual. The bursts are pulses of the signature at chosen timing, Doppler and
chip amplitude, in Gaussian noise of 200 LSB per component. The cases from
beyond_range on hold strong bursts in lower noise, each with a signature of its
own, placed where a burst that an epoch does not subtract, or the residue of
one that it does, could give a false report or hide a weaker burst. The cases
from masked_beyond on give each burst's complex chip amplitude with its phase
at sample floor(T) and shape it with the regenerator's pulse (section 4.3). The pause case is modelled with the
samples from the first epoch's head on missing during that epoch's rounds. The
testbench stops the input there for 16,000 cycles, longer than the first
round, and the later rounds read no sample at or above the head.
The cases are listed below.

=================  =======  ======  =======  ==============  =========================================================================
Case               Samples  Bursts  Reports  Residual words  Content
=================  =======  ======  =======  ==============  =========================================================================
workload             8,192      16       16           7,933  four overlapping bursts in each epoch, four rounds
timing_sweep         6,144       9        9           5,885  fractional timing from -0.5 to +0.5 chip in steps of 1/8
doppler              6,144       9        7           5,885  0, 40 and 60 kHz of either sign, 85 kHz undetected, a pair 0.6 chip apart, 600 at 1,209.2
boundary             8,192       5        5           7,933  near sample 0 and within half a chip of each epoch boundary
quiet                6,144       0        0           5,885  noise only, the residual equals the input
sidelobe             6,144       3        2           5,885  strong burst at H-128, a burst at -0.4 that is not owned
strong               4,096       2        1           3,837  THR_SCALE 491, a burst of 12,025 about one part in a million below the window test, one of 13,000 at 6 kHz reported
boundary_sidelobe    8,192       5        5           7,933  the boundary case with a burst of 900 at 1,792.8, whose sidelobe is not reported
beyond_range         4,096       2        1           3,837  noise 40, one round, 7,759 at 3,892.88 beyond the range, 1,347 at 2,540.25
residue              4,096       4        2           3,837  noise 20, 11,992 at 385.032, 18,823 at 2,470.109, a pair at 3,839.7 and 3,840.7 deferred
unsubtracted         2,048       2        1           1,789  noise 30, three rounds, 2,500 at -0.355 and 1,200 at 1,119.34
edge_twice           6,144       3        2           5,885  noise 30, 3,115 at 3,841.523, 2,500 at 5,607.544, 3,000 at -82.1 not searched
held_tick            4,096       1        1           3,837  noise 30, one round, 2,500 at 603.507
pause                4,096       1        1           3,837  noise 30, 2,500 at 1,791.0, 257 samples below the first epoch's head
masked_beyond        8,192       4        4           7,933  noise 30, 1,318 at 5,556.545 ending 109 samples before 4,747 at 5,924.729, 37 chips beyond the range
masked_first         4,096       5        5           3,837  noise 60, four bursts in the first epoch, 1,206 at 1,498.523 the last, 3,286 at 1,925.113 beyond it
masked_fourth        8,192       5        5           7,933  noise 40, four bursts in range, 1,207 at 5,598.551 the weakest, 3,240 at 5,954.033 beyond it
sidelobe_beyond      6,144       2        2           5,885  noise 40, one round, 6,207 at 3,978.942, 139 chips beyond the range, 1,501 at 2,476.773
deferred_sidelobe    6,144       1        1           5,885  noise 30, 2,765 at 3,841.313, 1.3 chips beyond the range and deferred
pair_residue         4,096       6        6           3,837  noise 20, 3,000 at 2,362.470 and 1,545 at 2,450.140, four overlapping bursts near 1,140
masked_pairs        14,336      10       10          14,077  noise 30, five pairs, each weaker burst 88 to 201 chips before a stronger one 20 to 150 chips beyond the range
prefix_refused       4,096       3        2           3,837  noise 30, three equal signature words, 3,496 at -30.386 not searched, 1,208 at 1,804.029 57 chips before 5,483 at 1,861.161
masked_half         14,336      10       10          14,077  noise 30, five pairs as in masked_pairs, 919 at 7,933.5 and 1,097 at 12,029.5 half a chip from the offsets, 102 and 98 chips before the stronger burst
prefix_doppler      14,336      10       10          14,077  noise 30, five pairs, 1,931 at 3,837.5, 1,124 at 7,933.5 and 608 at 12,029.5 found by the prefix test alone, 115 to 138 chips before the stronger burst
=================  =======  ======  =======  ==============  =========================================================================

The generator compares every detection with the injected bursts and ends with
exit status 1, once every case file is written, when it finds any of the
faults below. A handled burst takes part of an injected burst when its refined
time lies within 2.5 chips of it.

* A handled burst whose refined time lies more than half a chip from every
  injected burst, a false report.
* An injected burst that two or more handled bursts take part of, a burst
  handled twice.
* An injected burst that no handled burst reports within half a chip, although
  the epoch that owns its rounded time ran fewer rounds on injected bursts than
  its round limit allows. The 85 kHz burst and the second of the pair in the
  doppler case and the burst of 12,025 in the strong case are exempt.
* A handled burst that takes part of an injected burst within half a chip
  with a Doppler estimate more than 10 kHz from that burst's.

With the present detection the generator finds none of these in any case and
ends with exit status 0.

11.4 Layout checks
------------------

make check-floorplan holds the synthesized and placed databases to this
document. It fails when the core aspect is not 1.5 within 0.01, the
netlist at RTL freeze (3,001,391 um2 of cells and macros) does not fill 45%
of the core within 0.5 points, the synthesized netlist fills more than 46%
of it, the placed cells, taps and macros exceed 60% of the core, a macro row
departs from section 8.2, a cell
stands within 5 um of a macro, a pin leaves its edge or its order, a scan chain
departs from section 9, or a signal or supply wire uses a layer outside section
8.4. The per-region clock report of section 7.2 is checked against its limits
at both corners by make signoff.
