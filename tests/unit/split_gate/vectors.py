#!/usr/bin/env python3
"""Vectors of the split gate bench: an NDP broken by a format error, then a good NDP from the model."""

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from chest_model import block, casefiles, readout  # noqa: E402
from chest_model.constants import N  # noqa: E402

TLAST_BIT = 66
TUSER_SHIFT = 64


def break_beat(beat, kind):
    """The beat with a wrong symbol index or an early tlast."""
    if kind == "index":
        tuser = (beat >> TUSER_SHIFT) & 3
        return (beat & ~(3 << TUSER_SHIFT)) | (((tuser + 1) & 3) << TUSER_SHIFT)
    if kind == "tlast":
        return beat | (1 << TLAST_BIT)
    raise ValueError(f"unknown error kind {kind}")


def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path)
    parser.add_argument("--broken", default="ltf4", help="case whose first NDP gets the format error")
    parser.add_argument("--good", default="streams", help="case whose first NDP follows the error")
    parser.add_argument("--symbol", type=int, default=2, help="symbol of the bad beat")
    parser.add_argument("--tone", type=int, default=200, help="tone of the bad beat")
    parser.add_argument("--kind", choices=("index", "tlast"), default="index")
    parser.add_argument("--corrupt", action="store_true", help="flip one bit of expected beat 300")
    args = parser.parse_args()

    broken_config, broken_beats, _ = casefiles.read_case(ROOT / "tests" / "cases" / args.broken)[0]
    good_config, good_beats, good_case_out = casefiles.read_case(ROOT / "tests" / "cases" / args.good)[0]

    if not 0 < args.symbol < broken_config.ltf_count or not 0 <= args.tone < N - 1:
        print(f"FAIL: symbol {args.symbol}, tone {args.tone} is not inside NDP of LTF count {broken_config.ltf_count}")
        return 1
    bad = args.symbol * N + args.tone
    beats = list(broken_beats)
    beats[bad] = break_beat(beats[bad], args.kind)

    # The good NDP's expected beats come from the model; the case's own file
    # must agree with it, or the model and the cases have drifted apart.
    trace = block.run_ndp_trace(good_config, good_beats)
    expected = [casefiles.output_word(tdata, tlast) for tdata, tlast in trace["beats"]]
    if expected != good_case_out:
        print(f"FAIL: the model's output differs from case {args.good}")
        return 1

    # A corrupted expected beat must make the bench fail
    if args.corrupt:
        expected[300] ^= 1 << 17

    # Capture takes every beat before the bad one; the bad one and the rest
    # of the broken NDP are discarded.
    discards = len(beats) - bad

    args.out.mkdir(parents=True, exist_ok=True)
    write_lines(args.out / "beats.hex", beats + list(good_beats), casefiles.IN_DIGITS)
    write_lines(args.out / "config.hex", broken_config.ndp_words(len(beats)) + good_config.ndp_words(len(good_beats)),
                casefiles.WORD_DIGITS)
    write_lines(args.out / "expected.hex", expected, casefiles.OUT_DIGITS)
    write_lines(args.out / "plan.hex", [len(beats), len(good_beats), bad, discards, trace["full_scale"]],
                casefiles.WORD_DIGITS)
    print(f"{args.broken} with a bad {args.kind} at symbol {args.symbol} tone {args.tone} (beat {bad}), "
          f"{discards} beats to discard, then {args.good}, full scale {trace['full_scale']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
