"""Output beats: one tone's 2 x 4 matrix a beat."""

from .arith import pack, unpack
from .constants import CHAINS, MAX_STREAMS, N

FULL_SCALE_VALUES = (-32768, 32767)

# STATUS.ERROR codes
ERROR_NONE = 0
ERROR_FORMAT = 1
ERROR_CORE_RESET = 2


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


def full_scale(beats):
    """1 when any I or Q value of the output beats is -32768 or +32767."""
    for tdata, _ in beats:
        for index in range(2 * CHAINS * MAX_STREAMS):
            value = (tdata >> (16 * index)) & 0xFFFF
            if value - (value >> 15 << 16) in FULL_SCALE_VALUES:
                return 1
    return 0


def status_full_scale(error, beats, previous):
    """STATUS.FULL_SCALE after a recorded outcome with this error code."""
    if error == ERROR_NONE:
        return full_scale(beats)
    if error == ERROR_FORMAT:
        return 0
    if error == ERROR_CORE_RESET:
        return previous
    raise ValueError(f"STATUS.ERROR {error} is not 0, 1 or 2")
