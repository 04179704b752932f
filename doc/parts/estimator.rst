=========
Estimator
=========

1. Design
=========

The estimator refines a detected burst. From the correlation peak offset
``t`` it finds the Doppler, the fractional first-chip time and the complex
amplitude, in the form that the regenerator needs to rebuild the burst. It
reads the window twice through the read-only stream and shares one pipelined
multiplier, one iterative divider and one Horner engine between all of its
arithmetic. The derotation of the second read comes from the Doppler NCO
(module ``nco``) in the regenerator, which the estimator borrows while the
regenerator is idle. The two units never run at the same time.

A burst is modelled as

.. math::

   x(n) = A \sum_{c=0}^{255} s_c\, h(n - T - c)\, e^{\,j 2\pi \phi(n) / 2^{24}},
   \qquad \phi(n) = 16\,\mathrm{dop}\,(n - t_{floor}) \bmod 2^{24}

where ``h`` is the root-raised-cosine chip pulse (roll-off 0.35,
``h(0) = 1``), ``s_c`` is +1 for signature bit 0 and -1 for bit 1, and
``T = t_floor + frac/32``. This is the convention of the regenerator, so the
estimate can be passed to it unchanged.

2. Ports
========

The unit uses the core reset ``rst_n`` and the estimator and regenerator
clock. Its ports are listed in the table below.

============== ===== ======= ==================================================
Port           Dir   Width   Function
============== ===== ======= ==================================================
clk            in    1       est_clk
rst_n          in    1       core reset, asynchronous assert
est_start      in    1       pulse, starts an estimate (ignored while busy)
est_peak       in    24      correlation peak offset ``t``
sig            in    256     signature, chip c is bit c, held while busy
strm_start     out   1       stream request pulse
strm_base      out   24      first sample of the request
strm_len       out   10      number of samples
strm_sub       out   1       always 0 (read-only streams)
strm_valid     in    1       one sample per cycle, no gaps
strm_data      in    32      I in bits 15:0, Q in bits 31:16
strm_last      in    1       not used
est_done       out   1       pulse, results valid from this cycle
est_t_floor    out   24      floor of the refined first-chip time
est_frac       out   5       fraction of the first-chip time, 1/32 chip
est_dop        out   16      Doppler phase increment, signed
est_amp_i      out   16      amplitude, in-phase
est_amp_q      out   16      amplitude, quadrature
busy           out   1       high from est_start until est_done
nco_load       out   1       NCO load request, to the regenerator's est_nco_load
nco_phase0     out   24      NCO start phase, to est_nco_phase0
nco_inc        out   24      NCO phase step, to est_nco_inc
nco_step       out   1       NCO step request, to est_nco_step
nco_cos        in    16      NCO cosine, signed 1.15
nco_sin        in    16      NCO sine, signed 1.15
nco_valid      in    1       NCO answer valid
============== ===== ======= ==================================================

The stream and NCO request outputs are registered and are all zero when no
request is made, so the top level can OR the stream requests with the other
units' requests. The results hold their values until the next ``est_done``.
The NCO answers are taken only during the second read and the floor rotation,
so answers to the regenerator's own steps are ignored.

3. Operation
============

3.1 First read and Doppler
--------------------------

The first read takes the 256 samples from ``t``. Sample ``t + k`` is
multiplied by chip ``s_k`` and the products are summed in sixteen blocks of 16.
At each block end the block sum ``S_m`` is multiplied by the conjugates of
``S_(m-1)`` and ``S_(m-2)``, rounded to 18 bits (``S / 4``), and the products
are accumulated into the lag-16 and lag-32 sums ``P16`` and ``P32``. Eight
multiplies per block fit in the 16 cycles of the next block.

The angle of ``P16`` is 16 samples of Doppler phase, which is unambiguous to
plus or minus 93.75 kHz at 3 Msps. The angle of ``P32`` is finer but wraps at
plus or minus 46.875 kHz. With both angles in cycles, the lag-32 angle is
unwrapped by the number of whole turns nearest to ``2 a16 - a32``, and the
Doppler is the unwrapped angle over 32, saturated to 16 bits.

3.2 Second read and timing
--------------------------

The second read takes the 258 samples from ``t - 1``. Each sample ``i``
(``i = 0`` at ``t - 1``) feeds three block sums: the lag 0 sum with chip
``s_(i-1)``, the lag +1 sum with ``s_(i-2)`` and the lag -1 sum with ``s_i``, a
chip outside 0 to 255 counting as zero. The lag difference block sum is the
lag +1 sum less the lag -1 sum, formed when the block is held. Blocks cover
``i`` = 0 to 16, 17 to 32, and so on up to 241 to 257.

