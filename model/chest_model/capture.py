"""Input beats, LTF sign removal and the capture layout of the buffer."""

from .arith import neg16, pack, unpack
from .constants import ADDRESSES, CHAINS, N


def encode_beat(tdata, tuser, tlast):
    return (int(tlast) << 66) | ((tuser & 3) << 64) | (tdata & ((1 << 64) - 1))


def decode_beat(value):
    return value & ((1 << 64) - 1), (value >> 64) & 3, (value >> 66) & 1


def split_beat(tdata):
    return [unpack(tdata), unpack(tdata >> 32)]


def join_beat(samples):
    return pack(samples[0]) | (pack(samples[1]) << 32)


def sign_bit(sign_table, k):
    return (sign_table >> k) & 1


def remove_sign(sample, negate):
    if not negate:
        return sample
    return neg16(sample[0]), neg16(sample[1])


def parse_ndp(beats, ltf_count):
    """Returns tdata[n][k]; raises ValueError on a beat out of format."""
    if len(beats) != ltf_count * N:
        raise ValueError(f"{len(beats)} beats for LTF count {ltf_count}")
    symbols = [[0] * N for _ in range(ltf_count)]
    for index, beat in enumerate(beats):
        tdata, tuser, tlast = decode_beat(beat) if isinstance(beat, int) else beat
        n, k = divmod(index, N)
        if tuser != n or bool(tlast) != (k == N - 1):
            raise ValueError(f"beat {index} has symbol {tuser}, tlast {tlast}")
        symbols[n][k] = tdata
    return symbols


def capture(symbols, sign_table):
    """Sign-removed samples y[n][c][k] from tdata[n][k]."""
    captured = []
    for tones in symbols:
        per_chain = [[None] * N for _ in range(CHAINS)]
        for k, tdata in enumerate(tones):
            negate = sign_bit(sign_table, k)
            for c, sample in enumerate(split_beat(tdata)):
                per_chain[c][k] = remove_sign(sample, negate)
        captured.append(per_chain)
    return captured


def capture_image(captured):
    """Buffer words [macro n][address a] after capture."""
    image = []
    for per_chain in captured:
        words = []
        for a in range(ADDRESSES):
            low = join_beat([per_chain[c][2 * a] for c in range(CHAINS)])
            high = join_beat([per_chain[c][2 * a + 1] for c in range(CHAINS)])
            words.append(low | (high << 64))
        image.append(words)
    return image


def stream_image(streams):
    """Buffer words [macro s][address 2j + c] of tones 4j..4j+3 of chain c."""
    image = []
    for per_chain in streams:
        words = [0] * ADDRESSES
        for j in range(N // 4):
            for c in range(CHAINS):
                word = 0
                for t in range(4):
                    word |= pack(per_chain[c][4 * j + t]) << (32 * t)
                words[2 * j + c] = word
        image.append(words)
    return image


def from_stream_image(words):
    """Inverse of stream_image for one macro: samples [c][k]."""
    per_chain = [[None] * N for _ in range(CHAINS)]
    for j in range(N // 4):
        for c in range(CHAINS):
            word = words[2 * j + c]
            for t in range(4):
                per_chain[c][4 * j + t] = unpack(word >> (32 * t))
    return per_chain
