"""Derotation, P-matrix despread, cyclic-shift ramp and pilot fill."""

from .arith import rot
from .constants import CHAINS, N, PILOTS, log2_ltf, p_matrix


def despread_trace(captured, ltf_count, thetas, csd):
    matrix = p_matrix(ltf_count)
    shift = 15 + log2_ltf(ltf_count)
    derotated = [[[rot(captured[n][c][k], thetas[n], 15) for k in range(N)]
                  for c in range(CHAINS)] for n in range(ltf_count)]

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

    return {"derotated": derotated, "sums": sums, "ramped": ramped, "out": filled}


def despread(captured, ltf_count, thetas, csd):
    return despread_trace(captured, ltf_count, thetas, csd)["out"]
