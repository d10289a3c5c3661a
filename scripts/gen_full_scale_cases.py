"""Writes the full-scale flag's bench vectors in tests/cases."""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from chest_model import block, casefiles, readout, stimulus  # noqa: E402
from gen_cases import STANDARD_CSD, random_channel  # noqa: E402

if not hasattr(readout, "full_scale"):
    sys.exit("gen_full_scale_cases: the model has no full-scale flag")


FULL_SCALE = (32767, -32768)


def output_values(beats):
    values = []
    for tdata, _ in beats:
        for index in range(16):
            value = (tdata >> (16 * index)) & 0xFFFF
            values.append(value - 65536 if value & 0x8000 else value)
    return values


def extremes(ndp):
    values = output_values(block.run_ndp(ndp.config, ndp.beats))
    return 32767 in values, -32768 in values, values


def stream_extremes(ndp):
    streams = stimulus.output_streams(block.run_ndp(ndp.config, ndp.beats), ndp.config.ltf_count)
    parts = np.concatenate([streams.real[..., None], streams.imag[..., None]], axis=-1)
    return [bool(np.any((parts[s] == 32767) | (parts[s] == -32768))) for s in range(ndp.config.ltf_count)]


def first_full_scale(seed, ltf_count):
    """An NDP within 300 LSB of the smallest amplitude that reaches full scale."""
    def make(amplitude):
        rng = np.random.default_rng(seed)
        taps = random_channel(rng, ltf_count, 3, 12)
        return stimulus.make_ndp(rng, ltf_count, taps, STANDARD_CSD[:ltf_count], amplitude=amplitude, noise=3.0)

    low_amplitude, high_amplitude = 15000.0, 150000.0
    for _ in range(9):
        amplitude = (low_amplitude + high_amplitude) / 2
        high, low, _ = extremes(make(amplitude))
        if high or low:
            high_amplitude = amplitude
        else:
            low_amplitude = amplitude
    ndp = make(high_amplitude)
    high, low, _ = extremes(ndp)
    if not (high or low):
        return None, False, False
    return ndp, high, low


def one_sided(seed, ltf_count, sign):
    # Just above the threshold an NDP mostly reaches one end of the scale alone,
    # and we keep the first seed that reaches the wanted end.
    for attempt in range(40):
        ndp, high, low = first_full_scale(seed + 1000 * attempt, ltf_count)
        if ndp is not None and (high, low) == (sign > 0, sign < 0):
            return ndp
    raise RuntimeError(f"no one-sided NDP at LTF count {ltf_count}")


def last_stream_hot(seed):
    # Stream 3 alone reaches full scale, chain 1 of it also at tones 508 to 511.
    # That word is the last one read from macro 3, and the macro's read data
    # keeps it under a later NDP of fewer streams, which must not count it.
    def make(amplitude):
        rng = np.random.default_rng(seed)
        taps = random_channel(rng, 4, 3, 12)
        for key in taps:
            taps[key] = [(delay, 0.3 * gain) for delay, gain in taps[key]]
        taps[(3, 1)] = [(0, 0.6), (1, 0.5), (2, 0.4)]
        return stimulus.make_ndp(rng, 4, taps, STANDARD_CSD, amplitude=amplitude, noise=3.0,
                                 common_phase=np.zeros(4))

    for amplitude in np.arange(10000.0, 60000.0, 2000.0):
        ndp = make(amplitude)
        streams = stimulus.output_streams(block.run_ndp(ndp.config, ndp.beats), 4)
        last_word = streams[3, 1, 508:512]
        if stream_extremes(ndp) == [False, False, False, True] and np.any(
                np.isin(last_word.real, FULL_SCALE) | np.isin(last_word.imag, FULL_SCALE)):
            return ndp
    raise RuntimeError("no NDP with stream 3 alone at full scale in its last word")


def just_below(seed, ltf_count, sign):
    # Bisect the amplitude until the largest value on one side is one LSB short
    # of full scale (+32766 or -32767) and nothing reaches it.
    target = 32766 if sign > 0 else 32767

    def make(seed_used, amplitude):
        rng = np.random.default_rng(seed_used)
        taps = random_channel(rng, ltf_count, 3, 12)
        return stimulus.make_ndp(rng, ltf_count, taps, STANDARD_CSD[:ltf_count], amplitude=amplitude, noise=3.0)

    for attempt in range(20):
        low_amplitude, high_amplitude = 15000.0, 150000.0
        for _ in range(30):
            amplitude = (low_amplitude + high_amplitude) / 2
            ndp = make(seed + 1000 * attempt, amplitude)
            high, low, values = extremes(ndp)
            peak = max(values) if sign > 0 else -min(values)
            if not high and not low and peak == target:
                return ndp
            if high or low or peak > target:
                high_amplitude = amplitude
            else:
                low_amplitude = amplitude
    raise RuntimeError(f"no NDP just below full scale at LTF count {ltf_count}")


def case_full_scale():
    return [one_sided(701, 1, -1), one_sided(702, 1, 1), one_sided(703, 2, -1), one_sided(704, 2, 1),
            one_sided(705, 4, 1), last_stream_hot(721)]


def case_near_full_scale():
    return [just_below(711, 1, 1), just_below(712, 1, -1), just_below(713, 2, 1), just_below(714, 4, -1)]


CASES = {
    "full_scale": (case_full_scale, [1, 1, 1, 1, 1, 1]),
    "near_full_scale": (case_near_full_scale, [0, 0, 0, 0]),
}


def build(name):
    make, flags = CASES[name]
    ndps = [(ndp.config, ndp.beats, block.run_ndp(ndp.config, ndp.beats)) for ndp in make()]
    found = [readout.full_scale(out) for _, _, out in ndps]
    if found != flags:
        raise RuntimeError(f"{name}: full-scale flags {found}, intended {flags}")
    return ndps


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
