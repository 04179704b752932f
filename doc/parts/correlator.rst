Correlator
==========

1 Design
--------

The correlator searches the 2,048 offsets of one detect pass for the 256-chip
signature and reports the strongest offset that passes the threshold. Offset
t = pass_t0 + g L + j is handled by lane j in group g, with L = ``LANES``
(56 to 96) and g = 0 to ceil(2048/L) - 1. Offsets of the last group beyond
the 2,048th are computed and ignored.

For each group the correlator requests a read-only stream of L + 255
samples starting at pass_t0 + g L. Every sample is broadcast to all lanes
through one register and ceil(L/16) copy registers, each copy feeding 16
lanes. Chip k of the signature enters lane 0 with sample k and moves one lane
per cycle, so lane j correlates sample k + j with chip k. The next stream is
requested in the cycle after the last sample of the current one arrives.

Each lane forms coherent sums of I and Q over 32-chip segments. At a segment
end the lane presents its sums to one of ceil(L/32) shared squaring units.
Lanes 32u to 32u + 31 reach their segment ends one per cycle, so unit u
selects its lane with an OR over taps gated by the lane's own segment-end
flag. The unit keeps the partial energy of its 32 lanes in a 32-stage delay
line, whose loop time equals the segment length. After the eighth segment the
metric leaves the unit. Lanes complete in increasing offset order, one per
cycle, so a single tracker receives every metric of the pass in order.

2 Arithmetic
------------

All arithmetic is exact two's complement integer arithmetic. The model in
``model/correlator.py`` (function ``correlate_pass``) follows it bit for bit.
The signature chip s(c) is +1 for bit c of ``sig`` equal to 0 and -1 for a 1.

The steps from samples to the metric of offset t are listed below, with x(n)
the complex sample n and m the segment index from 0 to 7.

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
   * - Metric
     - M(t) = sum over m of E(m)
     - 0 to 2^31, 32 bits unsigned

R is S / 32 rounded to nearest with ties toward plus infinity. The
metric reaches 2^31 only when every chip of a segment is a full-scale sample
of matching sign, so no width can overflow for any 16-bit input. The total
right shift from the exact energy is 13 bits (5 + 5 before squaring and 3
after).

A burst of complex chip amplitude A (in sample LSBs), aligned, without
Doppler and without noise, gives a metric of about abs(A)^2. Noise of
complex power N per sample gives a mean metric of N / 32.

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

3 Detection rule
----------------

An offset is a candidate unless one of the following holds:

- its index within the pass (t - pass_t0) is below ``pass_skip_below``,
- its index lies within three of the index e of a valid skip entry
  (``skip_index``, signed), that is abs(t - pass_t0 - e) <= 3,
- its index lies within 263 of e and its metric is not above the entry's
  ``skip_floor``,
- its index is 2,048 or more.

Every offset with an index below 2,048 counts in the metric sum, skipped or
not. The sum has 43 bits and cannot overflow.

Within each group the tracker keeps the largest candidate metric. A later
offset replaces it only when its metric is strictly larger, so the lowest
offset wins a tie. The group sample energy P is the sum of I^2 + Q^2 over the
L + 255 samples streamed for the group. P is normalized to 256 samples with
the constant K = round(2^24 / (L + 255)), which is 52,593 at L = 64, 53,946
at L = 56 and 47,798 at L = 96. The best metric B of group g is tested
against the thresholds of the groups g - k to g + k of the pass, with
k = ceil(255 / L) (5 at L = 56, 4 at L = 64, 3 at L = 96).

.. code-block:: text

   P256(h)     = floor(P(h) * K / 2^16)
   T(h)        = THR_SCALE * P256(h)
   group test  = B(g) * 2^17 > T(h) for every h from g - k to g + k

P256 / 2^13 is in metric units, and THR_SCALE carries 4 fractional bits,
so the test reads B > (THR_SCALE / 16) x P256 / 2^13. In noise alone both
sides have the same mean. A group whose best fails the test contributes no
peak at all. The groups are judged in increasing order, and a group whose
best passes replaces the pass peak only when B is strictly larger than the
current peak.

After the last group the pass decision is formed from the peak metric M_peak
and the metric sum M_sum:

.. code-block:: text

   det = (M_peak >= THR_FLOOR) and (M_peak * 2^15 > THR_SCALE * M_sum)

