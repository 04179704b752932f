#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# half_chip.py
# The prefix test's energy tests for bursts at a fractional timing
# ----------------------------------------------------------------------------

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from correlator import chip_signs, prefix_tests, segment_energies  # noqa: E402
from make_cases import referenced, synthesize  # noqa: E402

LANES  = 64
GROUPS = 9                    # offsets 0 to 575 in one pass layout
FIRST  = 300                  # lowest first-chip time, before the fraction
SPAN   = 1200


def passes(rng, fraction):
    """True when the offset below or above one noiseless burst passes the energy tests.

    The burst has a random signature, Doppler and phase, and its first chip
    lies at FIRST plus a random lane plus the fraction. The window's power
    is set high, so that only the two energy tests of the prefix test decide.
    """
    sig_bits = sum(int(bit) << chip for chip, bit in enumerate(rng.integers(0, 2, 256)))
    time = FIRST + int(rng.integers(0, LANES)) + fraction
    burst = referenced(time, rng.uniform(-40e3, 40e3), 2000.0 * np.exp(1j * rng.uniform(-np.pi, np.pi)))
    samples = synthesize(sig_bits, [burst], SPAN, 0.0, 0, "regenerator")
    xi = samples[:, 0].astype(np.int64)
    xq = samples[:, 1].astype(np.int64)
    count = GROUPS * LANES
    energies = segment_energies(xi, xq, chip_signs(sig_bits), count)
    loud = np.full(count, np.int64(1) << 40)
    passed = prefix_tests(xi * xi + xq * xq, energies, loud, LANES, GROUPS)
    below = int(np.floor(time))
    return bool(passed[below] or passed[below + 1])


def main():
    parser = argparse.ArgumentParser(description="Share of noiseless bursts that the prefix test's energy tests miss.")
    parser.add_argument("--count", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=8801)
    parser.add_argument("--fractions", type=float, nargs="*", default=[0.0, 0.25, 0.4, 0.45, 0.5])
    args = parser.parse_args()
    for fraction in args.fractions:
        rng = np.random.default_rng([args.seed, int(round(fraction * 1000))])
        missed = sum(not passes(rng, fraction) for _ in range(args.count))
        print("first chip %.2f chip from an offset: %d of %d bursts (%.2f%%) fail the energy tests at both "
              "offsets beside them" % (fraction, missed, args.count, 100.0 * missed / args.count))


if __name__ == "__main__":
    main()
