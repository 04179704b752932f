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
SHIFT_HANDLED = 8            # metric floor of a subtracted burst, 2^-8 of its window power
SHIFT_KEPT = 2               # and of a burst left in the window, 2^-2
POWER_SHIFT = 8              # running power sums are kept in units of 256
POWER_BLOCK = 8              # lanes that share one window power
SIGNIFICANT = 6              # bits kept of each half of the metric
FIRST_REACH = 41             # lane j's first-segment power: samples 8b to j+40
PREFIX_REACH = 73            # lane j's prefix power: samples 8b to j+72
FIRST_SHIFT = 3              # prefix test: the first segment's energy above q + floor(q / 2^2),
FIRST_EXTRA = 2              # q = floor(P1 / 2^3), about 5/32 of the power of its span,
PREFIX_SHIFT = 2             # and the first two segments' energy x 2^2 above the power of theirs
QUIET_SHIFT = 2              # window power at least 2^2 x 2^(bit length of lane 8b's prefix power)

PassResult = namedtuple("PassResult", "det peak_t peak_metric peak_power metric_sum peak_prefix")


def groups(lanes):
    return (OFFSETS + lanes - 1) // lanes


def chip_signs(sig_bits):
    """+1 for a signature bit of 0, -1 for a bit of 1 (chip c = bit c)."""
    if isinstance(sig_bits, int):
        bits = [(sig_bits >> c) & 1 for c in range(CHIPS)]
    else:
        bits = [int(b) & 1 for b in sig_bits]
    return np.array([1 - 2 * b for b in bits], dtype=np.int64)