Each block sum is derotated at its centre by the NCO answer for phase
``16 dop (16 b + 7.5)``, which puts phase zero at sample ``t``. The NCO is
loaded with ``phase0 = 120 dop`` and ``inc = 256 dop`` and steps once per
block. Derotating once per block instead of once per sample saves three
multipliers. For the burst's own chips the result differs from a per-sample
derotation only by the real gain ``g = sin(16 pi f) / (16 sin(pi f))``, with
``f`` in cycles per sample, which is the same for all lags and is taken out of
the amplitude in 3.3. The derotated sums add into ``C0`` and ``E``, where
``C0`` is half the lag 0 correlation and ``E`` a quarter of the lag difference.

The timing ratio is

.. math::

   \rho = \frac{\mathrm{Re}(E\, \overline{C_0})}{|C_0|^2}
        = \frac{1}{2}\,\frac{\mathrm{Re}((C_{+1} - C_{-1})\,\overline{C_0})}{|C_0|^2}

which for an ideal burst is ``(h   (1 - tau) - h(1 + tau)) / (2 h(tau))`` and is
monotonic in ``tau``. ``C0`` is shifted right so that neither part exceeds 17
magnitude bits before it enters the products. The shift cancels in the ratio.
The divider gives ``|rho|`` as an unsigned 0.16 fraction, saturated below 1,
and the timing map gives ``tau`` with the sign of the numerator. ``tau`` is
rounded to 1/32 chip and clamped to plus or minus 16/32. A zero ``C0`` gives
``tau = 0``.

After its eight derotation products each block takes six more: the squares
of the real and imaginary parts of its lag 0, +1 and -1 sums, each shifted
right by three bits (floor) so that a sum of 17 samples fits 17 magnitude
bits. Those of the first four blocks add into the block energies ``E0``,
``E+`` and ``E-`` (38 bits, enough for the eight squares of 17-bit
magnitudes of four blocks), which are not derotated, and those of later blocks are computed
but not added, because a stronger burst further on in the read would add
about the same energy to every lag. ``E+`` is the side energy when
``E+ > E0`` and ``E+ >= E-``, else ``E-`` when ``E- > E0``. With a side energy, ``tau`` is
replaced by +16/32 (lag +1) or -17/32 (lag -1) when the ratio gave ``tau`` of
the other sign or the side energy exceeds ``2 E0``. A ``tau`` of -17/32 gives
``t_floor = t - 1`` and ``frac = 15`` and takes the pulse gain of 16/32. The
fourteen products of a block fit in the 16 cycles that its samples take, and
only those of the last block lengthen the read, by six cycles.

When ``est_prefix`` is set, the peak passed the correlator's prefix test
alone, and a stronger signal starts about 64 or more samples after it. The lag-16
and lag-32 products of the first read then take blocks 0 to 3 alone (the
block operations of later blocks are not issued), and the lag 0 and lag
difference sums of the second read take the first four blocks alone, each
block's terms shifted left by two bits, so that the gain tables and the
timing map apply unchanged. The read and its cycle count are the same.

3.3 Amplitude
-------------

The amplitude is

.. math::

   A = C_0 \cdot \frac{G_p(|q|)\, G_d(|\mathrm{dop}|)}{2^{16}} \cdot 2^{-22}

with ``q`` the signed timing in 1/32 chip, the pulse gain
``Gp = round(2^15 / h(|q|/32))`` and the Doppler gain ``Gd = 2^16 / g``. Each
product is rounded half away from zero and the result is saturated to 16 bits.

3.4 Floor and phase reference
-----------------------------

A non-negative ``q`` gives ``t_floor = t`` and ``frac = q``. A negative ``q``
gives ``t_floor = t - 1`` and ``frac = q + 32``, so the refined time is always
``t_floor + frac/32`` with ``frac`` from 0 to 31. Half a chip on either side of
``t`` is reported as ``t`` with 16 or ``t - 1`` with 16. The fraction never
rounds to a whole chip, so there is no carry into the index.

The estimate is derotated with phase zero at ``t``, but the regenerator puts
phase zero at ``t_floor``. When the floor moves down, the amplitude is turned
back by one sample of Doppler:

.. math::

   A' = A\,(c - j s), \qquad (c, s) = \mathrm{nco}(16\,\mathrm{dop})

with each of the four products rounded after its multiply, and the sums
saturated to 16 bits. The bench and the model apply this rule identically.

4. Formats
==========

The formats of the results and of the internal values are listed below.
Rounding is half away from zero everywhere.

