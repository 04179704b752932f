..
   ----------------------------------------------------------------------------
   correlator.rst
   Preamble correlator, window power and detection
   ----------------------------------------------------------------------------

Correlator
==========

1 Design
--------

The correlator searches the 2,048 offsets of one detect pass for the 256-chip
signature and reports the strongest offset that passes the threshold. Offset
t = pass_t0 + g L + j is handled by lane j in group g, with L = ``LANES`` and
g = 0 to ceil(2048/L) - 1. L is a multiple of 8 from 56 to 96, and
elaboration stops with an error when it is not a multiple of 8. Offsets of
the last group beyond the 2,048th are computed and ignored.

For each group the correlator requests a read-only stream of L + 255
samples starting at pass_t0 + g L. Every sample is broadcast to all lanes
through one register and ceil(L/16) copy registers, each copy feeding 16
lanes. Chip k of the signature enters lane 0 with sample k and moves one lane
per cycle, so lane j correlates sample k + j with chip k. The next stream is
requested in the cycle after the last sample of the current one arrives.

Each lane forms coherent sums of I and Q over 32-chip segments. A 4-bit chip
mark travels with each chip from lane to lane. Bit 0 marks a segment
boundary, at which the lane's sums restart, and bits 3:1 name the boundary as
listed below.

.. list-table::
   :header-rows: 1

   * - Bits 3:1
     - Boundary
     - Action in the squaring unit
   * - 0
     - chips 64, 96, 160, 192 and 224
     - segment energy added to the lane's partial sum
   * - 1
     - chip 0
     - none, the lane presents no tap
   * - 2
     - chip 32, first segment done
     - ``tap_first``, the partial sum starts from zero
   * - 3
     - chip 128, fourth segment done
     - ``tap_half``, the lower half leaves the energy loop
   * - 4
     - chip 256, last segment done
     - ``tap_last``, both halves leave the unit

At every boundary except chip 0 the lane presents its sums to one of
ceil(L/32) shared squaring units. Lanes 32u to 32u + 31 reach their segment
ends one per cycle, so unit u selects its lane with an OR over taps gated by
the lanes' own boundary marks. The unit ORs the 3-bit codes of its lanes in
the same way and decodes ``tap_first``, ``tap_half`` and ``tap_last``.

The unit keeps the partial energy of its 32 lanes in a loop of 32 registers,
whose loop time equals the segment length. It sums segments 0 to 3 of a lane,
writes that lower half as an 11-bit code into a second loop of 32 words, and
then sums segments 4 to 7 from zero. After the eighth segment the upper half
and the code of the lower half leave the unit together. The sum of all eight
segments, the metric M(t) of the bolan_rrx specification, section 4.1, is not
formed. The unit also tests the loop's sum after segment 0 and after segment
1 for the prefix test (section 3) and carries the result as one flag bit per
lane in a third loop of 32 bits.

Lanes 8b to 8b + 7 of a group share one window power, formed from the stream.
Lanes complete in increasing offset order, one per cycle, so a single tracker
receives both halves of every offset of the pass in order, and the window
power of each block of eight offsets one cycle before the first of them.

2 Arithmetic
------------

All arithmetic is integer arithmetic with the roundings defined below. The
model in ``model/correlator.py`` (function ``correlate_pass``) follows it bit
for bit. The signature chip s(c) is +1 for bit c of ``sig`` equal to 0 and
-1 for a 1.

The steps from samples to the values that the tracker uses for offset t are
listed below, with x(n) the complex sample n, m the segment index from 0 to 7
and j the lane of offset t.

