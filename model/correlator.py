# ----------------------------------------------------------------------------
# correlator.py
# Bit-accurate detect pass of the preamble correlator
# ----------------------------------------------------------------------------

from collections import namedtuple

import numpy as np

OFFSETS = 2048
CHIPS = 256
SEGMENT = 32
MASK24 = (1 << 24) - 1
SKIP_REACH = 3               # offsets either side of a skip center
SHADOW_REACH = 263           # offsets either side of an entry whose metric floor applies
SHIFT_HANDLED = 8            # metric floor of a subtracted burst, 2^-8 of its peak
SHIFT_KEPT = 2               # and of a burst left in the window, 2^-2
NEIGHBOURS = None            # groups either side in the group test, None for the geometry's

PassResult = namedtuple("PassResult", "det peak_t peak_metric metric_sum")


def groups(lanes):
    return (OFFSETS + lanes - 1) // lanes


def neighbours(lanes):
    """Groups either side whose energy can hold a burst that overlaps a group's offsets."""
    if NEIGHBOURS is not None:
        return NEIGHBOURS
    return (CHIPS - 1 + lanes - 1) // lanes


def norm_constant(lanes):
    """256 / (L + 255) with 16 fractional bits, rounded to nearest."""
    stream = lanes + 255
    return ((1 << 24) + stream // 2) // stream


def chip_signs(sig_bits):
    """+1 for a signature bit of 0, -1 for a bit of 1 (chip c = bit c)."""
    if isinstance(sig_bits, int):
        bits = [(sig_bits >> c) & 1 for c in range(CHIPS)]
    else:
        bits = [int(b) & 1 for b in sig_bits]
    return np.array([1 - 2 * b for b in bits], dtype=np.int64)


def offset_metrics(xi, xq, signs, count):
    """Metric of offsets 0..count-1 of the sample arrays."""
    metric = np.zeros(count, dtype=np.int64)
    for segment in range(CHIPS // SEGMENT):
        lo = segment * SEGMENT
        taps = signs[lo:lo + SEGMENT]
        sum_i = np.correlate(xi[lo:lo + count + SEGMENT - 1], taps, "valid")
        sum_q = np.correlate(xq[lo:lo + count + SEGMENT - 1], taps, "valid")

        # sum/32 rounded half up
        round_i = ((sum_i >> 4) + 1) >> 1
        round_q = ((sum_q >> 4) + 1) >> 1
        metric += (round_i * round_i + round_q * round_q) >> 3
    return metric


def entry_floor(metric, handled):
    """Metric that a candidate near a skip entry must exceed."""
    return metric >> (SHIFT_HANDLED if handled else SHIFT_KEPT)


def blocked(offset, value, entries):
    """True where a skip entry keeps an offset from being a candidate.

    entries holds (center, floor) pairs of the valid entries only.
    """
    for center, floor in entries:
        distance = (offset - center) & MASK24
        if distance > MASK24 // 2:
            distance = MASK24 + 1 - distance
        if distance <= SKIP_REACH:
            return True
        if distance <= SHADOW_REACH and value <= floor:
            return True
    return False


def correlate_pass(x, t0, sig_bits, scale, floor, skip_entries, skip_below, lanes):
    """One detect pass over offsets t0 .. t0+2047.

    x(n) returns the sample (i, q) at index n, zero below position 0.
    skip_entries lists (center, floor) of the valid entries only. Returns
    PassResult.
    """
    group_count = groups(lanes)
    stream = lanes + 255
    span = group_count * lanes + CHIPS - 1
    samples = [x(t0 + k) for k in range(span)]
    xi = np.array([s[0] for s in samples], dtype=np.int64)
    xq = np.array([s[1] for s in samples], dtype=np.int64)
    power = xi * xi + xq * xq

    metric = offset_metrics(xi, xq, chip_signs(sig_bits), group_count * lanes)
    norm = norm_constant(lanes)

    metric_sum = 0
    bests = []
    energies = []
    for group in range(group_count):
        best = 0
        best_t = 0
        for lane in range(lanes):
            index = group * lanes + lane
            if index >= OFFSETS:
                continue
            value = int(metric[index])
            metric_sum += value
            offset = (t0 + index) & MASK24
            if index < skip_below or blocked(offset, value, skip_entries):
                continue
            if value > best:
                best = value
                best_t = offset
        bests.append((best, best_t))
        energy = int(power[group * lanes:group * lanes + stream].sum())
        energies.append((energy * norm) >> 16)

    # Each group best is tested against the largest normalized energy of the
    # groups within reach, in metric units with 17 fractional bits
    reach = neighbours(lanes)
    peak = 0
    peak_t = t0 & MASK24
    for group, (best, best_t) in enumerate(bests):
        energy_256 = max(energies[max(0, group - reach):group + reach + 1])
        if (best << 17) > scale * energy_256 and best > peak:
            peak = best
            peak_t = best_t

    det = peak >= floor and (peak << 15) > scale * metric_sum
    return PassResult(bool(det), peak_t, peak, metric_sum)
