#!/usr/bin/env python3
"""Writes the bench vectors in tests/cases from fixed seeds."""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from chest_model import block, casefiles, stimulus  # noqa: E402

STANDARD_CSD = [0, 64, 32, 96]


def random_channel(rng, ltf_count, taps, max_delay, first_delay=0):
    return {(s, c): stimulus.random_taps(rng, taps, max_delay, first_delay)
            for s in range(ltf_count) for c in range(2)}


def flat_channel(ltf_count):
    return {(s, c): [(0, 1.0)] for s in range(ltf_count) for c in range(2)}


def case_ltf(rng, ltf_count):
    taps = random_channel(rng, ltf_count, 3, 12)
    return [stimulus.make_ndp(rng, ltf_count, taps, STANDARD_CSD[:ltf_count], noise=3.0)]


def case_window(rng):
    # Length 1, length 512, and a window that wraps past tap 511 to a tap at delay -3.
    single = stimulus.make_ndp(rng, 2, random_channel(rng, 2, 3, 10), [0, 64], window=(0, 1))
    full = stimulus.make_ndp(rng, 1, random_channel(rng, 1, 4, 20), [0], window=(0, 512))
    wrapped_taps = {(s, c): [(-3, 0.4), (0, 0.8), (5, 0.3j), (10, -0.2)]
                    for s in range(4) for c in range(2)}
    wrapped = stimulus.make_ndp(rng, 4, wrapped_taps, STANDARD_CSD, window=(505, 24))
    return [single, full, wrapped]


def case_twotap(rng):
    taps = {(0, 0): [(0, 0.8), (3, 0.5j)], (0, 1): [(0, -0.6j), (3, 0.7)]}
    return [stimulus.make_ndp(rng, 1, taps, [0], noise=2.0, window=(0, 16))]


def case_flat(rng):
    return [stimulus.make_ndp(rng, 4, flat_channel(4), STANDARD_CSD, noise=0.0)]


def case_streams(rng):
    taps = {}
    for s in range(4):
        for c in range(2):
            taps[(s, c)] = stimulus.random_taps(rng, 2 + s, 3 + 3 * s)
    return [stimulus.make_ndp(rng, 4, taps, STANDARD_CSD, noise=2.0)]


def case_workload(rng):
    # Noise up to a few hundred LSB and long windows fill every tap, and one
    # NDP at three times full scale clips the input and saturates the rotators.
    counts = [1, 2, 4, 4, 2, 1]
    rng.shuffle(counts)
    hot = int(rng.integers(len(counts)))
    ndps = []
    for index, ltf_count in enumerate(counts):
        taps = random_channel(rng, ltf_count, int(rng.integers(1, 5)), int(rng.integers(4, 40)),
                              first_delay=int(rng.integers(-4, 4)))
        csd = [int(value) for value in rng.integers(0, 1024, ltf_count)]
        margin = int(rng.choice([0, 4, 20, 100, 250]))
        start, length = stimulus.covering_window(taps, margin)
        amplitude = 100000.0 if index == hot else float(rng.uniform(1500, 12000))
        noise = float(np.exp(rng.uniform(np.log(0.5), np.log(300))))
        ndps.append(stimulus.make_ndp(rng, ltf_count, taps, csd, amplitude=amplitude,
                                      noise=noise, window=(start, length)))
    return ndps


CASES = {
    "ltf1": (101, lambda rng: case_ltf(rng, 1)),
    "ltf2": (102, lambda rng: case_ltf(rng, 2)),
    "ltf4": (104, lambda rng: case_ltf(rng, 4)),
    "window": (201, case_window),
    "twotap": (301, case_twotap),
    "flat": (401, case_flat),
    "streams": (501, case_streams),
    "workload": (601, case_workload),
}


def build(name):
    seed, make = CASES[name]
    rng = np.random.default_rng(seed)
    return [(ndp.config, ndp.beats, block.run_ndp(ndp.config, ndp.beats)) for ndp in make(rng)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    for name in args.cases:
        if name not in CASES:
            parser.error(f"unknown case {name}")
        ndps = build(name)
        casefiles.write_case(os.path.join(args.out, name), ndps)
        print(f"{name}: {len(ndps)} NDPs")


if __name__ == "__main__":
    main()