.. list-table::
   :header-rows: 1

   * - Step
     - Definition
     - Range
   * - Segment sum
     - S(m) = sum over c = 32m .. 32m + 31 of s(c) x(t + c)
     - 22 bits signed per component, within -2^20 to 2^20
   * - Rounded sum
     - R = floor((floor(S / 16) + 1) / 2), per component
     - -32,768 to 32,768
   * - Segment energy
     - E(m) = floor((R_I^2 + R_Q^2) / 8)
     - 0 to 2^28
   * - Lower half
     - M_low(t) = E(0) + E(1) + E(2) + E(3)
     - 0 to 2^30, 31 bits unsigned
   * - Upper half
     - M_high(t) = E(4) + E(5) + E(6) + E(7)
     - 0 to 2^30, 31 bits unsigned
   * - Half code
     - C(x) = 64 k + floor(x / 2^k), with k = max(0, n - 6) and n the
       number of significant bits of x
     - k from 0 to 25, 11 bits
   * - Rounded half
     - r(x) = floor(x / 2^k) x 2^k
     - x rounded down to six significant bits
   * - Spread metric
     - V(t) = 2 min(r(M_low(t)), r(M_high(t)))
     - 0 to 2^31, 32 bits unsigned
   * - Window power
     - Pw(t) = floor(P(u + 256) / 256) - floor(P(u) / 256), with
       u = 8 floor(j / 8)
     - 0 to 2^31, 32 bits unsigned

R is S / 32 rounded to nearest with ties toward plus infinity. A half reaches
2^30 only when every chip of its four segments is a full-scale sample of
matching sign, so no width can overflow for any 16-bit input. The total right
shift from the exact energy is 13 bits (5 + 5 before squaring and 3 after).

The code holds k in bits 10:6 and the six bits of x from bit k up in bits
5:0. For k of 1 or more bit 5 of the code is set, so the order of two codes
as unsigned numbers is the order of their rounded values. The smaller half
is therefore chosen on the codes, and the peak is searched on them. V is the
smaller code's bits 5:0 shifted left by k + 1.

In the window power, P(n) is the sum of I^2 + Q^2 over the first n samples of
the group's stream, kept exactly in 40 bits. Offset t starts at stream sample
j, so Pw(t) is within one of the mean power per sample of the 256 samples
that start j mod 8 samples before t. Pw / 32 is in metric units.

A burst of complex chip amplitude A (in sample LSBs), aligned, without
Doppler and without noise, gives about abs(A)^2 / 2 in each half and a
spread metric of about abs(A)^2. Noise of complex power N per sample gives a
mean of N / 64 in each half.

The lane keeps each 22-bit sum as fields of 6, 6, 5 and 5 bits. The carry
out of a field is registered and enters the next field with the next chip,
so no carry chain is longer than six bits. At a segment end the three
pending carries travel with the tap and are added in the squaring unit. A
negative one's complement magnitude m is squared as m^2 + 2m + 1 inside the
carry-save tree, which removes an incrementer from every squarer.

A squarer takes three stages. The first forms the partial products and the
upper half of the carry-save levels, the second reduces the registered rows
to a sum row and a carry row, and the third adds them. In the squaring unit
the power register also holds the segment energy, so the energy of a segment
is registered 6 cycles after its tap. The sample energy squarer takes its
operands from ``strm_data``, in the cycle in which the stream input register
is loaded, so the power of a sample is valid 3 cycles after its
``strm_valid``.

The energy loop has 32 registers of 31 bits. Its adder adds the segment
energy to the loop's last register, or to zero at ``tap_first``, and writes
the first register. At ``tap_half`` the first register holds M_low one cycle
after the adder. In the next cycle the code of M_low is written into the
first word of the code loop, and the second register of the energy loop takes
zero in place of M_low, so segments 4 to 7 of the lane are summed from zero.
The code goes four times round the code loop. At ``tap_last`` the first
register of the energy loop holds M_high and the last word of the code loop
holds the lane's code, and both leave the unit 7 cycles after the tap.

The window power of lanes 8b to 8b + 7 is the difference of the running sum
after sample 8b + 255 of the stream and before sample 8b, each cut to units
of 256. While the first L samples of a stream arrive, the sums before samples
0, 8, 16 and so on are pushed into a shift register of L/8 words. A word
holds bits 37:8 of its sum, which stays below 2^38 before sample L - 8. From
sample 255 on, every eighth sample (255, 263 and so on) completes the window
of one block, whose power is bits 39:8 of the current sum less the oldest
word, and the register moves on by one word. The shift register therefore
always presents the base of the next block to complete. The power register
holds each power for eight samples.

