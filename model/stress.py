#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stress.py
# Random scenes against the detection's known faults
# ----------------------------------------------------------------------------

import argparse
import os
import sys
import time
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import params as p  # noqa: E402
from make_cases import (TIME_TOLERANCE, handled, owner_head, referenced, refined_time,  # noqa: E402
                        signature_bits, synthesize)
from receiver import Receiver  # noqa: E402

HEAD        = 2 * p.EPOCH
FIRST       = HEAD + p.FIRST_OFFSET
LAST        = HEAD + p.LAST_OFFSET
MAX_DOPPLER = 40e3
MAX_JOBS    = 4

# ----------------------------------------------------------------------------
# Scenes
# ----------------------------------------------------------------------------
# A burst is (first-chip time, Doppler in Hz, complex chip amplitude at the
# sample floor(time)), rounded as printed.


def random_burst(rng, time, magnitude):
    amplitude = magnitude * np.exp(1j * rng.uniform(-np.pi, np.pi))
    return (round(time, 3), float(round(rng.uniform(-MAX_DOPPLER, MAX_DOPPLER))),
            complex(round(amplitude.real, 1), round(amplitude.imag, 1)))


def weaker(magnitude, rng, low_db, high_db):
    return magnitude * 10.0 ** (-rng.uniform(low_db, high_db) / 20.0)


def pairs_scene(rng):
    # The weaker burst's 264 samples from floor(T)-4 end 10 to 250 samples
    # before the strong burst's first chip
    strong_time = LAST + rng.uniform(20.0, 150.0)
    strong = rng.uniform(4000.0, 8000.0)
    weak_time = strong_time - 260.0 - rng.uniform(10.0, 250.0)
    bursts = [random_burst(rng, weak_time, weaker(strong, rng, 9.5, 14.0)),
              random_burst(rng, strong_time, strong)]
    return {"bursts": bursts, "noise": 30.0, "limits": [p.ROUND_MAX], "watch": [bursts[0][0]]}


def masked_scene(rng):
    # A weaker burst whose first chip lies 20 to 250 chips before that of a
    # strong burst 20 to 150 chips beyond the last offset, so that its
    # window holds the strong burst's first chips
    strong_time = LAST + rng.uniform(20.0, 150.0)
    strong = rng.uniform(3000.0, 9000.0)
    weak_time = strong_time - rng.uniform(20.0, 250.0)
    bursts = [random_burst(rng, weak_time, weaker(strong, rng, 10.0, 16.0)),
              random_burst(rng, strong_time, strong)]
    return {"bursts": bursts, "noise": 30.0, "limits": [p.ROUND_MAX], "watch": [bursts[0][0]]}


def beyond_scene(rng):
    strong_time = LAST + rng.uniform(0.5, 230.0)
    strong = rng.uniform(3000.0, 9000.0)
    weak_time = rng.uniform(FIRST + 1.0, LAST - 1.0)
    bursts = [random_burst(rng, strong_time, strong),
              random_burst(rng, weak_time, weaker(strong, rng, 10.0, 16.0))]
    return {"bursts": bursts, "noise": 30.0, "limits": [1, p.ROUND_MAX], "watch": [burst[0] for burst in bursts]}


def overlap_scene(rng):
    first_time = rng.uniform(HEAD - 1600.0, HEAD - 1200.0)
    bursts = [random_burst(rng, first_time, rng.uniform(1000.0, 4000.0)),
              random_burst(rng, first_time + rng.uniform(20.0, 200.0), rng.uniform(1000.0, 4000.0))]
    return {"bursts": bursts, "noise": 20.0, "limits": [p.ROUND_MAX], "watch": []}


def near_scene(weaker_db):
    # A weaker burst 6 to 250 chips either side of a stronger one, both in range
    def scene(rng):
        strong_time = rng.uniform(HEAD - 1700.0, HEAD - 700.0)
        strong = rng.uniform(3000.0, 9000.0)
        weak_time = strong_time + rng.choice([-1.0, 1.0]) * rng.uniform(6.0, 250.0)
        bursts = [random_burst(rng, strong_time, strong),
                  random_burst(rng, weak_time, strong * 10.0 ** (-weaker_db / 20.0))]
        return {"bursts": bursts, "noise": 30.0, "limits": [p.ROUND_MAX], "watch": [bursts[1][0]]}
    return scene


def alone_scene(low, high):
    # A strong burst alone, low to high chips beyond the last offset
    def scene(rng):
        bursts = [random_burst(rng, LAST + rng.uniform(low, high), rng.uniform(3000.0, 9000.0))]
        return {"bursts": bursts, "noise": 30.0, "limits": [p.ROUND_MAX], "watch": []}
    return scene


