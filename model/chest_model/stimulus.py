"""Received NDPs from a transmitted NDP and a known channel."""

from dataclasses import dataclass

import numpy as np

from .block import Config
from .capture import encode_beat, join_beat
from .constants import CHAINS, MAX_STREAMS, N, PILOTS, p_matrix
from .readout import sample_of

TONES = np.arange(N)


@dataclass
class Ndp:
    config: Config
    beats: list
    taps: dict
    # channel times amplitude and symbol 0 common phase, [s][c][k] in output LSB
    expected: np.ndarray
    common_phase: np.ndarray


def response(taps):
    """Tone response of [(delay, gain)], delay in samples of the 512-point grid."""
    h = np.zeros(N, dtype=complex)
    for delay, gain in taps:
        h += gain * np.exp(-2j * np.pi * TONES * delay / N)
    return h


def random_taps(rng, count, max_delay, first_delay=0):
    delays = np.sort(rng.choice(np.arange(first_delay, first_delay + max_delay + 1),
                                size=count, replace=False))
    power = np.exp(-(delays - first_delay) / max(max_delay, 1))
    gains = np.sqrt(power / power.sum()) * np.exp(2j * np.pi * rng.random(count))
    return [(int(d), complex(g)) for d, g in zip(delays, gains)]


def random_sign_table(rng):
    table = 0
    for k, bit in enumerate(rng.integers(0, 2, N)):
        table |= int(bit) << k
    return table


def covering_window(taps, margin=2):
    """Smallest window (start, length) around every tap delay, with a margin."""
    delays = sorted({d % N for chain_taps in taps.values() for d, _ in chain_taps})
    gaps = [((delays[(i + 1) % len(delays)] - d) % N or N, d) for i, d in enumerate(delays)]
    widest, before_gap = max(gaps)
    first = (before_gap + widest) % N
    span = (N - widest) % N
    length = min(span + 1 + 2 * margin, N)
    return (first - margin) % N, length


def quantize(values):
    re = np.clip(np.round(values.real), -32768, 32767).astype(np.int64)
    im = np.clip(np.round(values.imag), -32768, 32767).astype(np.int64)
    return re, im


def make_ndp(rng, ltf_count, taps, csd, amplitude=4096.0, noise=2.0, sign_table=None,
             window=None, common_phase=None):
    """taps[(s, c)] = [(delay, gain)] for s < ltf_count. csd is the register step,
    and noise is the standard deviation of I and Q in LSB."""
    matrix = np.array(p_matrix(ltf_count))
    if sign_table is None:
        sign_table = random_sign_table(rng)
    if window is None:
        window = covering_window(taps)
    if common_phase is None:
        common_phase = rng.uniform(-np.pi, np.pi, ltf_count)
    csd = list(csd) + [0] * (MAX_STREAMS - len(csd))

    ltf = np.array([-1.0 if (sign_table >> k) & 1 else 1.0 for k in range(N)])
    pilot = np.zeros(N, dtype=bool)
    pilot[list(PILOTS)] = True

    channel = np.array([[response(taps[(s, c)]) for c in range(CHAINS)] for s in range(ltf_count)])
    shift = np.array([np.exp(-2j * np.pi * ((TONES * csd[s]) % 1024) / 1024) for s in range(ltf_count)])

    # Pilots carry row 0 of P on every stream.
    received = np.zeros((ltf_count, CHAINS, N), dtype=complex)
    for n in range(ltf_count):
        for s in range(ltf_count):
            mapping = np.where(pilot, matrix[0][n], matrix[s][n]) * ltf
            received[n] += channel[s] * (shift[s] * mapping)[None, :]
        received[n] *= amplitude * np.exp(1j * common_phase[n])
    received += noise * (rng.standard_normal(received.shape) + 1j * rng.standard_normal(received.shape))
    re, im = quantize(received)

    beats = []
    for n in range(ltf_count):
        for k in range(N):
            samples = [(int(re[n, c, k]), int(im[n, c, k])) for c in range(CHAINS)]
            beats.append(encode_beat(join_beat(samples), n, k == N - 1))

    config = Config(ltf_count=ltf_count, csd=csd, window_start=window[0],
                    window_length=window[1], sign_table=sign_table)
    config.check()
    expected = amplitude * np.exp(1j * common_phase[0]) * channel
    return Ndp(config, beats, taps, expected, common_phase)


def output_streams(beats, ltf_count):
    """Complex array [s][c][k] of model or bench output beats."""
    out = np.zeros((ltf_count, CHAINS, N), dtype=complex)
    for k, (tdata, _) in enumerate(beats):
        for s in range(ltf_count):
            for c in range(CHAINS):
                out[s, c, k] = complex(*sample_of(tdata, s, c))
    return out