The prefix test reads the same running sums. From sample L on, the shift
register rotates once every eight samples, its oldest word becoming its
newest, ceil(9 / (L/8)) x L/8 times, a multiple of its length, so that it is
back in order before sample 255. Every word thus stands at the position given
by the number of eight-sample steps since it was pushed, modulo L/8: the word
of 8b at position 5 mod (L/8) while the running sum goes from sample 8b + 41
to 8b + 48, and at position 9 mod (L/8) from 8b + 73 to 8b + 80. In each cycle
the current sum less the word at each of the two positions gives P1 and P2 of
the lane whose test comes in the next cycle, taken modulo 2^30, which is exact
because neither reaches 2^30. Both are registered. The first segment's
threshold follows its register, q1 + floor(q1 / 4) with q1 bits 29:3 of P1
(a 28-bit sum, about 5/32 of P1), and bits 29:2 of P2 are the threshold of
the first two. In the cycle after lane 8b's
second test the bit length of its P2 (5 bits) is written beside the word of
8b, which carries it to the window's end. There
the window power's bit length is compared with it for the quiet test, and the
result goes to the tracker with the power.

In a squaring unit a lane's loop sum reaches the fifth register of the loop
five cycles after its segment is added: E0 after segment 0 and E0 + E1 after
segment 1. Lane 8b + i reaches it in the cycle after the running sum reaches
sample 8b + 41 + i (segment 0) or 8b + 73 + i (segment 1), so the powers of
the eight lanes of a block are taken in the eight cycles in which the word of
8b stands at one position. Lane j's segment 0 and lane j - 32's segment 1 are
tested in the same cycle in two different units, so each unit selects the
first or the second threshold by its own tap marks. The test on segment 0 writes the lane's flag
and the test on segment 1 clears it on failure. The flag loop carries the
flag to the lane's metric, and the tracker reads it with the metric.

3 Detection rule
----------------

The tracker judges every offset by its spread metric V (section 2). A burst
aligned at t spreads its energy evenly over the eight segments, so V is close
to the full metric there, while a code sidelobe that falls on one half of the
segments alone gives a small V. An offset is a candidate unless one of the
following holds:

- its index within the pass (t - pass_t0) is below ``pass_skip_below``,
- its index lies within three of the index e of a valid skip entry
  (``skip_index``, signed), that is abs(t - pass_t0 - e) <= 3,
- its index lies within 263 of e and its spread metric is not above the
  entry's ``skip_floor``,
- it fails both the window test and the prefix test below,
- its index is 2,048 or more.

The window test sets the spread metric against the window power of the
offset's block. The prefix test sets the energy of segment 0, E0, against
about 5/32 of the power P1 of the samples from lane 8b's first one to the
ninth after the lane's segment 0, and the sum of segments 0 and 1 against a
quarter of the power P2 of the samples from the same start to the ninth
after its segment 1, each in units of 256, and asks that the window power be
at least 2^(L + 2) for a P2 of L bits in lane 8b (the quiet test). It does not depend on THR_SCALE: its ratios
are fixed, so that the power differences serve as thresholds without a
multiplier.

.. code-block:: text

   window test = V(t) * 2^9 > THR_SCALE * Pw(t)
   prefix test = E0 > q1 + floor(q1 / 4)  and  (E0 + E1) * 2^2 > P2  and  Pw(t) >= 2^(L(P2) + 2)
                 with q1 = floor(P1 / 8)

THR_SCALE carries 4 fractional bits, so the window test reads
V > (THR_SCALE / 16) x Pw / 32. In noise alone Pw / 32 is the expected metric.
The prefix test finds a burst whose window also holds the first chips of a
stronger burst beyond the last offset, when that burst starts about 70 or
more chips later. A burst half a chip from the offsets loses energy in both
segments; the specification gives the share that the test misses (bolan_rrx
specification, section 4.1).

