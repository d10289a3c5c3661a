"""Output beats: one tone's 2 x 4 matrix a beat."""

from .arith import pack, unpack
from .constants import CHAINS, MAX_STREAMS, N


def beat_data(streams, k):
    tdata = 0
    for s, per_chain in enumerate(streams):
        for c in range(CHAINS):
            tdata |= pack(per_chain[c][k]) << (32 * (4 * c + s))
    return tdata


def beats(streams):
    """(tdata, tlast) for tones 0..511; streams [s][c][k] holds used streams only."""
    if len(streams) > MAX_STREAMS:
        raise ValueError("more than four streams")
    return [(beat_data(streams, k), int(k == N - 1)) for k in range(N)]


def output_word(tdata, tlast):
    return (int(tlast) << 256) | tdata


def sample_of(tdata, stream, chain):
    return unpack(tdata >> (32 * (4 * chain + stream)))
