"""Fixed-point 4, 8, 16 and 32-point DFTs of the denoise lanes."""

from .arith import PHASE_MASK, cadd, jpow, qc_mul, rescale

SQRT_HALF = 23170


def check_sigma(sigma):
    if sigma not in (1, -1):
        raise ValueError("sigma must be +1 or -1")


def dft4(z, sigma):
    check_sigma(sigma)
    out = []
    for c in range(4):
        acc = (0, 0)
        for a in range(4):
            acc = cadd(acc, jpow(z[a], sigma * a * c))
        out.append(acc)
    return out


def times_sqrt_half(x):
    return (SQRT_HALF * x[0] + 16384) >> 15, (SQRT_HALF * x[1] + 16384) >> 15


# (cr, ci) of e^{j pi c / 4} for odd c, before the sigma on the imaginary part
ODD_EIGHTHS = {1: (1, 1), 3: (-1, 1), 5: (-1, -1), 7: (1, -1)}


def dft8(z, sigma):
    check_sigma(sigma)
    even = dft4(z[0::2], sigma)
    odd = dft4(z[1::2], sigma)
    out = []
    for c in range(8):
        cp = c & 3
        if c % 2 == 0:
            out.append(cadd(even[cp], jpow(odd[cp], sigma * (c // 2))))
            continue
        cr, ci = ODD_EIGHTHS[c]
        ci *= sigma
        q_re, q_im = odd[cp]
        o = (cr * q_re - ci * q_im, cr * q_im + ci * q_re)
        out.append(cadd(even[cp], times_sqrt_half(o)))
    return out


def dft16(x, sigma, s):
    check_sigma(sigma)
    v = [[None] * 4 for _ in range(4)]
    for b in range(4):
        column = dft4([x[4 * a + b] for a in range(4)], sigma)
        for c in range(4):
            v[b][c] = qc_mul(column[c], (sigma * 64 * b * c) & PHASE_MASK)
    out = [None] * 16
    for c in range(4):
        for d in range(4):
            acc = (0, 0)
            for b in range(4):
                acc = cadd(acc, jpow(v[b][c], sigma * b * d))
            out[c + 4 * d] = (rescale(acc[0], s), rescale(acc[1], s))
    return out


def dft32(x, sigma, s):
    check_sigma(sigma)
    v = [[None] * 8 for _ in range(4)]
    for b in range(4):
        column = dft8([x[4 * a + b] for a in range(8)], sigma)
        for c in range(8):
            v[b][c] = qc_mul(column[c], (sigma * 32 * b * c) & PHASE_MASK)
    out = [None] * 32
    for c in range(8):
        for d in range(4):
            acc = (0, 0)
            for b in range(4):
                acc = cadd(acc, jpow(v[b][c], sigma * b * d))
            out[c + 8 * d] = (rescale(acc[0], s), rescale(acc[1], s))
    return out