Every offset with an index below 2,048 adds its spread metric to the spread
sum V_sum, candidate or not. The sum has 43 bits and cannot overflow. The
pass peak V_peak is the largest spread metric of the candidates. A later
offset replaces it only when its spread metric is strictly larger, so the
lowest offset wins a tie. The window power of the peak's block is kept with
it and leaves the correlator as ``peak_power``, from which the control unit
sets the floor of the skip entry (bolan_rrx specification, section 4.2).
``peak_prefix`` is set when the peak passed by the prefix test alone, and the
estimator then takes the peak from its first 64 samples.

After the last offset the pass decision is formed from V_peak and V_sum:

.. code-block:: text

   det = (V_peak >= THR_FLOOR) and (V_peak * 2^15 > THR_SCALE * V_sum)

The second condition is V_peak > (THR_SCALE / 16) times the mean spread
metric of the 2,048 offsets. When no offset is a candidate, V_peak and
``peak_power`` are 0, ``peak_t`` is pass_t0 and det is 0.

4 Threshold registers
---------------------

The two threshold registers are defined below. Both are sampled by the
control unit at the start of an epoch and held through the pass.

.. list-table::
   :header-rows: 1

   * - Register
     - Format
     - Meaning
     - Reset
   * - THR_SCALE
     - 16 bits unsigned, 4 fractional bits
     - Ratio of the spread metric to Pw / 32 in the window test, and of the
       peak to the mean spread metric in the pass decision; the prefix test
       does not use it
     - 0x0040 (4.0)
   * - THR_FLOOR
     - 32 bits unsigned, metric units
     - Smallest peak spread metric that can be detected
     - 0x0000_1000

The floor of 0x1000 corresponds to a noiseless aligned burst with a chip
amplitude of 64 LSB. It prevents detections on a window that is still empty
after reset.

5 Ports
-------

The ports of module ``correlator`` are listed below. Every input from the
control unit except ``pass_start`` must be held from ``pass_start`` until
``pass_done``. A ``pass_start`` while ``busy`` is asserted is ignored.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - clk
     - in
     - 1
     - corr_clk
   * - rst_n
     - in
     - 1
     - core reset, asserted low, asynchronous assertion
   * - pass_start
     - in
     - 1
     - one-cycle pulse that starts a pass
   * - pass_t0
     - in
     - 24
     - first offset of the pass (H - 2303)
   * - pass_skip_below
     - in
     - 9
     - number of leading offsets that are not candidates
   * - sig
     - in
     - 256
     - signature, chip c in bit c
   * - thr_scale
     - in
     - 16
     - THR_SCALE
   * - thr_floor
     - in
     - 32
     - THR_FLOOR
   * - skip_valid
     - in
     - 8
     - valid bit of each skip center
   * - skip_index
     - in
     - 8 x 12
     - skip entry index from pass_t0, signed, entry e in bits 12e + 11 to 12e
   * - skip_floor
     - in
     - 8 x 30
     - spread metric floor of each skip entry, entry e in bits 30e + 29 to
       30e
   * - strm_start
     - out
     - 1
     - stream request pulse
   * - strm_base
     - out
     - 24
     - pass_t0 + g L with the pulse, zero otherwise
   * - strm_len
     - out
     - 10
     - L + 255 with the pulse, zero otherwise
   * - strm_sub
     - out
     - 1
     - always 0
   * - strm_valid
     - in
     - 1
     - stream sample valid
   * - strm_data
     - in
     - 32
     - stream sample, I in bits 15:0, Q in bits 31:16
   * - strm_last
     - in
     - 1
     - last sample of the stream
   * - pass_done
     - out
     - 1
     - one-cycle pulse, results valid
   * - det
     - out
     - 1
     - burst detected, held until the next pass_done
   * - peak_t
     - out
     - 24
     - offset of the peak, held
   * - peak_metric
     - out
     - 32
     - spread metric V_peak of the peak, held, left open in ``bolan_rrx``
   * - peak_power
     - out
     - 32
     - window power Pw of the peak's block, held
   * - busy
     - out
     - 1
     - asserted from pass_start until pass_done

