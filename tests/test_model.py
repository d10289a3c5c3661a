"""Tests of the bit-exact model."""

import cmath
import math
import os
import random
import subprocess
import sys

import numpy as np
import pytest

from chest_model import arith, block, capture, casefiles, despread, dft, lane, phase, readout, stimulus
from chest_model.constants import N, PILOTS


def to_complex(values):
    return np.array([complex(re, im) for re, im in values])


def random_samples(rng, count, limit=32767):
    return [(rng.randint(-limit - 1, limit), rng.randint(-limit - 1, limit)) for _ in range(count)]


# Primitives

def test_rescale_rounds_half_up_and_saturates():
    assert arith.rnd(5, 1) == 3
    assert arith.rnd(-5, 1) == -2
    assert arith.rnd(-6, 2) == -1
    assert arith.rescale(1 << 40, 8) == 32767
    assert arith.rescale(-(1 << 40), 8) == -32768
    assert arith.neg16(-32768) == 32767
    assert arith.neg16(32767) == -32767


def test_table_known_values():
    assert arith.table(0) == (32767, 0)
    assert arith.table(256) == (0, 32767)
    assert arith.table(512) == (-32767, 0)
    assert arith.table(768) == (0, -32767)
    assert arith.table(128) == (23170, 23170)
    assert arith.table(64) == (30273, 12539)
    assert arith.table(1) == (32766, 201)
    assert arith.table(1023) == (32766, -201)
    assert arith.table(100) == (26790, 18868)


def test_table_symmetry():
    for phi in range(1024):
        c, s = arith.table(phi)
        assert arith.table(-phi & 1023) == (c, -s)
        assert arith.table((phi + 256) & 1023) == (-s, c)
        assert arith.table((256 - phi) & 1023) == (s, c)
        angle = 2 * math.pi * phi / 1024
        assert abs(c - 32767 * math.cos(angle)) <= 0.5
        assert abs(s - 32767 * math.sin(angle)) <= 0.5


def test_qc_exact_on_quarter_turns():
    assert arith.qc(0) == (32768, 0, True)
    assert arith.qc(256) == (0, 32768, True)
    assert arith.qc(512) == (-32768, 0, True)
    assert arith.qc(768) == (0, -32768, True)
    assert arith.qc(64) == (30273, 12539, False)


def test_rot_matches_direct_formula():
    rng = random.Random(11)
    for _ in range(2000):
        x = (rng.randint(-(1 << 18), 1 << 18), rng.randint(-(1 << 18), 1 << 18))
        phi = rng.randrange(1024)
        shift = rng.choice([15, 16, 17])
        c, s = arith.table(phi)
        k1, k2, k3 = c * (x[0] + x[1]), x[0] * (s - c), x[1] * (c + s)
        expected = tuple(arith.sat16((v + (1 << (shift - 1))) >> shift) for v in (k1 - k3, k1 + k2))
        assert arith.rot(x, phi, shift) == expected

        ideal = complex(*x) * cmath.exp(2j * math.pi * phi / 1024) * 32767 / (1 << shift)
        if max(abs(ideal.real), abs(ideal.imag)) < 32000:
            got = arith.rot(x, phi, shift)
            assert abs(got[0] - ideal.real) <= 1.0 and abs(got[1] - ideal.imag) <= 1.0
    assert arith.rot((32767, 32767), 128, 15) == (0, 32767)


