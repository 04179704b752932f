#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# receiver.py
# Whole-receiver model: epochs, rounds, reports, residual
# ----------------------------------------------------------------------------

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import params as p  # noqa: E402
import correlator  # noqa: E402
from correlator import correlate_pass  # noqa: E402
from estimator import estimate  # noqa: E402
from regenerator import regenerate  # noqa: E402

# ----------------------------------------------------------------------------
# Words
# ----------------------------------------------------------------------------

OWNED    = "owned"
ACCEPTED = "accepted"
DEFERRED = "deferred"
SKIPPED  = "skipped"


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate16(value):
    return max(-32768, min(32767, value))


def report_amplitude(value):
    """A >> 5, rounded half away from zero, saturated to 11 bits."""
    magnitude = (abs(value) + 16) >> 5
    rounded = -magnitude if value < 0 else magnitude
    return max(-1024, min(1023, rounded))


def report_word(est, round_index):
    return ((est["t_floor"] & 0x7FFFF)
            | (est["frac"] & 0x1F) << 19
            | (est["dop"] & 0xFFFF) << 24
            | (report_amplitude(signed(est["amp_i"], 16)) & 0x7FF) << 40
            | (report_amplitude(signed(est["amp_q"], 16)) & 0x7FF) << 51
            | (round_index & 0x3) << 62)


def sample_word(i, q):
    return (q & 0xFFFF) << 16 | (i & 0xFFFF)


def split_word(word):
    return signed(word, 16), signed(word >> 16, 16)


# ----------------------------------------------------------------------------
# Window
# ----------------------------------------------------------------------------


class Window:
    """Every input sample by index; positions outside 0..N-1 read as zero."""

    def __init__(self, samples):
        data = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
        self.i = data[:, 0].copy()
        self.q = data[:, 1].copy()
        self.size = len(self.i)

    def read(self, n):
        n = int(n)
        if 0 <= n < self.size:
            return int(self.i[n]), int(self.q[n])
        return 0, 0

    def subtract(self, n, ri, rq):
        self.i[n] = saturate16(int(self.i[n]) - ri)
        self.q[n] = saturate16(int(self.q[n]) - rq)

    def words(self, first, last):
        return [sample_word(int(self.i[n]), int(self.q[n])) for n in range(first, last + 1)]


# ----------------------------------------------------------------------------
# Receiver
# ----------------------------------------------------------------------------


class Receiver:

    def __init__(self, sig_bits, enable=1, thr_scale=p.THR_SCALE_RESET,
                 thr_floor=p.THR_FLOOR_RESET, round_limit=p.ROUND_LIMIT_RESET, lanes=p.LANES):
        self.sig_bits = sig_bits
        self.enable = enable & 1
        self.thr_scale = thr_scale
        self.thr_floor = thr_floor
        self.round_limit = round_limit
        self.lanes = lanes
        self.reports = []
        self.residual = []
        self.rounds = []
        self.deadline_misses = 0

    def run(self, samples):
        window = Window(samples)
        carried = []
        deferred = []
        head = p.EPOCH
        while head <= window.size:
            carried, deferred = self.epoch(window, head, carried, deferred)
            low = max(0, head + p.RESIDUAL_LOW)
            self.residual.extend(window.words(low, head + p.RESIDUAL_HIGH))
            head += p.EPOCH
        return self

    def epoch(self, window, head, carried, deferred_in):
        """Rounds of the epoch with head H; returns its carry into the next."""
        first = head == p.EPOCH
        t0 = head + p.FIRST_OFFSET
        last = head + p.LAST_OFFSET
        skip_below = max(0, -t0)
        low_change = max(0, head + p.RESIDUAL_LOW)
        skip = list(carried)
        deferred_now = list(deferred_in)
        deferred_next = []
        carry_next = []
        if not self.enable:
            return carry_next, deferred_next

        for round_index in range(self.round_limit):
            if round_index >= p.max_rounds(self.lanes):
                self.deadline_misses += 1
                break

            found = correlate_pass(window.read, t0, self.sig_bits, self.thr_scale, self.thr_floor,
                                   skip, skip_below, self.lanes)
            if not found.det:
                break
            peak = found.peak_t

            est = estimate(window.read, peak, self.sig_bits, prefix=found.peak_prefix)
            t_floor = est["t_floor"]
            rounded = (t_floor + (est["frac"] >> 4)) & p.INDEX_MASK
            relative = signed(rounded - t0, p.INDEX_BITS)

            # Ownership, with the first epoch's lower edge on the refined time
            below_zero = first and signed(t_floor, p.INDEX_BITS) < 0
            if skip_below <= relative < p.OFFSETS and not below_zero:
                outcome = OWNED
            elif relative >= p.OFFSETS:
                outcome = DEFERRED
                deferred_next.append(head + relative + p.FIRST_OFFSET)
            else:
                outcome = SKIPPED
                match = [d for d in deferred_now if abs(d - (t0 + relative)) <= 1]
                if match and not below_zero:
                    outcome = ACCEPTED
                    deferred_now.remove(match[0])

            self.rounds.append({"head": head, "round": round_index, "peak": peak,
                                "metric": found.peak_metric, "prefix": found.peak_prefix, "est": est,
                                "rounded": t0 + relative, "outcome": outcome})

            if outcome in (OWNED, ACCEPTED):
                self.reports.append(report_word(est, round_index))
                for n, ri, rq in regenerate(est, self.sig_bits):
                    index = head + signed(n - head, p.INDEX_BITS)
                    if low_change <= index < window.size:
                        window.subtract(index, ri, rq)
                centre = t0 + relative
                entry = (centre, correlator.entry_floor(found.peak_power, True))
                skip.append(entry)
                if centre + correlator.SKIP_REACH > last:
                    carry_next.append(entry)
            else:
                skip.append((peak, correlator.entry_floor(found.peak_power, False)))

        return carry_next, deferred_next


def run(samples, sig_bits, **settings):
    return Receiver(sig_bits, **settings).run(samples)
