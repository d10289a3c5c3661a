"""Derotation in place, P-matrix despread, cyclic-shift ramp and pilot fill."""

from .arith import pack, rot, unpack
from .constants import CHAINS, N, PILOTS, log2_ltf, p_matrix


def derotate_symbol(per_chain, theta):
    """d_n[c][k] of one symbol n >= 1."""
    return [[rot(sample, theta, 15) for sample in chain] for chain in per_chain]


def derotate_words(words, theta):
    """Capture-layout words of one macro after its symbol is derotated in place."""
    derotated = []
    for word in words:
        rotated = 0
        for position in range(4):
            sample = unpack(word >> (32 * position))
            rotated |= pack(rot(sample, theta, 15)) << (32 * position)
        derotated.append(rotated)
    return derotated


def derotate(captured, ltf_count, thetas):
    """d_n[c][k] for n < LTF count; symbol 0 is the reference and stays as captured."""
    return [[list(chain) for chain in captured[0]]] + \
        [derotate_symbol(captured[n], thetas[n]) for n in range(1, ltf_count)]


def despread_trace(captured, ltf_count, thetas, csd):
    derotated = derotate(captured, ltf_count, thetas)
    trace = despread_derotated_trace(derotated, ltf_count, csd)
    trace["derotated"] = derotated
    return trace


def despread_derotated_trace(derotated, ltf_count, csd):
    """P sums, ramp and pilot fill of symbols already derotated in the buffer."""
    matrix = p_matrix(ltf_count)
    shift = 15 + log2_ltf(ltf_count)

    sums = []
    ramped = []
    for s in range(ltf_count):
        sums_s = []
        ramped_s = []
        for c in range(CHAINS):
            row = []
            out = []
            for k in range(N):
                re = 0
                im = 0
                for n in range(ltf_count):
                    d = derotated[n][c][k]
                    re += matrix[s][n] * d[0]
                    im += matrix[s][n] * d[1]
                row.append((re, im))
                out.append(rot((re, im), (k * csd[s]) & 1023, shift))
            sums_s.append(row)
            ramped_s.append(out)
        sums.append(sums_s)
        ramped.append(ramped_s)

    filled = [[list(chain) for chain in stream] for stream in ramped]
    for stream in filled:
        for chain in stream:
            for p in PILOTS:
                below, above = chain[p - 1], chain[p + 1]
                chain[p] = ((below[0] + above[0] + 1) >> 1, (below[1] + above[1] + 1) >> 1)

    return {"sums": sums, "ramped": ramped, "out": filled}


def despread(captured, ltf_count, thetas, csd):
    return despread_trace(captured, ltf_count, thetas, csd)["out"]
