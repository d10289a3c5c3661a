#!/usr/bin/env python3
"""Vectors for the lane unit benches, from the bit-exact model."""

import argparse
import cmath
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from chest_model.arith import pack  # noqa: E402
from chest_model.dft import dft16, dft32  # noqa: E402
from chest_model.lane import denoise  # noqa: E402

# Engine timing: first output this many cycles after the first input
LATENCY_32 = 17
LATENCY_16 = 19
EVEN_FIRST = (0, 2, 4, 6, 1, 3, 5, 7)
REVERSED_PAIR = (0, 2, 1, 3)
EIGHT_ORDER = (0, 2, 1, 3, 4, 6, 5, 7)
SCALE_CODE = {15: 0, 19: 1, 20: 2}


def random_sample(rng, style):
    if style == "full":
        return rng.randint(-32768, 32767), rng.randint(-32768, 32767)
    if style == "edge":
        return rng.choice((-32768, 32767)), rng.choice((-32768, 32767))
    if style == "small":
        return rng.randint(-300, 300), rng.randint(-300, 300)
    return rng.randint(-4096, 4095), rng.randint(-4096, 4095)


def channel_vector(rng):
    """Tones of a few delay taps, as despread leaves them."""
    taps = [(rng.randrange(40), rng.uniform(2000, 9000), rng.uniform(0, 2 * cmath.pi)) for _ in range(3)]
    vector = []
    for k in range(512):
        value = sum(a * cmath.exp(1j * (phase - 2 * cmath.pi * k * delay / 512)) for delay, a, phase in taps)
        value += complex(rng.gauss(0, 200), rng.gauss(0, 200))
        vector.append((max(-32768, min(32767, round(value.real))), max(-32768, min(32767, round(value.imag)))))
    return vector


def lanes_word(samples):
    """Four samples as 8 x 16 bits: lane 3 imag first, lane 0 real last."""
    text = ""
    for re, im in reversed(samples):
        text += f"{im & 0xFFFF:04x}{re & 0xFFFF:04x}"
    return text


def engine_case(rng, sixteen, sigma, scale, styles):
    """Returns (input lines, expected lines, configuration) of one engine run."""
    inputs = []
    expected = {}
    latency = LATENCY_16 if sixteen else LATENCY_32
    for block, style in enumerate(styles):
        base = 16 * block if sixteen else 8 * block
        if sixteen:
            transforms = [[random_sample(rng, style) for _ in range(16)] for _ in range(4)]
            results = [dft16(x, sigma, scale) for x in transforms]
            for a in range(4):
                for slot in range(4):
                    inputs.append([transforms[slot][4 * a + b] for b in range(4)])
            for p in range(16):
                c = REVERSED_PAIR[p >> 2]
                slot = p & 3
                expected[base + p + latency] = [results[slot][c + 4 * d] for d in range(4)]
        else:
            x = [random_sample(rng, style) for _ in range(32)]
            y = dft32(x, sigma, scale)
            for a in EVEN_FIRST:
                inputs.append([x[4 * a + b] for b in range(4)])
            for p in range(8):
                c = EIGHT_ORDER[p]
                expected[base + p + latency] = [y[c + 8 * d] for d in range(4)]
    total = len(inputs) + latency + 2
    in_lines = []
    out_lines = []
    for t in range(total):
        start = 1 if t == 0 else 0
        samples = inputs[t] if t < len(inputs) else [(0, 0)] * 4
        in_lines.append(f"{start:x}" + lanes_word(samples))
        if t in expected:
            out_lines.append("1" + lanes_word(expected[t]))
        else:
            out_lines.append("0" + "0" * 32)
    config = f"{int(sixteen):x}{int(sigma < 0):x}{SCALE_CODE[scale]:x}{total:04x}"
    return in_lines, out_lines, config


ENGINE_CASES = {
    "engine32_inverse": (False, 1, 20),
    "engine32_forward": (False, -1, 15),
    "engine16_inverse": (True, 1, 19),
    "engine16_forward": (True, -1, 15),
}
STYLES = ("full", "edge", "small", "mid")


def write_engine(folder, rng, blocks, corrupt):
    for name, (sixteen, sigma, scale) in ENGINE_CASES.items():
        styles = [STYLES[i % len(STYLES)] for i in range(blocks)]
        in_lines, out_lines, config = engine_case(rng, sixteen, sigma, scale, styles)
        if corrupt:
            first = next(t for t, line in enumerate(out_lines) if line[0] == "1")
            line = out_lines[first]
            out_lines[first] = line[:-1] + f"{int(line[-1], 16) ^ 1:x}"
        (folder / f"{name}_in.hex").write_text("\n".join(in_lines) + "\n")
        (folder / f"{name}_out.hex").write_text("\n".join(out_lines) + "\n")
        (folder / f"{name}_cfg.hex").write_text(config + "\n")


def stream_words(vectors):
    """Stream layout: address 2j + c holds tones 4j to 4j + 3 of chain c."""
    return [vectors[chain][4 * j:4 * j + 4] for j in range(128) for chain in range(2)]


def write_lane(folder, rng, ltf_count, start, length, corrupt):
    """Stream macro contents before and after the lanes ran."""
    before = []
    after = []
    for s in range(4):
        if s == 0:
            vectors = [channel_vector(rng) for _ in range(2)]
        else:
            style = "mid" if s % 2 else "full"
            vectors = [[random_sample(rng, style) for _ in range(512)] for _ in range(2)]
        before.append(stream_words(vectors))
        if s < ltf_count:
            after.append(stream_words([denoise(vector, start, length) for vector in vectors]))
        else:
            after.append(stream_words(vectors))
    if corrupt:
        re, im = after[0][5][2]
        after[0][5][2] = (re ^ 1, im)
    lines_before = [word_hex(words) for stream in before for words in stream]
    lines_after = [word_hex(words) for stream in after for words in stream]
    (folder / "lane_before.hex").write_text("\n".join(lines_before) + "\n")
    (folder / "lane_after.hex").write_text("\n".join(lines_after) + "\n")
    (folder / "lane_cfg.hex").write_text(f"{ltf_count:x}{start:03x}{length:03x}\n")


def word_hex(samples):
    value = 0
    for t, sample in enumerate(samples):
        value |= pack(sample) << (32 * t)
    return f"{value:032x}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", type=int, default=16)
    parser.add_argument("--ltf", type=int, default=4)
    parser.add_argument("--start", type=int, default=None)
    parser.add_argument("--length", type=int, default=None)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit")
    parser.add_argument("--lane-only", action="store_true")
    args = parser.parse_args()
    args.folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)
    if not args.lane_only:
        write_engine(args.folder, rng, args.blocks, args.corrupt)
    start = rng.randrange(512) if args.start is None else args.start
    length = rng.randint(1, 512) if args.length is None else args.length
    write_lane(args.folder, rng, args.ltf, start, length, args.corrupt)


if __name__ == "__main__":
    main()
