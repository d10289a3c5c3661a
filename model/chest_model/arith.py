"""Integer arithmetic shared by every unit: rescale, phase table, rotation."""

import math

PHASE_BITS = 10
PHASE_MASK = (1 << PHASE_BITS) - 1


def sat16(x):
    return min(max(x, -32768), 32767)


def rnd(x, s):
    return (x + (1 << (s - 1))) >> s


def rescale(x, s):
    return sat16(rnd(x, s))


def neg16(x):
    return sat16(-x)


# Octant of the phase table
TABLE_COS = [math.floor(32767 * math.cos(2 * math.pi * r / 1024) + 0.5) for r in range(129)]
TABLE_SIN = [math.floor(32767 * math.sin(2 * math.pi * r / 1024) + 0.5) for r in range(129)]


def table(phi):
    phi &= PHASE_MASK
    quadrant = phi >> 8
    u = phi & 255
    if u <= 128:
        c0, s0 = TABLE_COS[u], TABLE_SIN[u]
    else:
        c0, s0 = TABLE_SIN[256 - u], TABLE_COS[256 - u]
    if quadrant == 0:
        return c0, s0
    if quadrant == 1:
        return -s0, c0
    if quadrant == 2:
        return -c0, -s0
    return s0, -c0


# Quarter turns are exact shifts by 15 in the transform engines.
EXACT_FACTORS = [(32768, 0), (0, 32768), (-32768, 0), (0, -32768)]


def qc(phi):
    phi &= PHASE_MASK
    if phi % 256 == 0:
        c, s = EXACT_FACTORS[phi // 256]
        return c, s, True
    c, s = table(phi)
    return c, s, False


def cmul(x, c, s):
    return x[0] * c - x[1] * s, x[0] * s + x[1] * c


def rot(x, phi, s):
    c, sn = table(phi)
    re, im = cmul(x, c, sn)
    return rescale(re, s), rescale(im, s)


def qc_mul(x, phi):
    c, s, _ = qc(phi)
    return cmul(x, c, s)


def jpow(x, m):
    """x times j**m, exact."""
    m &= 3
    re, im = x
    if m == 0:
        return re, im
    if m == 1:
        return -im, re
    if m == 2:
        return -re, -im
    return im, -re


def cadd(x, y):
    return x[0] + y[0], x[1] + y[1]


def pack(x):
    return (x[0] & 0xFFFF) | ((x[1] & 0xFFFF) << 16)


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def unpack(word):
    return to_signed16(word), to_signed16(word >> 16)