6 Timing
--------

6.1 Pass length
~~~~~~~~~~~~~~~

A group occupies L + 255 + d cycles, where d is the delay of the window from
``strm_start`` to the first ``strm_valid``. This delay is the W of the pass
length P(L) in the bolan_rrx specification, section 5.2. ``pass_done`` is
asserted ceil(2048/L) x (L + 255 + d) + 63 cycles after ``pass_start``. The
window gives d = 6, so a pass takes 10,463 cycles at L = 64, 11,792 at
L = 56 and 7,917 at L = 96. The unit bench (``make -C tb/unit/corr``) runs
every case with d = 3 and d = 6 (its latency 1 and 4). It reports these
lengths for d = 6, and 10,367, 11,681 and 7,851 cycles for d = 3.

The 63 cycles after the last sample of the last group are listed below,
counted from the cycle in which that sample arrives with ``strm_valid`` and
``strm_last``. Cycles 1 to 10 follow the registers of sections 1 and 2, and
the rest follow the tracker stages of section 6.2 and the final product of
section 6.3.

.. list-table::
   :header-rows: 1

   * - Cycles
     - Step
   * - 1
     - stream input register
   * - 2
     - copy register, chip 255 added in lane L - 1
   * - 3
     - tap of lane L - 1
   * - 4 to 9
     - squaring unit, segment energy in the power register at cycle 9
   * - 10
     - upper half and lower code of lane L - 1 at the tracker
   * - 11
     - tracker input register, last offset flagged
   * - 12 to 42
     - wait of 31 cycles (``DRAIN_CYCLES``)
   * - 43 to 59
     - THR_SCALE x V_sum, 17 steps
   * - 60
     - resolve of the product
   * - 61
     - decision compare flags, lower half of peak_t
   * - 62
     - decision, det, peak_t, peak_metric and peak_power registered
   * - 63
     - ``pass_done``

The last spread metric enters V_sum in cycle 14 and its carries have settled
by cycle 20. The last pair reaches the peak in cycle 18, so the peak is final
from cycle 19. The product could therefore start 22 cycles earlier. The
wait keeps the pass at the length P(L) of the bolan_rrx specification,
section 5.2, on which the round budget of the control unit rests.

The window power of lanes 8b to 8b + 7 is in the power register 5 cycles
after sample 8b + 255 arrives, 3 cycles in the sample squarer, one for the
running sum and one for the difference. Its valid flag passes a delay line of
``POWER_DELAY`` = 4 registers and reaches the tracker 9 cycles after that
sample, one cycle before the metric of lane 8b, while the power register
still holds the power. The power of the last block reaches the tracker in
cycle 2 of the table above. Assertions in the tracker check that a power
arrives one cycle before the metric of every offset whose index is a
multiple of 8, and at no other time.

6.2 Tracker
~~~~~~~~~~~

The tracker takes one offset per cycle. Its steps are listed below, with m
the cycle in which an offset's upper half and lower code reach it. The rows
m - 1 and m apply to the first offset of a block only.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - m - 1
     - window power of the block at the tracker
   * - m
     - window power in its input register, first digit of THR_SCALE x Pw
   * - m + 1
     - input registers and offset index, skip distances and the leading
       offset test formed from the index
   * - m + 2
     - upper half rounded to its code, lower code, skip window and floor
       reach flags
   * - m + 3
     - smaller of the two codes
   * - m + 4
     - spread code and spread metric V, V added to V_sum
   * - m + 5
     - compare flags against the eight floors and the window threshold,
       candidate decision, even offset held
   * - m + 6
     - pair compare flag, odd offset against the held even one
   * - m + 7
     - pair winner
   * - m + 8
     - peak compare flag, peak update at the end of the cycle

