#!/usr/bin/env python3
"""Vectors for the despread and arithmetic unit benches, from the model."""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from chest_model import arith, capture, despread  # noqa: E402
from chest_model.constants import ADDRESSES, CHAINS, MAX_STREAMS, N  # noqa: E402

EXTREMES = (-32768, -32767, 32767, 0, -1, 1)


def random_sample(rng, heavy):
    if rng.random() < 0.02:
        return rng.choice(EXTREMES), rng.choice(EXTREMES)
    span = 32767 if heavy else 6000
    return rng.randint(-span - 1, span), rng.randint(-span - 1, span)


def write_words(path, words):
    path.write_text("".join(f"{word:032x}\n" for word in words))


def despread_case(folder, ltf_count, seed, corrupt):
    """Buffer image before and after, configuration, for one LTF count."""
    rng = random.Random(seed)
    heavy = rng.random() < 0.5
    captured = [[[random_sample(rng, heavy) for _ in range(N)] for _ in range(CHAINS)]
                for _ in range(ltf_count)]
    thetas = [rng.randrange(1024) for _ in range(MAX_STREAMS)]
    csd = [rng.randrange(1024) for _ in range(MAX_STREAMS)]

    before = capture.capture_image(captured)
    before += [[rng.getrandbits(128) for _ in range(ADDRESSES)] for _ in range(MAX_STREAMS - ltf_count)]
    streams = despread.despread(captured, ltf_count, thetas, csd)
    after = capture.stream_image(streams) + before[ltf_count:]

    # A corrupted case changes one captured word after the model has run, so
    # the bench must report a mismatch.
    if corrupt:
        before[0][37] ^= 1 << 20

    folder.mkdir(parents=True, exist_ok=True)
    for n in range(MAX_STREAMS):
        write_words(folder / f"before{n}.hex", before[n])
        write_words(folder / f"after{n}.hex", after[n])
    config = [ltf_count] + thetas + csd
    (folder / "config.hex").write_text("".join(f"{value:03x}\n" for value in config))


def arith_case(folder, seed, count, corrupt):
    """Phase table for every phase and rotations of random samples."""
    rng = random.Random(seed)
    folder.mkdir(parents=True, exist_ok=True)
    lines = []
    for phi in range(1024):
        c, s = arith.table(phi)
        lines.append(f"{phi:03x} {c & 0xFFFF:04x} {s & 0xFFFF:04x}\n")
    (folder / "table.hex").write_text("".join(lines))

    lines = []
    for _ in range(count):
        phi = rng.randrange(1024)
        extra = rng.randrange(3)
        if rng.random() < 0.1:
            x = (rng.choice((-262144, 262143, -131072, 131072)), rng.choice((-262144, 262143, 0)))
        else:
            x = (rng.randint(-131072, 131072), rng.randint(-131072, 131072))
        wide = arith.rot(x, phi, 15 + extra)
        if corrupt and len(lines) == count // 2:
            wide = (wide[0] ^ 1, wide[1])
        narrow_x = (arith.to_signed16(x[0]), arith.to_signed16(x[1]))
        narrow = arith.rot(narrow_x, phi, 15)
        fields = [phi, extra, x[0] & 0x7FFFF, x[1] & 0x7FFFF, wide[0] & 0xFFFF, wide[1] & 0xFFFF,
                  narrow[0] & 0xFFFF, narrow[1] & 0xFFFF]
        lines.append(f"{fields[0]:03x} {fields[1]:01x} {fields[2]:05x} {fields[3]:05x} "
                     f"{fields[4]:04x} {fields[5]:04x} {fields[6]:04x} {fields[7]:04x}\n")
    (folder / "rotations.hex").write_text("".join(lines))
    (folder / "count.txt").write_text(f"{count}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=("despread", "arith"))
    parser.add_argument("folder", type=Path)
    parser.add_argument("--ltf", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--corrupt", action="store_true")
    args = parser.parse_args()
    if args.kind == "despread":
        despread_case(args.folder, args.ltf, args.seed, args.corrupt)
    else:
        arith_case(args.folder, args.seed, args.count, args.corrupt)


if __name__ == "__main__":
    main()
