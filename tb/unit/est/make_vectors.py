#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_vectors.py
# Estimator unit vectors from the bit-accurate model
# ----------------------------------------------------------------------------

import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))
from estimator import estimate  # noqa: E402
from pulse import rrc  # noqa: E402

CHIPS   = 256
SPAN    = 258           # samples t-1 .. t+256
WORDS   = 1 + 8 + SPAN + 5
MASK24  = (1 << 24) - 1
RATE    = 3.0e6


def burst_signal(peak, start, doppler_hz, amplitude, chips):
    """Samples peak-1 .. peak+256 of one burst whose first chip is at start."""
    n = np.arange(peak - 1, peak - 1 + SPAN)
    pulse_sum = np.zeros(SPAN)
    for c in range(CHIPS):
        offset = n - start - c
        near = np.abs(offset) < 12
        pulse_sum[near] += chips[c] * rrc(offset[near])
    frequency = doppler_hz / RATE
    return amplitude * pulse_sum * np.exp(2j * np.pi * frequency * (n - np.floor(start)))


def quantize(rng, signal, sigma):
    noise = sigma * (rng.standard_normal(SPAN) + 1j * rng.standard_normal(SPAN))
    total = signal + noise
    sample_i = np.clip(np.round(total.real), -32768, 32767).astype(int)
    sample_q = np.clip(np.round(total.imag), -32768, 32767).astype(int)
    return sample_i, sample_q


def burst_samples(rng, peak, tau, doppler_hz, amplitude, sigma, chips):
    """Samples peak-1 .. peak+256 of one burst in noise, as 16-bit I and Q."""
    return quantize(rng, burst_signal(peak, peak + tau, doppler_hz, amplitude, chips), sigma)


def masked_samples(rng, peak, chips):
    """A weak burst at the peak and a strong one starting 64 to 250 samples later.

    The strong burst fills the end of the weak burst's read, as for a peak
    that passed by its prefix test.
    """
    tau = float(rng.uniform(-0.55, 0.55))
    later = float(rng.uniform(64.0, 250.0))
    strong = float(rng.uniform(3000.0, 9000.0))
    weak = strong * 10.0 ** (-float(rng.uniform(10.0, 16.0)) / 20.0)
    signal = np.zeros(SPAN, dtype=complex)
    for start, magnitude in ((peak + tau, weak), (peak + tau + later, strong)):
        doppler_hz = float(rng.uniform(-40e3, 40e3))
        amplitude = magnitude * np.exp(2j * np.pi * rng.uniform())
        signal += burst_signal(peak, start, doppler_hz, amplitude, chips)
    return quantize(rng, signal, 30.0)


def full_scale_samples(rng, chips):
    """Full-scale samples aligned with one lag or with the lag difference."""
    def chip(index):
        return chips[index] if 0 <= index < CHIPS else 0

    aim = int(rng.integers(0, 4))
    sign = np.zeros(SPAN, dtype=int)
    for i in range(SPAN):
        lag0, up, down = chip(i - 1), chip(i - 2), chip(i)
        sign[i] = (lag0, up, down, up - down if up != down else up)[aim]
    sign = np.where(sign < 0, -1, 1)
    rotate = [(1, 1), (1, -1), (1, 0), (0, 1)][int(rng.integers(0, 4))]
    return 32767 * sign * rotate[0], 32767 * sign * rotate[1]


def make_case(rng, kind, prefix):
    bits = [int(b) for b in rng.integers(0, 2, CHIPS)]
    chips = [1 - 2 * b for b in bits]
    peak = int(rng.integers(300, MASK24 - 300))
    if kind == "noise":
        sample_i = rng.integers(-32768, 32768, SPAN)
        sample_q = rng.integers(-32768, 32768, SPAN)
    elif kind == "masked":
        sample_i, sample_q = masked_samples(rng, peak, chips)
    elif kind == "full":
        sample_i, sample_q = full_scale_samples(rng, chips)
    elif kind == "zero":
        sample_i = np.zeros(SPAN, dtype=int)
        sample_q = np.zeros(SPAN, dtype=int)
    else:
        tau = float(rng.uniform(-0.55, 0.55))
        if kind == "side":
            # more than half a chip from the peak, where the timing is clamped
            tau = float(rng.choice([-1, 1]) * rng.uniform(0.6, 2.0))
        doppler_hz = float(rng.uniform(-95e3, 95e3))
        if kind == "strong":
            amplitude = float(rng.uniform(8000, 30000)) * np.exp(2j * np.pi * rng.uniform())
            sigma = float(rng.uniform(0, 300))
        else:
            amplitude = float(10 ** rng.uniform(0.5, 3.8)) * np.exp(2j * np.pi * rng.uniform())
            sigma = abs(amplitude) * float(10 ** rng.uniform(-2, 0.3))
        sample_i, sample_q = burst_samples(rng, peak, tau, doppler_hz, amplitude, sigma, chips)
    if kind == "start":
        # Peak at the first samples after reset, with zeros below position 0
        peak = int(rng.integers(0, 3))
        sample_i = sample_i.copy()
        sample_q = sample_q.copy()
        for j in range(SPAN):
            if peak - 1 + j < 0:
                sample_i[j] = 0
                sample_q[j] = 0

    def x(index):
        j = index - (peak - 1)
        if index < 0 or not 0 <= j < SPAN:
            return 0, 0
        return int(sample_i[j]), int(sample_q[j])

    result = estimate(x, peak, bits, prefix=prefix)
    changed = prefix and estimate(x, peak, bits) != result
    words = [peak | (prefix << 24)]
    for w in range(8):
        words.append(sum(bits[32 * w + b] << b for b in range(32)))
    for j in range(SPAN):
        words.append(((int(sample_q[j]) & 0xFFFF) << 16) | (int(sample_i[j]) & 0xFFFF))
    words += [result["t_floor"], result["frac"], result["dop"] & 0xFFFF,
              result["amp_i"] & 0xFFFF, result["amp_q"] & 0xFFFF]
    return words, changed


def main():
    parser = argparse.ArgumentParser(description="estimator unit vectors")
    parser.add_argument("--out", required=True, help="vector file for $readmemh")
    parser.add_argument("--count", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    plain = [("zero", 0), ("noise", 0), ("start", 0), ("strong", 0), ("side", 0)] + [("burst", 0)] * 6
    prefixed = [("noise", 1), ("start", 1), ("strong", 1), ("side", 1), ("burst", 1), ("burst", 1),
                ("full", 1), ("full", 0)] + [("masked", 1)] * 4 + [("masked", 0)]
    plan = plain + prefixed
    made = [make_case(rng, *plan[k % len(plan)]) for k in range(args.count)]
    cases = [words for words, _ in made]
    prefix_count = sum(plan[k % len(plan)][1] for k in range(args.count))
    changed = sum(1 for _, differs in made if differs)
    with open(args.out, "w") as handle:
        handle.write("// generated by tb/unit/est/make_vectors.py\n")
        handle.write("%08x\n" % args.count)
        for words in cases:
            for word in words:
                handle.write("%08x\n" % (word & 0xFFFFFFFF))
    print("wrote %d cases to %s, %d with prefix, %d of them estimated otherwise without it"
          % (args.count, args.out, prefix_count, changed))


if __name__ == "__main__":
    main()
