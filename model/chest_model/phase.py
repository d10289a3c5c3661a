"""Common phase of each LTF symbol from its pilot tones."""

import math

from .constants import CHAINS, MAX_STREAMS, PILOTS, pilot_sign

CORDIC_STEPS = 14
ATAN = [math.floor(math.atan(2.0 ** -i) * 65536 / (2 * math.pi) + 0.5) for i in range(CORDIC_STEPS)]
A = ATAN


def pilot_corr(y0_pilots, yn_pilots, n):
    """Sum of conj(y0) yn P[0][n] over pilots [p][c]."""
    re = 0
    im = 0
    for y0_tone, yn_tone in zip(y0_pilots, yn_pilots):
        for (a, b), (c, d) in zip(y0_tone, yn_tone):
            re += a * c + b * d
            im += a * d - b * c
    sign = pilot_sign(n)
    return sign * re, sign * im


def cordic(x, y):
    if x < 0:
        x, y, z = -x, -y, 32768
    else:
        z = 0
    for i in range(CORDIC_STEPS):
        if y > 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
    return ((z + 32) >> 6) & 1023


def pilots_of(per_chain):
    return [[per_chain[c][p] for c in range(CHAINS)] for p in PILOTS]


def phase_trace(captured, ltf_count):
    """Correlations, phases and derotation phases theta[0..3]."""
    reference = pilots_of(captured[0])
    correlations = [(0, 0)] * MAX_STREAMS
    phases = [0] * MAX_STREAMS
    thetas = [0] * MAX_STREAMS
    for n in range(1, ltf_count):
        correlations[n] = pilot_corr(reference, pilots_of(captured[n]), n)
        phases[n] = cordic(*correlations[n])
        thetas[n] = (-phases[n]) & 1023
    return {"corr": correlations, "phi": phases, "theta": thetas}


def thetas(captured, ltf_count):
    return phase_trace(captured, ltf_count)["theta"]
