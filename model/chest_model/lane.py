"""Denoise lane: 16 x 32 transform to taps, tap window, transform back."""

from .arith import PHASE_MASK, rot
from .dft import dft16, dft32

N = 512
ROWS = 16
COLUMNS = 32


def f1(vector):
    """Pass F1: returns A[n1][k2]."""
    matrix = [[None] * COLUMNS for _ in range(ROWS)]
    for k2 in range(COLUMNS):
        column = dft16([vector[COLUMNS * k1 + k2] for k1 in range(ROWS)], 1, 15 + 4)
        for n1 in range(ROWS):
            matrix[n1][k2] = rot(column[n1], (2 * n1 * k2) & PHASE_MASK, 15)
    return matrix


def in_window(n, start, length):
    return ((n - start) & (N - 1)) < length


def f2(matrix):
    """Transform to taps: taps[n] with n = n1 + 16 n2."""
    taps = [None] * N
    for n1 in range(ROWS):
        row = dft32(matrix[n1], 1, 15 + 5)
        for n2 in range(COLUMNS):
            taps[n1 + ROWS * n2] = row[n2]
    return taps


def window(taps, start, length):
    return [tap if in_window(n, start, length) else (0, 0) for n, tap in enumerate(taps)]


def i1(taps):
    """Back from taps: returns B[n1][k2]."""
    matrix = [[None] * COLUMNS for _ in range(ROWS)]
    for n1 in range(ROWS):
        row = dft32([taps[n1 + ROWS * n2] for n2 in range(COLUMNS)], -1, 15)
        for k2 in range(COLUMNS):
            matrix[n1][k2] = rot(row[k2], (-2 * n1 * k2) & PHASE_MASK, 15)
    return matrix


def f2_i1(matrix, start, length):
    """Pass F2 + I1: returns (taps, windowed taps, B[n1][k2])."""
    taps = f2(matrix)
    kept = window(taps, start, length)
    return taps, kept, i1(kept)


def i2(matrix):
    """Pass I2: returns the vector in tone order."""
    vector = [None] * N
    for k2 in range(COLUMNS):
        column = dft16([matrix[n1][k2] for n1 in range(ROWS)], -1, 15)
        for k1 in range(ROWS):
            vector[COLUMNS * k1 + k2] = column[k1]
    return vector


def denoise_trace(vector, start, length):
    after_f1 = f1(vector)
    taps, kept, after_i1 = f2_i1(after_f1, start, length)
    out = i2(after_i1)
    return {"f1": after_f1, "taps": taps, "kept": kept, "i1": after_i1, "out": out}


def denoise(vector, start, length):
    return denoise_trace(vector, start, length)["out"]