=========================== ============================= =====================
Quantity                    Format                        Scale
=========================== ============================= =====================
est_t_floor                 unsigned 24 bits              sample index
est_frac                    unsigned 5 bits               1/32 chip
est_dop                     signed 16 bits                2^-20 cycle per sample
est_amp_i, est_amp_q        signed 16 bits                sample LSB
16-chip sums                signed 20 bits                sample LSB
older sums in products      signed 18 bits                4 sample LSB
P16, P32                    signed 43 bits                product of the above
angles                      signed 21 bits                2^-20 cycle
divider quotient            unsigned 16 bits              2^-16
polynomial variable y       signed 18 bits                2^-17
C0                          signed 24 bits                2 sample LSB
E                           signed 24 bits                4 sample LSB
Gp                          unsigned 17 bits              2^-22
Gd                          signed 18 bits                2^-16
=========================== ============================= =====================

One step of ``est_dop`` is 2.861 Hz at 3 Msps. The largest Doppler,
93.75 kHz, is 2^15 steps and saturates to 32767.

5. Arithmetic
=============

5.1 Shared units
----------------

The units below serve every phase. Only one phase runs at a time, so each
request bus is an OR of the callers' buses, each zero while idle.

================ ================================================================
Unit             Function
================ ================================================================
est_multiplier   signed 24 x 18, four stages, rounding shift 0, 15, 16, 17 or 22
divider          restoring, 17 steps of two cycles (one integer bit, 16 fraction bits)
est_horner       cubic in Horner form, three multiplies, five cycles each
atan_poly        octant folding around the divider and the Horner engine
timing_map       sign folding, rounding to 1/32 chip and the clamp
nco              Doppler NCO in the regenerator, 7 cycles from step to answer
================ ================================================================

The multiplier forms the 18 partial product rows of ``a`` and ``b`` in the
modified Baugh-Wooley form and reduces them with six levels of full adders to
a sum and a carry word, which are registered. The third stage adds the two
words and the last stage rounds. The full adders are written as logic,
because Yosys would otherwise build each adder of the product as a separate
carry-lookahead chain. Results carry a tag that names the destination
register and whether it is added, subtracted or loaded. Four 43-bit registers hold the lag products, then the
correlations, the ratio terms and the amplitude in turn.

5.2 Polynomials
---------------

The arctangent, the timing map and the Doppler gain are cubics on eight equal
segments of an argument in [0, 1), after Kochanov, "VHDL models of
mathematical functions based on piecewise-polynomial interpolation",
sections 1 and 2. The three upper argument bits select the segment, and the
13 lower bits give ``y = 2 w - 1`` in [-1, 1), so the change of variable needs
no multiply. Horner's scheme is evaluated with a rounding after every multiply
(formula 8 of that paper). Coefficients are 18-bit, fitted by least squares
and generated by ``model/est_tables.py`` into ``rtl/est_coeffs_pkg.sv``.

The largest errors over all 65,536 arguments are given below.

=============== ===================================== ===================== ==========================
Function        Target                                Output scale          Largest error
=============== ===================================== ===================== ==========================
arctangent      atan(x) / 2 pi, first octant          2^-20 cycle           2.04 LSB (1.3e-5 rad)
timing map      inverse of the ideal ratio, x = rho   2^-16 chip            3.13 LSB (4.8e-5 chip)
Doppler gain    1 / g for abs(f) = x / 32             2^-16                 2.32 LSB (3.5e-5)
=============== ===================================== ===================== ==========================

The timing map is fitted up to ``rho = 1`` (about 0.61 chip), so the clamp
at half a chip, not the fit, sets the largest fraction.

6. Latency
==========

``est_done`` is asserted 777 + 2d cycles after ``est_start``, where d is the
number of cycles from ``strm_start`` to the first ``strm_valid``. The unit
testbench covers d = 1 to 4 (779 to 785 cycles). In the receiver the window
gives d = 6, so an estimation takes 789 cycles. The two reads take 256 and
258 cycles. Each arctangent takes about 59 cycles, the Doppler gain 17, the
timing about 67, and the amplitude and the floor rotation about 30 together.

An NCO request leaves a register in the estimator, so its answer arrives 8
cycles after the cycle in which the request is decided. In the second read
the step for the next block is decided with the last product of the current
block, and its answer is captured at the edge that starts the next block's
first product. There is no spare cycle, so a longer path to the NCO needs a
later first product. The answer for the floor rotation is held two cycles
before the first rotation product.

The start of each shared unit, the result capture and the clear of the
accumulator file are registered flags of their own, because each of them
enables up to 172 registers.

7. Unit testbench
=================

``tb/unit/est/run.sh`` runs 400 cases made by the model
(``tb/unit/est/make_vectors.py``): zero input, full-scale noise, bursts at the
first samples after reset, strong bursts and bursts in noise over plus or
minus 0.55 chip and plus or minus 95 kHz. The stream answers 1 to 4 cycles
after each request. All five results must match the model exactly, and the
request outputs must be zero when no request is made.