The window threshold THR_SCALE x Pw is formed once per block by a serial
multiplier with 4-bit digits, the most significant digit first. In cycle m
the accumulator is loaded with Pw times bits 15:12 of THR_SCALE, and in each
of the cycles m + 1 to m + 3 it is shifted left by four bits and Pw times the
next digit is added. The last step registers bits 40:9 of the 48-bit product
as the threshold, with a flag for any nonzero bit in 47:41. The threshold
holds in cycles m + 4 to m + 11, in which offsets 8b to 8b + 7 form their
compare flags against it. The test compares V with the threshold and fails
when the flag is set. An offset that is not a candidate enters the peak
search as 0, which never replaces the peak.

The compares against the skip floors and the window threshold and both
decision terms are split into four 8-bit fields whose greater and equal
flags are registered before they are combined. The smaller half, the pair
and the pass peak compare 11-bit codes directly. The running maximum
registers its compare a cycle before the update, so it can take a new value
only every second cycle. The offsets are therefore first paired by index
within the pass (2i and 2i + 1, the even one winning a tie), and the maximum
is taken over the pair winners. A pair never spans two groups, because L is a
multiple of 8, and index 2,047 is odd, so every offset of the pass is paired.

The last two window powers are kept in a ring of two words. Each power is
written as it arrives, into the word given by bit 3 of its block's first
index, and a peak update takes the word of its offset's block. A word is
overwritten at the end of cycle m + 16 of its block's first offset, one cycle
after the update of the block's last offset.

The skip entries are compared with the offset index directly, from the
``skip_index`` and ``skip_floor`` that the control unit holds through the
pass. One 14-bit subtract per entry and offset gives the distance
index - e + 263, which lies in 260 to 266 inside the skip window and in 0 to
526 inside the floor's reach. V_sum is kept as six 8-bit fields with
registered carries, so a carry moves up one field per cycle. The peak is
kept as its code and index. peak_t = pass_t0 + index is formed in two 12-bit
halves in the decision cycles, and peak_metric is the peak's code decoded
to V_peak.

6.3 Final product
~~~~~~~~~~~~~~~~~

THR_SCALE x V_sum is formed by one shift-and-add multiplier with a 16-bit
factor, one bit per cycle, least significant bit first. It loads V_sum in
the last cycle of the wait. The accumulator is held as eight 8-bit fields
whose carries are registered, so no carry chain in the multiplier is longer
than 8 bits. A 17th step adds zero and leaves at most one carry into each
field. One resolve cycle then settles those carries with a lookahead across
the fields and writes the product back, so a product takes 18 cycles. The
decision compares V_peak with product bits 46:15 and requires bits 58:47 to
be zero.

6.4 Pipeline stages
~~~~~~~~~~~~~~~~~~~

The pipeline stages are listed below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
   * - Stream input
     - sample, valid and first flags, chip index
   * - Chip select and broadcast
     - 16-chip signature word, chip marks (four bits), copy registers
   * - Lane
     - chip sign and marks, field sums and carries
   * - Squaring unit
     - tap, carry resolve, rounded magnitude, upper carry-save rows, sum and
       carry rows, power (segment energy), tap mark delays, energy loop of
       32 x 31 bits, code loop of 32 x 11 bits
   * - Window power
     - sample squarer (three stages), running sum (40 bits) and sample count,
       shift register of L/8 x 30 bits, window power (32 bits), valid delay
       of 4 registers
   * - Tracker
     - input registers and offset index, half codes and skip flags, smaller
       code, spread code and metric, threshold multiplier (48-bit
       accumulator and digit count), window threshold and its flag, power
       ring of 2 x 32 bits, candidate compare flags, held even offset, pair
       compare flag, pair winner, peak compare flag, peak code with its index
       and window power, V_sum fields, serial multiplier, decision flags