def test_pilot_positions():
    subcarriers = [24, 92, 158, 226, 266, 334, 400, 468]
    positions = sorted({(sign * sc // 2) % N for sc in subcarriers for sign in (1, -1)})
    assert tuple(positions) == PILOTS


def test_pack_unpack():
    assert arith.pack((-1, 2)) == 0x0002FFFF
    assert arith.unpack(0x8000_7FFF) == (32767, -32768)


# Transform engines

@pytest.mark.parametrize("sigma", [1, -1])
@pytest.mark.parametrize("size", [16, 32])
def test_dft_against_numpy(size, sigma):
    rng = random.Random(size * 10 + sigma)
    transform = {16: dft.dft16, 32: dft.dft32}[size]
    scale_bits = {16: 4, 32: 5}[size]
    for trial in range(100):
        x = random_samples(rng, size)
        got = to_complex(transform(x, sigma, 15 + scale_bits))
        if sigma == 1:
            ideal = np.fft.ifft(to_complex(x))
        else:
            ideal = np.fft.fft(to_complex(x)) / size
        assert np.max(np.abs(got - ideal)) < 1.5


@pytest.mark.parametrize("sigma", [1, -1])
def test_dft_unscaled_kernels(sigma):
    rng = random.Random(5 + sigma)
    for size, transform in ((16, dft.dft16), (32, dft.dft32)):
        x = random_samples(rng, size, limit=600)
        got = to_complex(transform(x, sigma, 15))
        kernel = np.exp(sigma * 2j * np.pi * np.outer(np.arange(size), np.arange(size)) / size)
        ideal = kernel @ to_complex(x)
        assert np.max(np.abs(got - ideal)) < 2.0


def test_dft8_and_dft4_exact_parts():
    rng = random.Random(3)
    for sigma in (1, -1):
        z = random_samples(rng, 8)
        got = to_complex(dft.dft8(z, sigma))
        kernel = np.exp(sigma * 2j * np.pi * np.outer(np.arange(8), np.arange(8)) / 8)
        # 23170 is 1/sqrt(2) to 1.5e-5, so large odd-index products carry up to 3 LSB.
        assert np.max(np.abs(got - kernel @ to_complex(z))) < 4.0
        four = z[:4]
        exact = np.exp(sigma * 2j * np.pi * np.outer(np.arange(4), np.arange(4)) / 4)
        assert np.array_equal(to_complex(dft.dft4(four, sigma)), np.round(exact @ to_complex(four)))


UNITS = [(1, 0), (0, 1), (-1, 0), (0, -1)]


def kernel_powers(rows, columns, sigma):
    """Integer (re, im) matrices of (sigma j)^(row column)."""
    power = np.outer(np.arange(rows), np.arange(columns)) * sigma % 4
    return (np.array([[UNITS[m][0] for m in row] for row in power], dtype=np.int64),
            np.array([[UNITS[m][1] for m in row] for row in power], dtype=np.int64))


def integer_matmul(m, x):
    return m[0] @ x[0] - m[1] @ x[1], m[0] @ x[1] + m[1] @ x[0]


def matrix_dft8(re, im, sigma):
    even = integer_matmul(kernel_powers(4, 4, sigma), (re[0::2], im[0::2]))
    odd = integer_matmul(kernel_powers(4, 4, sigma), (re[1::2], im[1::2]))
    rows_re = []
    rows_im = []
    for c in range(8):
        q_re, q_im = odd[0][c & 3], odd[1][c & 3]
        if c % 2 == 0:
            w_re, w_im = UNITS[(sigma * c // 2) % 4]
            o_re, o_im = w_re * q_re - w_im * q_im, w_re * q_im + w_im * q_re
        else:
            angle = sigma * math.pi * c / 4
            cr, ci = round(math.sqrt(2) * math.cos(angle)), round(math.sqrt(2) * math.sin(angle))
            o_re = (23170 * (cr * q_re - ci * q_im) + 16384) >> 15
            o_im = (23170 * (cr * q_im + ci * q_re) + 16384) >> 15
        rows_re.append(even[0][c & 3] + o_re)
        rows_im.append(even[1][c & 3] + o_im)
    return np.array(rows_re), np.array(rows_im)


def matrix_dft(x, sigma, s, size):
    """Second, matrix-form implementation of the transform rules, for exact comparison."""
    rows = size // 4
    re = np.array([v[0] for v in x], dtype=np.int64).reshape(rows, 4)
    im = np.array([v[1] for v in x], dtype=np.int64).reshape(rows, 4)
    if size == 16:
        u_re, u_im = integer_matmul(kernel_powers(4, 4, sigma), (re, im))
    else:
        u_re, u_im = matrix_dft8(re, im, sigma)

    step = 1024 // size
    factors = [[arith.qc((sigma * step * b * c) & 1023) for b in range(4)] for c in range(rows)]
    f_re = np.array([[f[0] for f in row] for row in factors], dtype=np.int64)
    f_im = np.array([[f[1] for f in row] for row in factors], dtype=np.int64)
    v_re = (u_re * f_re - u_im * f_im).T
    v_im = (u_re * f_im + u_im * f_re).T
    y_re, y_im = integer_matmul(kernel_powers(4, 4, sigma), (v_re, v_im))

    out = [None] * size
    for d in range(4):
        for c in range(rows):
            out[c + rows * d] = (arith.rescale(int(y_re[d, c]), s), arith.rescale(int(y_im[d, c]), s))
    return out


@pytest.mark.parametrize("sigma", [1, -1])
@pytest.mark.parametrize("size", [16, 32])
def test_dft_against_matrix_form(size, sigma):
    rng = random.Random(100 + size + sigma)
    transform = {16: dft.dft16, 32: dft.dft32}[size]
    for trial in range(60):
        limit = rng.choice([32767, 4000, 300])
        x = random_samples(rng, size, limit)
        for s in (15, 15 + {16: 4, 32: 5}[size]):
            assert transform(x, sigma, s) == matrix_dft(x, sigma, s, size)


def test_dft_saturates():
    flat = [(32767, -32768)] * 16
    assert dft.dft16(flat, 1, 15)[0] == (32767, -32768)
    assert dft.dft16(flat, 1, 19)[0] == (32767, -32768)
    assert dft.dft16(flat, 1, 19)[1] == (0, 0)


# Denoise lane

def channel_vector(taps, amplitude, phase_offset=0.0):
    h = stimulus.response(taps) * amplitude * np.exp(1j * phase_offset)
    return [(int(round(v.real)), int(round(v.imag))) for v in h]


def test_round_trip_full_window():
    taps = [(0, 1.0), (3, 0.5j), (7, -0.3 + 0.2j), (40, 0.1)]
    for offset in (0.3, 2.0, 4.5):
        x = channel_vector(taps, 4096, offset)
        y = lane.denoise(x, 0, N)
        error = to_complex(y) - to_complex(x)
        assert np.max(np.abs(error.real)) <= 4 and np.max(np.abs(error.imag)) <= 4
        assert np.sqrt(np.mean(np.abs(error) ** 2)) < 2


def test_round_trip_noise_floor_on_white_input():
    # A white vector has every tap near 0.1 of full scale, so the 1/32 rescale
    # of F2 leaves about 6.6 LSB rms of rounding noise after I1 and I2.
    rng = random.Random(9)
    x = random_samples(rng, N, limit=3000)
    error = to_complex(lane.denoise(x, 0, N)) - to_complex(x)
    assert np.sqrt(np.mean(np.abs(error) ** 2)) < 10


def test_taps_are_delays():
    x = channel_vector([(0, 0.5), (3, 0.25j)], 8192)
    taps = lane.f2(lane.f1(x))
    assert abs(complex(*taps[0]) - 4096) <= 2
    assert abs(complex(*taps[3]) - 2048j) <= 2
    assert all(abs(complex(*tap)) <= 1 for n, tap in enumerate(taps) if n not in (0, 3))


def test_window_rule():
    assert lane.in_window(3, 0, 16) and not lane.in_window(16, 0, 16)
    assert lane.in_window(509, 505, 24) and lane.in_window(16, 505, 24)
    assert not lane.in_window(17, 505, 24) and not lane.in_window(504, 505, 24)
    assert [n for n in range(N) if lane.in_window(n, 7, 1)] == [7]
    assert all(lane.in_window(n, 300, N) for n in range(N))


def test_window_removes_taps():
    x = channel_vector([(0, 0.5), (3, 0.25j), (100, 0.25)], 8192)
    trace = lane.denoise_trace(x, 0, 16)
    assert trace["kept"][100] == (0, 0) and trace["taps"][100] != (0, 0)
    expected = to_complex(channel_vector([(0, 0.5), (3, 0.25j)], 8192))
    assert np.max(np.abs(to_complex(trace["out"]) - expected)) < 4


# Capture, common phase, despread

def test_sign_removal_and_capture_layout():
    samples = [[(k, -k), (-32768, 32767 - k)] for k in range(N)]
    tdata = [capture.join_beat(pair) for pair in samples]
    sign_table = (1 << 5) | (1 << 511)
    captured = capture.capture([tdata], sign_table)
    assert captured[0][0][4] == (4, -4)
    assert captured[0][0][5] == (-5, 5)
    assert captured[0][1][5] == (32767, -32762)
    assert captured[0][1][511] == (32767, -32256)
    image = capture.capture_image(captured)
    word = image[0][2]
    assert word & ((1 << 64) - 1) == capture.join_beat([captured[0][0][4], captured[0][1][4]])
    assert word >> 64 == capture.join_beat([captured[0][0][5], captured[0][1][5]])


def test_input_beat_format():
    beat = capture.encode_beat(0x1234_5678_9ABC_DEF0, 2, 1)
    assert f"{beat:017x}" == "6123456789abcdef0"
    assert capture.decode_beat(beat) == (0x1234_5678_9ABC_DEF0, 2, 1)
    assert capture.split_beat(0x0004_FFFD_0002_FFFF) == [(-1, 2), (-3, 4)]
    good = [capture.encode_beat(0, n, k == N - 1) for n in range(2) for k in range(N)]
    capture.parse_ndp(good, 2)
    with pytest.raises(ValueError):
        capture.parse_ndp(good[:N] + good[:N], 2)
    with pytest.raises(ValueError):
        capture.parse_ndp(good, 1)


def test_stream_layout_round_trip():
    rng = random.Random(4)
    streams = [[random_samples(rng, N) for _ in range(2)] for _ in range(3)]
    image = capture.stream_image(streams)
    assert image[1][2 * 10 + 1] & 0xFFFFFFFF == arith.pack(streams[1][1][40])
    assert (image[1][2 * 10 + 1] >> 96) == arith.pack(streams[1][1][43])
    for s in range(3):
        assert capture.from_stream_image(image[s]) == streams[s]


def test_cordic_against_atan2():
    rng = random.Random(21)
    points = [(rng.randint(-(1 << 37), 1 << 37), rng.randint(-(1 << 37), 1 << 37)) for _ in range(3000)]
    for bits in range(12, 38):
        angle = rng.uniform(-math.pi, math.pi)
        points.append((int((1 << bits) * math.cos(angle)), int((1 << bits) * math.sin(angle))))
    for x, y in points:
        if max(abs(x), abs(y)) < (1 << 11):
            continue
        ideal = math.atan2(y, x) * 1024 / (2 * math.pi)
        distance = (phase.cordic(x, y) - ideal + 512) % 1024 - 512
        assert abs(distance) <= 1.0
    assert phase.cordic(1 << 30, 0) == 0
    assert phase.cordic(0, 1 << 30) == 256
    assert phase.cordic(-(1 << 30), 0) == 512
    assert phase.cordic(0, -(1 << 30)) == 768
    assert phase.A[:4] == [8192, 4836, 2555, 1297] and phase.A[13] == 1


def test_cordic_zero_goes_negative():
    # Y == 0 takes the negative step, so an all-zero correlation ends at
    # z = -sum(A) = -18181, phase 740. A sign-bit test would give 284.
    assert sum(phase.A) == 18181
    assert phase.cordic(0, 0) == 740
    assert phase.cordic(5, 0) == 28
    assert phase.cordic(982, -633) == 930


def test_pilot_correlation():
    rng = random.Random(8)
    y0 = [[(rng.randint(-9000, 9000), rng.randint(-9000, 9000)) for _ in range(2)] for _ in PILOTS]
    yn = [[(rng.randint(-9000, 9000), rng.randint(-9000, 9000)) for _ in range(2)] for _ in PILOTS]
    for n, sign in ((1, -1), (2, 1), (3, 1)):
        ideal = sign * sum(np.conj(complex(*a)) * complex(*b)
                           for ta, tb in zip(y0, yn) for a, b in zip(ta, tb))
        assert complex(*phase.pilot_corr(y0, yn, n)) == ideal


def test_common_phase_estimate():
    rng = np.random.default_rng(5)
    taps = {(s, c): [(0, 1.0), (2, 0.3j)] for s in range(4) for c in range(2)}
    ndp = stimulus.make_ndp(rng, 4, taps, [0, 64, 32, 96], noise=1.0)
    captured = capture.capture(capture.parse_ndp(ndp.beats, 4), ndp.config.sign_table)
    thetas = phase.thetas(captured, 4)
    assert thetas[0] == 0
    for n in range(1, 4):
        ideal = (ndp.common_phase[n] - ndp.common_phase[0]) * 1024 / (2 * math.pi)
        assert abs(((-thetas[n]) - ideal + 512) % 1024 - 512) <= 1.0


def test_symbol_zero_is_not_rotated():
    # A rotation by phase 0 is not a copy (32767 becomes 32766), so symbol 0
    # must pass unchanged, extremes included.
    rng = random.Random(12)
    captured = [[random_samples(rng, N) for _ in range(2)] for _ in range(4)]
    captured[0][0][7] = (32767, -32768)
    thetas = [0, 5, 300, 1000]
    derotated = despread.despread_trace(captured, 4, thetas, [0, 0, 0, 0])["derotated"]
    assert derotated[0] == captured[0]
    assert derotated[0][0][7] == (32767, -32768)
    for n in range(1, 4):
        assert derotated[n] == [[arith.rot(y, thetas[n], 15) for y in chain] for chain in captured[n]]


def test_derotation_in_place_image():
    rng = random.Random(13)
    captured = [[random_samples(rng, N) for _ in range(2)] for _ in range(2)]
    image = capture.capture_image(captured)
    for theta in (0, 1, 255, 256, 700):
        words = despread.derotate_words(image[1], theta)
        expected = capture.capture_image([despread.derotate_symbol(captured[1], theta)])[0]
        assert words == expected
    assert despread.derotate_words(image[1], 256)[0] != image[1][0]


def test_block_trace_derotated_image():
    rng = np.random.default_rng(36)
    ndp = stimulus.make_ndp(rng, 4, flat_taps(4), [0, 64, 32, 96], noise=1.0)
    trace = block.run_ndp_trace(ndp.config, ndp.beats)
    image = trace["derotated_image"]
    assert len(image) == 4 and image[0] == trace["capture_image"][0]
    derotated = despread.derotate(trace["captured"], 4, trace["phase"]["theta"])
    assert image == capture.capture_image(derotated)


def test_pilot_fill_rule():
    ramped = [(7 * k - 1700, 1000 - 3 * k) for k in range(N)]
    ramped[12] = (32767, 32767)
    ramped[11] = (-3, 10)
    ramped[13] = (-4, 11)
    trace = despread.despread_trace([[ramped, ramped]], 1, [0, 0, 0, 0], [0, 0, 0, 0])
    out = trace["out"][0][0]
    after_rot = trace["ramped"][0][0]
    for p in PILOTS:
        below, above = after_rot[p - 1], after_rot[p + 1]
        assert out[p] == ((below[0] + above[0] + 1) >> 1, (below[1] + above[1] + 1) >> 1)
    assert after_rot[11] == (-3, 10) and after_rot[13] == (-4, 11)
    assert out[12] == (-3, 11)
    assert all(out[k] == after_rot[k] for k in range(N) if k not in PILOTS)


# Readout

def test_readout_bit_layout():
    streams = [[[(1000 * s + 100 * c + k % 97, -(k % 89) - s) for k in range(N)] for c in range(2)]
               for s in range(2)]
    beats = readout.beats(streams)
    assert len(beats) == N
    assert [tlast for _, tlast in beats].count(1) == 1 and beats[N - 1][1] == 1
    tdata = beats[5][0]
    for s in range(2):
        for c in range(2):
            word = (tdata >> (32 * (4 * c + s))) & 0xFFFFFFFF
            assert word == arith.pack(streams[s][c][5])
    for s in (2, 3):
        for c in range(2):
            assert (tdata >> (32 * (4 * c + s))) & 0xFFFFFFFF == 0
    assert (tdata >> (32 * 4)) & 0xFFFF == 1000 * 0 + 100 * 1 + 5
    assert readout.output_word(tdata, 1) >> 256 == 1


def test_config_words():
    config = block.Config(ltf_count=2, csd=[1, 2, 3, 1023], window_start=505, window_length=512,
                          sign_table=(1 << 511) | 3)
    words = config.ndp_words(1024)
    assert len(words) == 32
    assert words[:6] == [2, 1, 2, 3, 1023, 505 | (512 << 16)]
    assert words[6] == 3 and words[21] == 0x8000_0000
    assert words[22:24] == [1024, 512] and words[24:] == [0] * 8
    assert block.Config.from_ndp_words(words) == config


# Whole block against the true channel

def test_covering_window():
    taps = {(0, 0): [(-3, 0.4), (0, 0.8)], (0, 1): [(5, 0.3), (10, 0.2)]}
    assert stimulus.covering_window(taps, margin=0) == (509, 14)
    assert stimulus.covering_window(taps, margin=2) == (507, 18)
    assert stimulus.covering_window({(0, 0): [(7, 1.0)]}, margin=0) == (7, 1)


def flat_taps(streams):
    return {(s, c): [(0, 1.0)] for s in range(streams) for c in range(2)}


def test_r1_flat_channel_four_streams():
    rng = np.random.default_rng(31)
    ndp = stimulus.make_ndp(rng, 4, flat_taps(4), [0, 64, 32, 96], noise=0.0)
    trace = block.run_ndp_trace(ndp.config, ndp.beats)
    out = stimulus.output_streams(trace["beats"], 4)
    assert np.max(np.abs(out - ndp.expected)) < 8
    assert np.max(np.abs(out[:, :, list(PILOTS)] - ndp.expected[:, :, list(PILOTS)])) < 8

    # Before the fill, pilots despread into stream 0 alone.
    ramped = np.array([[to_complex(chain) for chain in stream] for stream in trace["despread"]["ramped"]])
    pilots = list(PILOTS)
    assert np.all(np.abs(ramped[1:, :, pilots]) < 16)
    assert np.mean(np.abs(ramped[0, :, pilots] - ndp.expected[0, :, pilots])) > 1000


def test_r1_pilots_before_fill_without_cyclic_shift():
    rng = np.random.default_rng(35)
    ndp = stimulus.make_ndp(rng, 4, flat_taps(4), [0, 0, 0, 0], noise=0.0)
    trace = block.run_ndp_trace(ndp.config, ndp.beats)
    ramped = np.array([[to_complex(chain) for chain in stream] for stream in trace["despread"]["ramped"]])
    magnitudes = np.abs(ramped[:, :, list(PILOTS)])
    assert np.all(np.abs(magnitudes[0] - 4 * 4096) < 16) and np.all(magnitudes[1:] < 16)
    out = stimulus.output_streams(trace["beats"], 4)
    assert np.max(np.abs(out - ndp.expected)) < 8


def test_r2_two_taps_short_window():
    rng = np.random.default_rng(32)
    taps = {(0, 0): [(0, 0.8), (3, 0.5j)], (0, 1): [(0, -0.6j), (3, 0.7)]}
    ndp = stimulus.make_ndp(rng, 1, taps, [0], noise=2.0, window=(0, 16))
    trace = block.run_ndp_trace(ndp.config, ndp.beats)
    for c in range(2):
        kept = trace["lanes"][0][c]["kept"]
        for delay, gain in taps[(0, c)]:
            assert abs(complex(*kept[delay])) > 0.8 * 4096 * abs(gain)
    out = stimulus.output_streams(trace["beats"], 1)
    assert np.max(np.abs(out - ndp.expected)) < 8


def test_wrong_sign_table_gives_large_error():
    rng = np.random.default_rng(33)
    ndp = stimulus.make_ndp(rng, 2, flat_taps(2), [0, 64], noise=0.0)
    true_table = ndp.config.sign_table
    right = stimulus.output_streams(block.run_ndp(ndp.config, ndp.beats), 2)
    assert np.max(np.abs(right - ndp.expected)) < 8

    ndp.config.sign_table = 0
    wrong = stimulus.output_streams(block.run_ndp(ndp.config, ndp.beats), 2)
    assert np.sqrt(np.mean(np.abs(wrong - ndp.expected) ** 2)) > 2000

    # Two wrong tones show at full size before the window spreads them.
    ndp.config.sign_table = true_table ^ (1 << 150) ^ (1 << 301)
    spread = block.run_ndp_trace(ndp.config, ndp.beats)["despread"]["out"]
    values = np.array([[to_complex(chain) for chain in stream] for stream in spread])
    error = np.abs(values - ndp.expected)
    assert np.all(error[:, :, [150, 301]] > 1.5 * 4096)
    assert np.max(np.delete(error, [150, 301], axis=2)) < 16


def test_unused_streams_read_zero():
    rng = np.random.default_rng(34)
    ndp = stimulus.make_ndp(rng, 2, flat_taps(2), [0, 64])
    for tdata, _ in block.run_ndp(ndp.config, ndp.beats):
        for c in range(2):
            for s in (2, 3):
                assert readout.sample_of(tdata, s, c) == (0, 0)


# Bench vectors

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
CASE_NDPS = {"ltf1": 1, "ltf2": 1, "ltf4": 1, "window": 3, "twotap": 1, "flat": 1, "streams": 1,
             "workload": 6}


@pytest.mark.parametrize("name", sorted(CASE_NDPS))
def test_case_files(name):
    ndps = casefiles.read_case(os.path.join(CASES, name))
    assert len(ndps) == CASE_NDPS[name]
    for config, beats, outputs in ndps:
        assert len(beats) == config.ltf_count * N and len(outputs) == N
        assert [word >> 256 for word in outputs] == [0] * (N - 1) + [1]
        expected = [readout.output_word(tdata, tlast) for tdata, tlast in block.run_ndp(config, beats)]
        assert outputs == expected


def test_case_configurations():
    def configs(name):
        return [config for config, _, _ in casefiles.read_case(os.path.join(CASES, name))]

    assert [c.ltf_count for name in ("ltf1", "ltf2", "ltf4") for c in configs(name)] == [1, 2, 4]
    lengths = {c.window_length for c in configs("window")}
    assert {1, 512} <= lengths
    assert any(c.window_start + c.window_length > N for c in configs("window"))
    twotap = configs("twotap")[0]
    assert (twotap.ltf_count, twotap.window_start, twotap.window_length) == (1, 0, 16)
    assert configs("flat")[0].ltf_count == 4 and configs("streams")[0].ltf_count == 4
    assert {c.ltf_count for c in configs("workload")} == {1, 2, 4}
    total = sum(os.path.getsize(os.path.join(folder, f))
                for folder, _, files in os.walk(CASES) for f in files)
    assert total < 10 * 1024 * 1024


def test_generator_reproduces_cases(tmp_path):
    subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "gen_cases.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True, timeout=120)
    for name in CASE_NDPS:
        for file in ("count.hex", "ndp.hex", "in.hex", "out.hex"):
            with open(tmp_path / name / file) as new, open(os.path.join(CASES, name, file)) as old:
                assert new.read() == old.read(), f"{name}/{file} differs from the generator"


def test_case_reader_rejects_bad_lines(tmp_path):
    config = block.Config()
    beats = [capture.encode_beat(0, 0, k == N - 1) for k in range(N)]
    casefiles.write_case(str(tmp_path), [(config, beats, block.run_ndp(config, beats))])
    casefiles.read_case(str(tmp_path))
    with open(tmp_path / "in.hex", "a") as handle:
        handle.write("// comment\n")
    with pytest.raises(ValueError):
        casefiles.read_case(str(tmp_path))


# Full-scale flag

FULL_SCALE_CASES = {"full_scale": [1, 1, 1, 1, 1, 1], "near_full_scale": [0, 0, 0, 0]}


def beats_with(value, stream, chain, imaginary):
    beats = [(0, int(k == N - 1)) for k in range(N)]
    shift = 32 * (4 * chain + stream) + 16 * int(imaginary)
    beats[300] = ((value & 0xFFFF) << shift, 0)
    return beats


@pytest.mark.parametrize("value, flag", [(-32768, 1), (32767, 1), (-32767, 0), (32766, 0), (0, 0), (-1, 0)])
def test_full_scale_values(value, flag):
    for stream in range(4):
        for chain in range(2):
            for imaginary in (False, True):
                assert readout.full_scale(beats_with(value, stream, chain, imaginary)) == flag


def test_status_full_scale_rules():
    hot = beats_with(-32768, 3, 1, True)
    cold = beats_with(32766, 0, 0, False)
    assert readout.status_full_scale(readout.ERROR_NONE, hot, 0) == 1
    assert readout.status_full_scale(readout.ERROR_NONE, cold, 1) == 0
    assert readout.status_full_scale(readout.ERROR_FORMAT, [], 1) == 0
    assert readout.status_full_scale(readout.ERROR_CORE_RESET, hot[:100], 0) == 0
    assert readout.status_full_scale(readout.ERROR_CORE_RESET, cold[:100], 1) == 1
    with pytest.raises(ValueError):
        readout.status_full_scale(3, hot, 0)


def test_block_trace_full_scale():
    rng = np.random.default_rng(35)
    ndp = stimulus.make_ndp(rng, 1, flat_taps(1), [0])
    trace = block.run_ndp_trace(ndp.config, ndp.beats)
    assert trace["full_scale"] == readout.full_scale(trace["beats"]) == 0


def test_full_scale_case_flags():
    for name, flags in FULL_SCALE_CASES.items():
        ndps = casefiles.read_case(os.path.join(CASES, name))
        assert [readout.full_scale([(word & ((1 << 256) - 1), word >> 256) for word in out])
                for _, _, out in ndps] == flags
        assert {config.ltf_count for config, _, _ in ndps} == {1, 2, 4}
        for config, beats, outputs in ndps:
            expected = [readout.output_word(tdata, tlast) for tdata, tlast in block.run_ndp(config, beats)]
            assert outputs == expected


def test_full_scale_generator_reproduces_cases(tmp_path):
    subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "gen_full_scale_cases.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True, timeout=300)
    for name in FULL_SCALE_CASES:
        for file in ("count.hex", "ndp.hex", "in.hex", "out.hex"):
            with open(tmp_path / name / file) as new, open(os.path.join(CASES, name, file)) as old:
                assert new.read() == old.read(), f"{name}/{file} differs from the generator"
