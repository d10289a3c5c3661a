#!/usr/bin/env python3
"""Vectors for the derotate, despread and arithmetic unit benches, from the model."""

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


def random_symbols(rng, count):
    heavy = rng.random() < 0.5
    return [[[random_sample(rng, heavy) for _ in range(N)] for _ in range(CHAINS)] for _ in range(count)]


def write_images(folder, before, after):
    folder.mkdir(parents=True, exist_ok=True)
    for n in range(MAX_STREAMS):
        write_words(folder / f"before{n}.hex", before[n])
        write_words(folder / f"after{n}.hex", after[n])


def despread_case(folder, ltf_count, seed, corrupt):
    """Derotated buffer image before, stream image after, configuration."""
    rng = random.Random(seed)
    derotated = random_symbols(rng, ltf_count)
    csd = [rng.randrange(1024) for _ in range(MAX_STREAMS)]

    before = capture.capture_image(derotated)
    before += [[rng.getrandbits(128) for _ in range(ADDRESSES)] for _ in range(MAX_STREAMS - ltf_count)]
    streams = despread.despread_derotated_trace(derotated, ltf_count, csd)["out"]
    after = capture.stream_image(streams) + before[ltf_count:]

    # A corrupted case changes one buffer word after the model has run, so
    # the bench must report a mismatch.
    if corrupt:
        before[0][37] ^= 1 << 20

    write_images(folder, before, after)
    config = [ltf_count] + csd
    (folder / "config.hex").write_text("".join(f"{value:03x}\n" for value in config))


def derotate_case(folder, ltf_count, seed, corrupt):
    """Captured buffer image before and after derotation in place, phases."""
    rng = random.Random(seed)
    before = [[rng.getrandbits(128) for _ in range(ADDRESSES)] for _ in range(MAX_STREAMS)]
    for n in range(MAX_STREAMS):
        if rng.random() < 0.3:
            heavy_words = capture.capture_image(random_symbols(rng, 1))[0]
            before[n] = heavy_words
    thetas = [0] + [rng.randrange(1024) for _ in range(MAX_STREAMS - 1)]
    after = [list(words) for words in before]
    for n in range(1, ltf_count):
        after[n] = despread.derotate_words(before[n], thetas[n])

    if corrupt:
        before[ltf_count - 1][200] ^= 1 << 77

    write_images(folder, before, after)
    config = [ltf_count] + thetas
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
    for index in range(count):
        phi = rng.randrange(1024)
        extra = 3 * index // count
        if rng.random() < 0.1:
            x = (rng.choice((-131072, 131071, -65536, 65536)), rng.choice((-131072, 131071, 0)))
        else:
            x = (rng.randint(-131072, 131071), rng.randint(-131072, 131071))
        wide = arith.rot(x, phi, 15 + extra)
        if corrupt and len(lines) == count // 2:
            wide = (wide[0] ^ 1, wide[1])
        narrow_x = (arith.to_signed16(x[0]), arith.to_signed16(x[1]))
        narrow = arith.rot(narrow_x, phi, 15)
        fields = [phi, extra, x[0] & 0x3FFFF, x[1] & 0x3FFFF, wide[0] & 0xFFFF, wide[1] & 0xFFFF,
                  narrow[0] & 0xFFFF, narrow[1] & 0xFFFF]
        lines.append(f"{fields[0]:03x} {fields[1]:01x} {fields[2]:05x} {fields[3]:05x} "
                     f"{fields[4]:04x} {fields[5]:04x} {fields[6]:04x} {fields[7]:04x}\n")
    (folder / "rotations.hex").write_text("".join(lines))
    (folder / "count.txt").write_text(f"{count}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=("derotate", "despread", "arith"))
    parser.add_argument("folder", type=Path)
    parser.add_argument("--ltf", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--corrupt", action="store_true")
    args = parser.parse_args()
    if args.kind == "derotate":
        derotate_case(args.folder, args.ltf, args.seed, args.corrupt)
    elif args.kind == "despread":
        despread_case(args.folder, args.ltf, args.seed, args.corrupt)
    else:
        arith_case(args.folder, args.seed, args.count, args.corrupt)


if __name__ == "__main__":
    main()