def segment_energies(xi, xq, signs, count):
    """Energy of each segment for offsets 0..count-1 of the sample arrays."""
    energies = []
    for segment in range(CHIPS // SEGMENT):
        lo = segment * SEGMENT
        taps = signs[lo:lo + SEGMENT]
        sum_i = np.correlate(xi[lo:lo + count + SEGMENT - 1], taps, "valid")
        sum_q = np.correlate(xq[lo:lo + count + SEGMENT - 1], taps, "valid")

        # sum/32 rounded half up
        round_i = ((sum_i >> 4) + 1) >> 1
        round_q = ((sum_q >> 4) + 1) >> 1
        energies.append((round_i * round_i + round_q * round_q) >> 3)
    return np.array(energies)


def offset_metrics(xi, xq, signs, count):
    """Metric of offsets 0..count-1 of the sample arrays."""
    return segment_energies(xi, xq, signs, count).sum(axis=0)


def round_down(values):
    """Values below 2^31 rounded down to SIGNIFICANT significant bits."""
    values = np.asarray(values, dtype=np.int64)
    lengths = np.frexp(values.astype(np.float64))[1]
    drop = np.maximum(0, lengths - SIGNIFICANT)
    return (values >> drop) << drop


def spread_values(xi, xq, signs, count):
    """Metric and spread metric of offsets 0..count-1.

    The spread metric is twice the smaller of the sums of segments 0 to 3
    and 4 to 7, each rounded down to SIGNIFICANT bits.
    """
    energies = segment_energies(xi, xq, signs, count)
    lower = energies[:4].sum(axis=0)
    upper = energies[4:].sum(axis=0)
    return lower + upper, 2 * np.minimum(round_down(lower), round_down(upper))


def window_powers(power, lanes, group_count):
    """Window power of each offset, in units of 256.

    Lanes 8b to 8b+7 of a group share the power of the 256 samples from
    lane 8b's first one. Each group keeps the running sum of its stream
    truncated to units of 256, and the power is the difference of two such
    sums.
    """
    assert lanes % POWER_BLOCK == 0
    powers = np.zeros(group_count * lanes, dtype=np.int64)
    stream = lanes + CHIPS - 1
    starts = POWER_BLOCK * (np.arange(lanes) // POWER_BLOCK)
    for group in range(group_count):
        part = power[group * lanes:group * lanes + stream]
        running = np.concatenate(([0], np.cumsum(part))) >> POWER_SHIFT
        powers[group * lanes:(group + 1) * lanes] = running[starts + CHIPS] - running[starts]
    return powers


def prefix_tests(power, energies, window, lanes, group_count):
    """Prefix test of each offset (specification, section 4.1).

    For lane j of block b (lanes 8b to 8b+7), P1 is the power of the samples
    from 8b to j+40, which hold its first segment, and P2 that of the samples
    from 8b to j+72, which hold its first two, both differences of the
    group's running sums in units of 256. An offset passes when its first
    segment's energy E0 exceeds q + floor(q/4), with q the floor of P1/8
    (about 5/32 of P1), the sum E0+E1 of its first two exceeds a quarter of
    P2, and its window power is at least 2^QUIET_SHIFT times the power of
    two above lane 8b's P2 (2^L for a P2 of L bits).
    """
    assert lanes % POWER_BLOCK == 0
    count = group_count * lanes
    passed = np.zeros(count, dtype=bool)
    stream = lanes + CHIPS - 1
    lane = np.arange(lanes)
    start = POWER_BLOCK * (lane // POWER_BLOCK)
    first = energies[0]
    both = energies[0] + energies[1]
    for group in range(group_count):
        part = power[group * lanes:group * lanes + stream]
        running = np.concatenate(([0], np.cumsum(part))) >> POWER_SHIFT
        span = slice(group * lanes, (group + 1) * lanes)
        first_power = running[lane + FIRST_REACH] - running[start]
        prefix_power = running[lane + PREFIX_REACH] - running[start]
        block_power = running[start + PREFIX_REACH] - running[start]
        lengths = np.frexp(block_power.astype(np.float64))[1]
        first_eighth = first_power >> FIRST_SHIFT
        passed[span] = ((first[span] > first_eighth + (first_eighth >> FIRST_EXTRA))
                        & ((both[span] << PREFIX_SHIFT) > prefix_power)
                        & (window[span] >= (np.int64(1) << (lengths + QUIET_SHIFT))))
    return passed


def entry_floor(power, handled):
    """Metric that a candidate near a skip entry must exceed, from the window power at the peak."""
    return power >> (SHIFT_HANDLED if handled else SHIFT_KEPT)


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
    span = group_count * lanes + CHIPS - 1
    samples = [x(t0 + k) for k in range(span)]
    xi = np.array([s[0] for s in samples], dtype=np.int64)
    xq = np.array([s[1] for s in samples], dtype=np.int64)
    power = xi * xi + xq * xq

    energies = segment_energies(xi, xq, chip_signs(sig_bits), group_count * lanes)
    lower = energies[:4].sum(axis=0)
    upper = energies[4:].sum(axis=0)
    spread = 2 * np.minimum(round_down(lower), round_down(upper))
    window = window_powers(power, lanes, group_count)
    prefix_pass = prefix_tests(power, energies, window, lanes, group_count)

    # Each offset's spread metric is tested against the power of its own
    # 256 samples, in metric units with 9 fractional bits, or passes by its
    # prefix: its first segment and its first two against the power of
    # their spans, in a window whose power is well above the prefix's
    metric_sum = 0
    peak = 0
    peak_t = t0 & MASK24
    peak_power = 0
    peak_prefix = False
    for index in range(OFFSETS):
        metric_sum += int(spread[index])
        value = int(spread[index])
        offset = (t0 + index) & MASK24
        if index < skip_below or blocked(offset, value, skip_entries):
            continue
        whole = (value << 9) > scale * int(window[index])
        prefix = bool(prefix_pass[index])
        if (whole or prefix) and value > peak:
            peak = value
            peak_t = offset
            peak_power = int(window[index])
            peak_prefix = not whole

    det = peak >= floor and (peak << 15) > scale * metric_sum
    return PassResult(bool(det), peak_t, peak, peak_power, metric_sum, peak_prefix)
