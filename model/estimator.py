#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# estimator.py
# Bit-accurate model of the burst estimator
# ----------------------------------------------------------------------------

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import est_tables as tables  # noqa: E402
from horner import round_shift  # noqa: E402
from nco import sincos  # noqa: E402

# ----------------------------------------------------------------------------
# Formats
# ----------------------------------------------------------------------------

CHIPS        = 256
BLOCK        = 16
BLOCKS       = CHIPS // BLOCK
INDEX_MASK   = (1 << 24) - 1
PHASE_MASK   = (1 << 24) - 1
QUOTIENT     = 16               # divider quotient bits, unsigned 0.16
ANGLE_BITS   = tables.ATAN_BITS
SUM_SHIFT    = 2                # older 16-chip sums enter the lag products as 18 bits
C0_SHIFT     = 16               # lag 0 block derotation
DIFF_SHIFT   = 17               # lag difference block derotation
GAIN_SHIFT   = 16
AMP_SHIFT    = tables.PULSE_BITS
ROTATE_SHIFT = 15
NORM_BITS    = 17               # lag 0 correlation is cut to this magnitude for the ratio
ENERGY_SHIFT = 3                # block sums of up to 17 samples are cut to 17 magnitude bits
PREFIX_BLOCKS = 4              # blocks of the lag energies, and of C0 and the lag difference after a prefix pass


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def chip_signs(sig_bits):
    """+1 for signature bit 0, -1 for bit 1; sig_bits is an int or a bit list."""
    if isinstance(sig_bits, int):
        bits = [(sig_bits >> c) & 1 for c in range(CHIPS)]
    else:
        bits = [int(b) & 1 for b in sig_bits]
    return [1 - 2 * b for b in bits]


# ----------------------------------------------------------------------------
# Arithmetic units
# ----------------------------------------------------------------------------


def divide(numerator, denominator):
    """Unsigned 0.16 quotient, saturated below 1, zero for a zero divisor."""
    if denominator == 0:
        return 0
    if numerator >= denominator:
        return (1 << QUOTIENT) - 1
    return (numerator << QUOTIENT) // denominator


def arctangent(real, imag):
    """Angle of real + j imag in cycles, signed, 2^-20."""
    real_mag = abs(real)
    imag_mag = abs(imag)
    swap = imag_mag > real_mag
    if swap:
        ratio = divide(real_mag, imag_mag)
    else:
        ratio = divide(imag_mag, real_mag)
    angle = tables.evaluate(tables.FUNC_ATAN, ratio)
    if swap:
        angle = (1 << (ANGLE_BITS - 2)) - angle
    if real < 0:
        angle = (1 << (ANGLE_BITS - 1)) - angle
    if imag < 0:
        angle = -angle
    return angle


def doppler(angle16, angle32):
    """Lag-32 angle unwrapped by the lag-16 one, as 2^-20 cycles per sample."""
    difference = 2 * angle16 - angle32
    turns = (difference + (1 << (ANGLE_BITS - 1))) >> ANGLE_BITS
    unwrapped = angle32 + (turns << ANGLE_BITS)
    return saturate(round_shift(unwrapped, 5), 16)


def timing(numerator, denominator):
    """Signed fractional timing in 1/32 chip, -16..16."""
    ratio = divide(abs(numerator), denominator)
    tau = tables.evaluate(tables.FUNC_TIMING, ratio)
    magnitude = min(max(round_shift(tau, tables.TIMING_BITS - 5), 0), tables.FRACTION_MAX)
    return -magnitude if numerator < 0 else magnitude


def normalize_shift(real, imag):
    """Right shift that brings both parts below 2^17 in magnitude."""
    length = (abs(real) | abs(imag)).bit_length()
    return max(0, length - NORM_BITS)


# ----------------------------------------------------------------------------
# Estimate
# ----------------------------------------------------------------------------


def first_read(x, peak, chips, prefix=False):
    """Lag-16 and lag-32 products of the 16-chip sums.

    Every block counts, or after a prefix pass the first PREFIX_BLOCKS alone.
    """
    sums = []
    for block in range(BLOCKS):
        total_i = 0
        total_q = 0
        for k in range(block * BLOCK, (block + 1) * BLOCK):
            sample_i, sample_q = x(peak + k)
            total_i += chips[k] * sample_i
            total_q += chips[k] * sample_q
        sums.append((total_i, total_q))
    products = []
    for lag in (1, 2):
        real = 0
        imag = 0
        for block in range(lag, PREFIX_BLOCKS if prefix else BLOCKS):
            a_i, a_q = sums[block]
            b_i = round_shift(sums[block - lag][0], SUM_SHIFT)
            b_q = round_shift(sums[block - lag][1], SUM_SHIFT)
            real += a_i * b_i + a_q * b_q
            imag += a_q * b_i - a_i * b_q
        products.append((real, imag))
    return products