# name: (scene, seed, default count, findings counted)
FAMILIES = {
    "pairs":   (pairs_scene, 5101, 120, [("missed", "weaker burst never reported")]),
    "masked":  (masked_scene, 5151, 120, [("missed", "weaker burst never reported"), ("false", "false report")]),
    "beyond":  (beyond_scene, 5201, 120, [("false", "false report"), ("missed", "burst never reported")]),
    "overlap": (overlap_scene, 5301, 120, [("false", "false report")]),
    "near18":  (near_scene(18.0), 5401, 30, [("missed", "weaker burst never reported"), ("false", "false report")]),
    "near24":  (near_scene(24.0), 5402, 30, [("missed", "weaker burst never reported"), ("false", "false report")]),
    "near28":  (near_scene(28.0), 5403, 30, [("missed", "weaker burst never reported"), ("false", "false report")]),
    "edge":    (alone_scene(0.5, 3.0), 5501, 60, [("false", "false report")]),
    "far":     (alone_scene(3.0, 230.0), 5502, 60, [("false", "false report")]),
}

# ----------------------------------------------------------------------------
# One scene
# ----------------------------------------------------------------------------


# The receiver runs up to the epoch that owns the last burst, as a case of
# make_cases.py does, so a failing scene's bursts, noise, signature words and
# noise seed reproduce it exactly as a case.


def run_scene(task):
    family, index = task
    scene_function, seed = FAMILIES[family][:2]
    rng = np.random.default_rng([seed, index])
    scene = scene_function(rng)
    scene["words"] = [int(word) for word in rng.integers(0, 1 << 32, 8)]
    scene["seed"] = seed * 10000 + index
    scene["index"] = index

    sig_bits = signature_bits(scene["words"])
    bursts = [referenced(*burst) for burst in scene["bursts"]]
    times = [burst[0] for burst in bursts]
    samples = synthesize(sig_bits, bursts, max(owner_head(t) for t in times), scene["noise"],
                         scene["seed"], "regenerator")

    # Per round limit: handled times far from every burst, and watched bursts never reported
    scene["false"] = {}
    scene["missed"] = {}
    for limit in scene["limits"]:
        result = Receiver(sig_bits, round_limit=limit).run(samples)
        found = [refined_time(entry) for entry in result.rounds if handled(entry)]
        scene["false"][limit] = [t for t in found
                                 if all(abs(t - burst) > TIME_TOLERANCE for burst in times)]
        scene["missed"][limit] = [burst for burst in scene["watch"]
                                  if all(abs(t - burst) > TIME_TOLERANCE for t in found)]
    return scene


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------


def failed(family, scene):
    return any(scene[kind][limit] for kind, _ in FAMILIES[family][3] for limit in scene["limits"])


def describe(family, scene):
    bursts = ", ".join("(%.3f, %+.0f Hz, %.1f%+.1fj)" % (t, hz, a.real, a.imag) for t, hz, a in scene["bursts"])
    findings = []
    for limit in scene["limits"]:
        for kind, _ in FAMILIES[family][3]:
            findings += ["ROUND_LIMIT %d %s %.3f" % (limit, kind, t) for t in scene[kind][limit]]
    return ("  %s %d: noise %.0f, seed %d, SIG %s, bursts %s: %s"
            % (family, scene["index"], scene["noise"], scene["seed"],
               " ".join("%08x" % word for word in scene["words"]), bursts, "; ".join(findings)))


def summary(family, scenes, seconds):
    limits = scenes[0]["limits"]
    parts = []
    for limit in limits:
        counts = ", ".join("%s in %d" % (text, sum(1 for scene in scenes if scene[kind][limit]))
                           for kind, text in FAMILIES[family][3])
        label = "ROUND_LIMIT %d: " % limit if len(limits) > 1 else ""
        parts.append("%s%s of %d scenes" % (label, counts, len(scenes)))
    return "%-8s %s (%.1f s)" % (family, "; ".join(parts), seconds)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Count detection faults over random scenes.")
    parser.add_argument("--family", nargs="*", default=list(FAMILIES), choices=list(FAMILIES))
    parser.add_argument("--count", type=int, help="scenes per family, instead of each family's default")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS, help="processes, at most %d" % MAX_JOBS)
    args = parser.parse_args()
    jobs = max(1, min(MAX_JOBS, args.jobs))

    failures = []
    with Pool(jobs) as pool:
        for family in args.family:
            count = args.count if args.count is not None else FAMILIES[family][2]
            start = time.time()
            scenes = pool.map(run_scene, [(family, index) for index in range(count)], chunksize=1)
            print(summary(family, scenes, time.time() - start), flush=True)
            failures += [describe(family, scene) for scene in scenes if failed(family, scene)]

    print()
    print("Failing scenes (bursts as first-chip time, Doppler, chip amplitude at floor(T)):")
    for line in failures:
        print(line)


if __name__ == "__main__":
    main()