The NCO is supplied by a regenerator held idle in the testbench and wired
as in the top level, so the bench covers the borrow path and its latency.
The bench reports the range of the ``est_start`` to ``est_done`` latency.

8. Estimate errors
==================

The errors below were measured with the bit-accurate model on synthetic
bursts of amplitude 1,000 LSB with a random phase and a new random signature
in every trial. The chip SNR, ``|A|^2 / (2 sigma^2)`` with ``sigma`` the noise
deviation per component, is 0 dB, which is 24 dB after the 256-chip
correlation. Each row is 500 trials. ``tau`` is the true first-chip time
minus the peak offset given to the estimator. The timing error is
``t_floor + frac/32 - T`` in chips and the amplitude error is the ratio of
magnitudes in dB.

================================== ================ ================ ============== ============
Case                               Timing, chip     Doppler, Hz      Amplitude, dB  Phase, deg
                                   mean / rms       mean / rms       mean / rms     rms
================================== ================ ================ ============== ============
tau = -0.5                         +0.015 / 0.028   +9 / 1,019       -0.42 / 0.82   16.3
tau = -0.4                         +0.006 / 0.038   +37 / 685        -0.06 / 0.66   11.1
tau = -0.3                         +0.003 / 0.038   -7 / 509         0.00 / 0.52    8.4
tau = -0.2                         +0.001 / 0.043   0 / 477          +0.02 / 0.46   7.9
tau = -0.1                         +0.002 / 0.045   -18 / 431        +0.07 / 0.42   7.1
tau = 0                            +0.001 / 0.042   -8 / 399         +0.03 / 0.38   6.7
tau = +0.1                         -0.006 / 0.045   +8 / 447         +0.01 / 0.42   7.3
tau = +0.2                         -0.001 / 0.043   -23 / 452        +0.01 / 0.49   7.5
tau = +0.3                         -0.002 / 0.039   -10 / 533        -0.01 / 0.57   8.6
tau = +0.4                         -0.005 / 0.037   +19 / 632        -0.04 / 0.60   10.1
tau = +0.5                         -0.015 / 0.027   -6 / 1,008       -0.43 / 0.90   16.2
0 kHz, tau = 0                     -0.002 / 0.044   -27 / 420        +0.03 / 0.39   6.9
+40 kHz, tau = 0                   0.000 / 0.049    +6 / 472         +0.03 / 0.43   7.7
-40 kHz, tau = 0                   -0.001 / 0.048   -5 / 457         +0.03 / 0.43   7.5
+60 kHz, tau = 0                   +0.001 / 0.051   -32 / 495        +0.05 / 0.48   8.2
-60 kHz, tau = 0                   0.000 / 0.053    +9 / 566         +0.07 / 0.48   9.2
+40 kHz, tau = +0.3                -0.002 / 0.043   -1 / 559         -0.01 / 0.60   9.3
-60 kHz, tau = +0.3                -0.001 / 0.046   -34 / 687        +0.03 / 0.63   11.2
T = t + 0.5, peak t                -0.016 / 0.028   -102 / 1,019     -0.41 / 0.85   16.5
T = t + 0.5, peak t + 1            +0.016 / 0.029   -113 / 975       -0.35 / 0.81   15.8
T = t + 0.47, peak t + 1           +0.035 / 0.037   -95 / 1,146      -0.96 / 1.31   18.5
T = t + 0.53, peak t               -0.035 / 0.038   -1 / 1,220       -0.91 / 1.30   19.2
T = t + 0.5, peak t, +40 kHz       -0.015 / 0.028   -6 / 1,145       -0.50 / 0.92   18.3
T = t + 0.5, peak t + 1, +40 kHz   +0.015 / 0.029   +4 / 1,187       -0.52 / 1.02   18.8
================================== ================ ================ ============== ============

Without noise (chip SNR 60 dB, 200 trials per row) the timing error is below
0.019 chip rms, the Doppler error below 1.3 Hz rms at 0 kHz and below 66 Hz
rms at plus or minus 60 kHz, and the amplitude error below 0.12 dB rms for
``|tau|`` up to 0.2 and 0.47 dB rms at half a chip. These residual errors
come from the signature's own sidelobes, which the fixed tables cannot
follow, because the signature is programmable.

The phase error is dominated by the Doppler error. The lag 0 correlation
measures the phase at the middle of the burst, about 128 samples from the
phase reference, so 400 Hz of Doppler error turns the amplitude by about 6
degrees.

At half a chip the clamp biases the estimate towards the peak it was made
from. A burst at ``t + 0.5`` is estimated at about ``t + 0.484`` from peak
``t`` and about ``t + 0.516`` from peak ``t + 1``, so two epochs can round
the same burst to different offsets. The edge decisions carried between
epochs must cover this case.
