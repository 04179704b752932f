#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sidelobes.py
# Code sidelobes of one burst against the detection rules
# ----------------------------------------------------------------------------

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from correlator import SKIP_REACH, chip_signs, prefix_tests, segment_energies, window_powers  # noqa: E402
from make_cases import synthesize  # noqa: E402

REACH  = 255                  # offsets either side whose window overlaps the burst
LANES  = 64
TIME   = 1000.0
SPAN   = 2048


def burst_figures(rng):
    """Largest metric and spread metric beside one noiseless burst.

    Returns the largest of each over the offsets 4 to 255 either side, as a
    fraction of the burst's own metric and of the offset's window power.
    """
    sig_bits = sum(int(bit) << chip for chip, bit in enumerate(rng.integers(0, 2, 256)))
    time = TIME + rng.uniform(-0.5, 0.5)
    burst = (time, rng.uniform(-40e3, 40e3), rng.uniform(3000.0, 9000.0), rng.uniform(-np.pi, np.pi))
    samples = synthesize(sig_bits, [burst], SPAN, 0.0, 0)
    xi = samples[:, 0].astype(np.int64)
    xq = samples[:, 1].astype(np.int64)
    count = SPAN - 320
    energies = segment_energies(xi, xq, chip_signs(sig_bits), count)
    metric = energies.sum(axis=0)
    lower = energies[:4].sum(axis=0)
    spread = 2 * np.minimum(lower, metric - lower)
    power = window_powers(xi * xi + xq * xq, count, 1)
    prefix = prefix_tests(xi * xi + xq * xq, energies, power, count, 1)

    peak = int(round(time))
    own = int(metric[peak - 1:peak + 2].max())
    side = np.zeros(count, dtype=bool)
    side[peak - REACH:peak + REACH + 1] = True
    side[peak - SKIP_REACH:peak + SKIP_REACH + 1] = False
    return (metric[side].max() / own, spread[side].max() / own,
            (spread[side] / np.maximum(power[side], 1)).max(), prefix[side].sum())


def main():
    parser = argparse.ArgumentParser(description="Code sidelobes of random signatures.")
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--seed", type=int, default=5601)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    figures = np.array([burst_figures(rng) for _ in range(args.count)])
    names = ["metric / own metric", "spread metric / own metric", "spread metric / window power", "prefix"]
    for column, name in enumerate(names[:3]):
        values = figures[:, column]
        print("%-30s median %.3f  99th percentile %.3f  largest %.3f"
              % (name, np.median(values), np.percentile(values, 99), values.max()))
    print("offsets passing the prefix test: %d" % figures[:, 3].sum())
    print("%d signatures, offsets %d to %d either side of a noiseless burst" % (args.count, SKIP_REACH + 1, REACH))


if __name__ == "__main__":
    main()