The second condition is M_peak > (THR_SCALE / 16) times the mean metric of
the 2,048 offsets. When no group passes, the peak is 0, peak_t is pass_t0
and det is 0.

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
     - Ratio of the peak to the mean metric, and of a group best to the
       normalized group energy
     - 0x0040 (4.0)
   * - THR_FLOOR
     - 32 bits unsigned, metric units
     - Smallest peak metric that can be detected
     - 0x0000_1000

The floor of 0x1000 corresponds to a noiseless burst with a chip amplitude of
64 LSB. It prevents detections on a window that is still empty after reset.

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
     - metric floor of each skip entry, entry e in bits 30e + 29 to 30e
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
     - metric of the peak, held
   * - busy
     - out
     - 1
     - asserted from pass_start until pass_done

6 Timing
--------

A group occupies L + 255 + W cycles, where W is the delay of the window from
``strm_start`` to the first ``strm_valid``. ``pass_done`` is asserted
ceil(2048/L) x (L + 255 + W) + 63 cycles after ``pass_start``. The last 63
cycles cover the squaring and tracking pipeline, the group test of the last
group and the pass decision. With
W = 3 the pass takes 10,367 cycles at L = 64, 11,681 at L = 56 and 7,851 at
L = 96.

The threshold products are formed by one shift-and-add multiplier with a
16-bit factor, one bit per cycle, least significant bit first. The
accumulator is held as eight 8-bit fields whose carries are registered, so no
carry chain in the tracker is longer than 8 bits. A 17th step adds zero and
leaves at most one carry into each field. One resolve cycle then settles
those carries with a lookahead across the fields and writes the product
back, so a product takes 18 cycles.

The sample energy P of a group is complete 8 cycles before the group's last
metric reaches the candidate stage, and the group test starts from that
point (``energy_last`` in the correlator). The schedule of one group is
listed below, in cycles after the energy is complete. The final product and
the decision run only after the last group.

.. list-table::
   :header-rows: 1

   * - Cycles
     - Step
   * - 1 to 18
     - P256 = K x P, 17 steps and the resolve
   * - 19
     - load P256 as the next operand
   * - 20 to 37
     - THR_SCALE x P256, 17 steps and the resolve
   * - 38
     - T of the group into the ring, compare flags of every queued best
       against it, loading of M_sum for the final product
   * - 39
     - pass flags of the queued bests
   * - 40 to 41
     - retirement of the oldest queued best, compare flags against the pass
       peak, then update of the pass peak
   * - 40 to 41 + 2k
     - after the last group, retirement of all k + 1 queued bests in order
   * - 39 to 56
     - THR_SCALE x M_sum, 17 steps and the resolve
   * - 57 to 59
     - decision compare flags, decision, ``pass_done``

The group's best metric is ready 12 cycles after the energy and enters a
queue of k + 1 slots. Two cycles later its compare flags against the k
thresholds of the ring are registered, and in the next cycle they clear its
pass flag if any of them fails. The metric sum settles 5 cycles after the
last metric, well ahead of cycle 38. The retirement after the last group ends
by cycle 51 at L = 56, before the decision reads the peak. Because the test
starts from the energy, the extra steps, resolve cycles and retirements add
nothing to the 63-cycle tail given above. The peak is kept as an index, and
peak_t = pass_t0 + index is formed in two 12-bit halves in the decision
cycles.

Every compare of 32 bits or more (the group best against a new metric, the
group test, the pass peak and both decision terms) is split into four 8-bit
fields whose greater and equal flags are registered before they are combined.
The running maximum of a group would need such a compare every cycle, so the
metrics are first paired by lane (lanes 2i and 2i + 1, the even lane winning
a tie) and the maximum is taken over the pair winners, one every two cycles
at most. With an odd L the last lane of a group is passed on alone. Each skip
entry is held as its index less 263, loaded at pass_start, from which one 14-bit subtract
per entry and offset gives the distance for both ranges. The floor compare of
each entry is split into 8-bit fields like the others, and the metric sum is
kept as six 8-bit fields with registered carries.

The pipeline stages are listed below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
   * - Stream input
     - sample, valid, first and last flags, chip index
   * - Chip select and broadcast
     - 16-chip signature word, copy registers
   * - Lane
     - chip sign and flags, field sums and carries
   * - Squaring unit
     - tap, carry resolve, rounded magnitude, upper carry-save rows, sum and
       carry rows, power (segment energy), delay line
   * - Tracker
     - metric input, candidate flags, pair compare flags, pair winner, group
       best compare flags, group best, serial multiplier, threshold ring,
       queue of group bests, threshold compare flags, pass peak
