"""Vectors for the capture, phase and readout unit benches, from the model."""

import os
import random
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from chest_model import capture, phase, readout, stimulus  # noqa: E402
from chest_model.capture import decode_beat, encode_beat, join_beat  # noqa: E402
from chest_model.constants import ADDRESSES, CHAINS, N, PILOTS  # noqa: E402

GOOD = 0
FORMAT = 1


def write_hex(folder, name, values, digits):
    with open(os.path.join(folder, name), "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def random_sample(rng):
    pick = rng.random()
    if pick < 0.02:
        return -32768
    if pick < 0.03:
        return 32767
    return rng.randint(-32768, 32767)


def random_tdata(rng):
    samples = [(random_sample(rng), random_sample(rng)) for _ in range(CHAINS)]
    return join_beat(samples)


def random_symbols(rng, ltf_count):
    return [[random_tdata(rng) for _ in range(N)] for _ in range(ltf_count)]


def channel_symbols(seed, ltf_count):
    """Symbols of a received NDP through a random channel, and its sign table."""
    generator = np.random.default_rng(seed)
    taps = {(s, c): stimulus.random_taps(generator, 3, 12)
            for s in range(ltf_count) for c in range(CHAINS)}
    ndp = stimulus.make_ndp(generator, ltf_count, taps, [8 * s for s in range(ltf_count)])
    symbols = [[0] * N for _ in range(ltf_count)]
    for index, word in enumerate(ndp.beats):
        tdata, _, _ = decode_beat(word)
        symbols[index // N][index % N] = tdata
    return symbols, ndp.config.sign_table


def beats_of(symbols):
    return [(tdata, n, int(k == N - 1))
            for n, tones in enumerate(symbols) for k, tdata in enumerate(tones)]


def protocol(beats, arms):
    """Reference of the input rules: outcome and captured symbols of each arm.

    A beat starts an NDP when its symbol index is 0 and it is the first beat
    or follows a consumed tlast beat. A mismatching beat that starts an NDP
    stays in the input stage, unless it was to be the first beat of the
    capture, in which case it is discarded.
    """
    position = 0
    after_last = True
    discards = 0
    results = []

    def starts(beat):
        return beat[1] == 0 and after_last

    for ltf_count in arms:
        while position < len(beats) and not starts(beats[position]):
            after_last = bool(beats[position][2])
            discards += 1
            position += 1
        symbols = [[0] * N for _ in range(ltf_count)]
        taken = 0
        outcome = None
        while outcome is None:
            if position == len(beats):
                raise ValueError("stream ends inside a capture")
            beat = beats[position]
            n, k = divmod(taken, N)
            if beat[1] == n and bool(beat[2]) == (k == N - 1):
                symbols[n][k] = beat[0]
                after_last = bool(beat[2])
                position += 1
                taken += 1
                if taken == ltf_count * N:
                    outcome = GOOD
            else:
                outcome = FORMAT
                if not (taken > 0 and starts(beat)):
                    after_last = bool(beat[2])
                    discards += 1
                    position += 1
        results.append((ltf_count, outcome, symbols if outcome == GOOD else None))

    while position < len(beats) and not starts(beats[position]):
        after_last = bool(beats[position][2])
        discards += 1
        position += 1
    return results, discards, position


def capture_scenario(rng):
    """One stream with good NDPs and every format fault, and the arms that meet it."""
    stream = []
    arms = []
    tags = []

    signs = []

    def ndp(symbols):
        stream.extend(beats_of(symbols))

    def arm(ltf_count, tag, sign_table=None):
        arms.append(ltf_count)
        tags.append(tag)
        signs.append(rng.getrandbits(N) if sign_table is None else sign_table)

    # Junk after reset
    stream.extend([(random_tdata(rng), 1, 0) for _ in range(3)])
    stream.extend([(random_tdata(rng), 0, 0) for _ in range(2)])
    stream.append((random_tdata(rng), 3, 1))

    # Good NDPs of every LTF count
    for ltf_count in (4, 2, 1):
        ndp(random_symbols(rng, ltf_count))
        arm(ltf_count, f"good ltf {ltf_count}")

    # Wrong symbol index on a whole symbol
    symbols = random_symbols(rng, 2)
    faulty = beats_of(symbols)
    faulty[N:] = [(tdata, 2, tlast) for tdata, _, tlast in faulty[N:]]
    stream.extend(faulty)
    arm(2, "wrong index, symbol 1")
    ndp(random_symbols(rng, 2))
    arm(2, "good after wrong index")

    # Wrong symbol index in mid-symbol
    faulty = beats_of(random_symbols(rng, 4))
    tdata, _, tlast = faulty[2 * N + 300]
    faulty[2 * N + 300] = (tdata, 3, tlast)
    stream.extend(faulty)
    arm(4, "wrong index, symbol 2 tone 300")
    ndp(random_symbols(rng, 4))
    arm(4, "good after mid-symbol fault")

    # Early tlast, after which the next tone starts an NDP and fails in turn
    faulty = beats_of(random_symbols(rng, 2))
    tdata, tuser, _ = faulty[100]
    faulty[100] = (tdata, tuser, 1)
    stream.extend(faulty)
    arm(2, "early tlast")
    arm(2, "re-aligned on the tone after the early tlast")
    ndp(random_symbols(rng, 2))
    arm(2, "good after early tlast")

    # Missing tlast, which costs the next NDP to alignment
    faulty = beats_of(random_symbols(rng, 1))
    tdata, tuser, _ = faulty[N - 1]
    faulty[N - 1] = (tdata, tuser, 0)
    stream.extend(faulty)
    arm(1, "missing tlast")
    ndp(random_symbols(rng, 1))
    ndp(random_symbols(rng, 1))
    arm(1, "good after missing tlast")

    # Extra symbols
    ndp(random_symbols(rng, 4))
    arm(2, "extra symbols")

    # Kept beat: two symbols where four were armed
    ndp(random_symbols(rng, 2))
    arm(4, "short NDP, next start kept")
    symbols, sign_table = channel_symbols(rng.randint(0, 1 << 30), 4)
    ndp(symbols)
    arm(4, "good from the kept beat", sign_table)

    # A first beat with tlast
    stream.append((random_tdata(rng), 0, 1))
    arm(1, "tlast on the first beat")
    ndp(random_symbols(rng, 1))
    arm(1, "good after a one-beat NDP")

    # Channel NDPs for the phases
    for ltf_count in (2, 4, 4):
        symbols, sign_table = channel_symbols(rng.randint(0, 1 << 30), ltf_count)
        ndp(symbols)
        arm(ltf_count, f"channel ltf {ltf_count}", sign_table)

    # A start that is never armed
    stream.append((random_tdata(rng), 0, 0))
    stream.append((random_tdata(rng), 0, 0))
    return stream, arms, tags, signs


def write_capture(folder, rng):
    stream, arms, tags, signs = capture_scenario(rng)
    results, discards, held = protocol(stream, arms)
    expected = {
        "good ltf 4": GOOD, "wrong index, symbol 1": FORMAT, "good after wrong index": GOOD,
        "early tlast": FORMAT, "re-aligned on the tone after the early tlast": FORMAT,
        "missing tlast": FORMAT, "good after missing tlast": GOOD, "extra symbols": GOOD,
        "short NDP, next start kept": FORMAT, "good from the kept beat": GOOD,
        "tlast on the first beat": FORMAT, "good after a one-beat NDP": GOOD,
    }
    for tag, (_, outcome, _) in zip(tags, results):
        if tag in expected and expected[tag] != outcome:
            raise AssertionError(f"scenario '{tag}' gives outcome {outcome}")

    arm_words = []
    images = []
    pilots = []
    thetas = []
    for (ltf_count, outcome, symbols), sign_table in zip(results, signs):
        arm_words.append((outcome << 516) | (ltf_count << 512) | sign_table)
        if outcome != GOOD:
            continue
        captured = capture.capture(symbols, sign_table)
        for words in capture.capture_image(captured):
            images.extend(words)
        for n in range(1, ltf_count):
            for p in PILOTS:
                y0 = join_beat([captured[0][c][p] for c in range(CHAINS)])
                yn = join_beat([captured[n][c][p] for c in range(CHAINS)])
                pilots.append((y0 << 64) | yn)
        theta = phase.thetas(captured, ltf_count)
        thetas.append(theta[1] | (theta[2] << 10) | (theta[3] << 20))

    write_hex(folder, "cap_beats.hex", [encode_beat(*beat) for beat in stream], 17)
    write_hex(folder, "cap_arms.hex", arm_words, 130)
    write_hex(folder, "cap_image.hex", images, 32)
    write_hex(folder, "cap_pilots.hex", pilots, 32)
    write_hex(folder, "cap_theta.hex", thetas, 8)
    write_hex(folder, "cap_counts.hex", [len(stream), len(arms), discards, held], 8)
    return len(arms), sum(1 for r in results if r[1] == GOOD)


def phase_pilots(rng, kind):
    """Pilot samples [n][p][c] of one NDP of LTF count 4."""
    def sample():
        if kind == "full":
            return (random_sample(rng), random_sample(rng))
        if kind == "small":
            return (rng.randint(-3, 3), rng.randint(-3, 3))
        if kind == "extreme":
            return (rng.choice((-32768, 32767)), rng.choice((-32768, 32767)))
        return (0, 0)

    pilots = [[[sample() for _ in range(CHAINS)] for _ in PILOTS] for _ in range(4)]
    if kind == "sparse":
        # One nonzero product, so the correlation lies on an axis or a diagonal
        pilots[0][0][0] = (1, 0)
        for n in range(1, 4):
            pilots[n][0][0] = rng.choice([(1, 0), (0, 1), (-1, 0), (0, -1), (1, 1), (-1, 1),
                                          (0, 0), (-1, -1), (1, -1), (5, -3)])
    return pilots


def write_phase(folder, rng, count):
    configs = []
    pairs = []
    kinds = ["sparse"] * 40 + ["extreme"] * 40 + ["small"] * 200
    kinds += ["full"] * (count - len(kinds))
    for kind in kinds:
        ltf_count = rng.choice((1, 2, 4, 4, 4))
        pilots = phase_pilots(rng, kind)
        theta = [0, 0, 0, 0]
        for n in range(1, ltf_count):
            corr = phase.pilot_corr(pilots[0], pilots[n], n)
            theta[n] = (-phase.cordic(*corr)) & 1023
            for p in range(len(PILOTS)):
                y0 = join_beat(pilots[0][p])
                yn = join_beat(pilots[n][p])
                pairs.append((y0 << 64) | yn)
        configs.append(ltf_count | (theta[1] << 4) | (theta[2] << 14) | (theta[3] << 24))
    write_hex(folder, "ph_config.hex", configs, 9)
    write_hex(folder, "ph_pairs.hex", pairs, 32)
    write_hex(folder, "ph_counts.hex", [len(configs), len(pairs)], 8)


def write_readout(folder, rng):
    configs = []
    images = []
    outputs = []
    for ltf_count in (4, 1, 2, 4, 4, 2, 1, 4):
        streams = [[[(random_sample(rng), random_sample(rng)) for _ in range(N)]
                    for _ in range(CHAINS)] for _ in range(4)]
        for words in capture.stream_image(streams):
            images.extend(words)
        beats = readout.beats(streams[:ltf_count])
        outputs.extend(readout.output_word(tdata, tlast) for tdata, tlast in beats)
        configs.append(ltf_count)
    assert len(images) == 4 * ADDRESSES * len(configs)
    write_hex(folder, "ro_config.hex", configs, 8)
    write_hex(folder, "ro_image.hex", images, 32)
    write_hex(folder, "ro_beats.hex", outputs, 65)
    write_hex(folder, "ro_counts.hex", [len(configs)], 8)


def main():
    folder = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    os.makedirs(folder, exist_ok=True)
    rng = random.Random(seed)
    arms, good = write_capture(folder, rng)
    write_phase(folder, rng, 3000)
    write_readout(folder, rng)
    print(f"vectors in {folder}: {arms} captures ({good} good), 3000 phase NDPs, 8 readouts")


if __name__ == "__main__":
    main()