def second_read(x, peak, chips, dop, prefix=False):
    """Lag 0 and lag difference correlations, derotated once per 16-sample block.

    The lag energies sum the first PREFIX_BLOCKS blocks. For a peak that
    passed by its prefix, C0 and the lag difference also sum those blocks
    alone, each block's terms times 4.
    """
    phase0 = (dop * 120) & PHASE_MASK
    increment = (dop * 256) & PHASE_MASK

    def chip(index):
        return chips[index] if 0 <= index < CHIPS else 0

    c0 = [0, 0]
    diff = [0, 0]
    energy = [0, 0, 0]
    for block in range(BLOCKS):
        first = 0 if block == 0 else BLOCK * block + 1
        last = 257 if block == BLOCKS - 1 else BLOCK * block + BLOCK
        d0_i = d0_q = up_i = up_q = down_i = down_q = 0
        for i in range(first, last + 1):
            sample_i, sample_q = x(peak - 1 + i)
            d0_i += chip(i - 1) * sample_i
            d0_q += chip(i - 1) * sample_q
            up_i += chip(i - 2) * sample_i
            up_q += chip(i - 2) * sample_q
            down_i += chip(i) * sample_i
            down_q += chip(i) * sample_q
        e_i = up_i - down_i
        e_q = up_q - down_q
        cos_q, sin_q = sincos((phase0 + block * increment) & PHASE_MASK)
        head = block < PREFIX_BLOCKS
        if head or not prefix:
            weight = 4 if prefix else 1
            c0[0] += weight * (round_shift(d0_i * cos_q, C0_SHIFT) + round_shift(d0_q * sin_q, C0_SHIFT))
            c0[1] += weight * (round_shift(d0_q * cos_q, C0_SHIFT) - round_shift(d0_i * sin_q, C0_SHIFT))
            diff[0] += weight * (round_shift(e_i * cos_q, DIFF_SHIFT) + round_shift(e_q * sin_q, DIFF_SHIFT))
            diff[1] += weight * (round_shift(e_q * cos_q, DIFF_SHIFT) - round_shift(e_i * sin_q, DIFF_SHIFT))

        # block energies of lags 0, +1 and -1, without derotation
        if head:
            for lag, (real, imag) in enumerate(((d0_i, d0_q), (up_i, up_q), (down_i, down_q))):
                energy[lag] += (real >> ENERGY_SHIFT) ** 2 + (imag >> ENERGY_SHIFT) ** 2
    return c0, diff, energy


def neighbour_side(energy):
    """Side of the lag with more block energy than lag 0, and whether it has twice as much.

    Returns (side, far): side is +1 for lag +1, -1 for lag -1 and 0 when lag 0
    holds the most.
    """
    centre, above, below = energy
    if above > centre and above >= below:
        return 1, above > 2 * centre
    if below > centre:
        return -1, below > 2 * centre
    return 0, False


def estimate(x, peak, sig_bits, trace=None, prefix=False):
    """Estimate of the burst whose correlation peak is at offset peak.

    x(n) returns the sample (i, q) at index n, zero below position 0. The
    result holds t_floor, frac, dop, amp_i and amp_q as the RTL outputs them.
    """
    chips = chip_signs(sig_bits)

    # Doppler
    (p16_re, p16_im), (p32_re, p32_im) = first_read(x, peak, chips, prefix)
    angle16 = arctangent(p16_re, p16_im)
    angle32 = arctangent(p32_re, p32_im)
    dop = doppler(angle16, angle32)
    gain_argument = min(2 * abs(dop), (1 << 16) - 1)
    doppler_gain = tables.evaluate(tables.FUNC_GAIN, gain_argument)

    # Timing
    c0, diff, energy = second_read(x, peak, chips, dop, prefix)
    shift = normalize_shift(c0[0], c0[1])
    norm_re = c0[0] >> shift
    norm_im = c0[1] >> shift
    numerator = diff[0] * norm_re + diff[1] * norm_im
    denominator = c0[0] * norm_re + c0[1] * norm_im
    fraction = timing(numerator, denominator)

    # A side lag with more energy than lag 0 puts the burst over half a chip
    # away, and beyond about one chip the ratio changes sign. The timing is
    # clamped to that side when the fraction has the other sign or the side
    # lag has twice the energy of lag 0, below p one step past half a chip so
    # that R = p-1. Two bursts under one peak can give a side lag slightly
    # more energy without either burst lying beyond half a chip.
    clamp, far = neighbour_side(energy)
    if clamp > 0 and (far or fraction < 0):
        fraction = tables.FRACTION_MAX
    elif clamp < 0 and (far or fraction > 0):
        fraction = -tables.FRACTION_MAX - 1

    # Amplitude
    magnitude = min(abs(fraction), tables.FRACTION_MAX)
    gain = round_shift(tables.PULSE_GAIN[magnitude] * doppler_gain, GAIN_SHIFT)
    amp_i = saturate(round_shift(c0[0] * gain, AMP_SHIFT), 16)
    amp_q = saturate(round_shift(c0[1] * gain, AMP_SHIFT), 16)

    # A negative fraction moves the floor down one sample, and the amplitude is
    # turned back by one sample of Doppler so that phase zero sits at t_floor.
    if fraction < 0:
        cos_q, sin_q = sincos((dop << 4) & PHASE_MASK)
        rot_i = round_shift(amp_i * cos_q, ROTATE_SHIFT) + round_shift(amp_q * sin_q, ROTATE_SHIFT)
        rot_q = round_shift(amp_q * cos_q, ROTATE_SHIFT) - round_shift(amp_i * sin_q, ROTATE_SHIFT)
        amp_i = saturate(rot_i, 16)
        amp_q = saturate(rot_q, 16)
        t_floor = (peak - 1) & INDEX_MASK
        frac = fraction + 32
    else:
        t_floor = peak & INDEX_MASK
        frac = fraction

    if trace is not None:
        trace.update(p16=(p16_re, p16_im), p32=(p32_re, p32_im), angle16=angle16,
                     angle32=angle32, c0=tuple(c0), diff=tuple(diff), energy=tuple(energy), clamp=clamp, far=far,
                     shift=shift,
                     numerator=numerator, denominator=denominator, fraction=fraction,
                     doppler_gain=doppler_gain, gain=gain)
    return {"t_floor": t_floor, "frac": frac, "dop": dop, "amp_i": amp_i, "amp_q": amp_q}
