# ============================================================================
# test_arith.py : spectral arithmetic against float references
# ============================================================================

import math
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

from rsp import arith

ROOT = Path(__file__).resolve().parents[2]
RNG_SEED = 20261221

FFT_WORST_ERROR = 19.4
FFT_RMS_ERROR = 1.5


def random_block(rng, count, limit=arith.SAMPLE_MAX):
    re = rng.integers(-limit, limit + 1, (count, 64))
    im = rng.integers(-limit, limit + 1, (count, 64))
    return re.astype(np.int64), im.astype(np.int64)


def complex_error(re, im, reference):
    result = arith.natural_order(re) + 1j * arith.natural_order(im)
    return result - reference


# ============================================================================
# Tables
# ============================================================================

def test_tables_match_generator():
    check = subprocess.run([sys.executable, str(ROOT / "scripts" / "gen_s_tables.py"), "--check"],
                           capture_output=True, text=True)
    assert check.returncode == 0, check.stderr


def test_trivial_twiddles_exact():
    cos, sin = arith.twiddles()
    assert (cos[0], sin[0]) == (65536, 0)
    assert (cos[16], sin[16]) == (0, -65536)
    assert (cos[32], sin[32]) == (-65536, 0)


# ============================================================================
# FFT
# ============================================================================

def test_bit_reverse():
    assert [arith.bit_reverse(k) for k in (0, 1, 2, 3, 32, 63)] == [0, 32, 16, 48, 1, 63]


def test_fft_random_full_scale():
    rng = np.random.default_rng(RNG_SEED)
    re, im = random_block(rng, 4000)
    out_re, out_im = arith.fft64(re, im)
    error = complex_error(out_re, out_im, np.fft.fft(re + 1j * im, axis=-1) / 32)
    assert np.abs(error).max() <= FFT_WORST_ERROR
    assert math.sqrt(np.mean(np.abs(error) ** 2)) <= FFT_RMS_ERROR
    assert np.abs(out_re).max() < 2 ** 19 and np.abs(out_im).max() < 2 ** 19


@pytest.mark.parametrize("bin_index", [0, 1, 7, 16, 31, 32, 45, 63])
@pytest.mark.parametrize("phase", [0.0, math.pi / 4, 2.0])
def test_fft_full_scale_tone(bin_index, phase):
    n = np.arange(64)
    tone = 131071 * math.sqrt(2) * np.exp(1j * (2 * math.pi * bin_index * n / 64 + phase))
    re = np.clip(np.round(tone.real), -131071, 131071).astype(np.int64)
    im = np.clip(np.round(tone.imag), -131071, 131071).astype(np.int64)
    out_re, out_im = arith.fft64(re, im)
    error = complex_error(out_re, out_im, np.fft.fft(re + 1j * im) / 32)
    assert np.abs(error).max() <= FFT_WORST_ERROR
    assert max(np.abs(out_re).max(), np.abs(out_im).max()) <= 2 ** 19 - 1


def test_fft_extreme_corners():
    corners = np.array([131071, -131071], dtype=np.int64)
    rng = np.random.default_rng(RNG_SEED + 1)
    re = corners[rng.integers(0, 2, (2000, 64))]
    im = corners[rng.integers(0, 2, (2000, 64))]
    out_re, out_im = arith.fft64(re, im)
    error = complex_error(out_re, out_im, np.fft.fft(re + 1j * im, axis=-1) / 32)
    assert np.abs(error).max() <= FFT_WORST_ERROR


def test_ifft_random():
    rng = np.random.default_rng(RNG_SEED + 2)
    re, im = random_block(rng, 2000)
    out_re, out_im = arith.ifft64(re, im)
    error = complex_error(out_re, out_im, np.fft.ifft(re + 1j * im, axis=-1) * 2)
    assert np.abs(error).max() <= FFT_WORST_ERROR


def test_fft_rejects_wide_input():
    with pytest.raises(ValueError):
        arith.fft64(np.full(64, 131072), np.zeros(64, dtype=np.int64))


# ============================================================================
# Block shift and window
# ============================================================================

def test_block_shift_range():
    rng = np.random.default_rng(RNG_SEED + 3)
    for bits in range(0, 18):
        peak = (1 << bits) - 1 if bits else 0
        re = np.zeros(64, dtype=np.int64)
        re[rng.integers(0, 64)] = -peak if bits % 2 else peak
        shift = int(arith.block_shift(re, np.zeros(64, dtype=np.int64)))
        assert 0 <= shift <= 16
        scaled = max(peak, 1) << shift
        assert scaled <= 131071
        assert scaled >= 65536 or shift == 16


def test_block_shift_wide_input_rounds_down():
    re = np.full((1, 64), 500000, dtype=np.int64)
    shift = arith.block_shift(re, np.zeros_like(re))
    assert int(shift[0]) == -2
    assert int(arith.shift_block(re, shift).max()) == 125000


@pytest.mark.parametrize("name", ["rect", "hamming", "blackman"])
def test_window_scale_bounds(name):
    rng = np.random.default_rng(RNG_SEED + 4)
    w = arith.window(name)
    for shift in range(0, 17):
        limit = 131071 >> shift
        x = rng.integers(-limit, limit + 1, (200, 64))
        y = arith.window_scale(x, w, np.full(200, shift))
        exact = x * w * 2.0 ** shift / 2 ** 17
        assert np.abs(y - exact).max() <= 0.5
        assert np.abs(y).max() <= 131071


# ============================================================================
# Exponent
# ============================================================================

def test_exp2_neg_every_code_near_zero():
    v = np.arange(0, 1 << 17)
    exact = np.minimum(2 ** 17 * 2.0 ** (-v / 2 ** 14), 131071)
    assert np.abs(arith.exp2_neg(v) - exact).max() <= 1.0


def test_exp2_neg_tail():
    v = np.arange(1 << 17, 1 << 20, 13)
    exact = 2 ** 17 * 2.0 ** (-v / 2 ** 14)
    assert np.abs(arith.exp2_neg(v) - exact).max() <= 1.0
    assert int(arith.exp2_neg((1 << 20) - 1)) == 0


def test_exp2_neg_rejects_wide_input():
    with pytest.raises(ValueError):
        arith.exp2_neg(1 << 20)


# ============================================================================
# Logarithm
# ============================================================================

def test_db256_accuracy():
    rng = np.random.default_rng(RNG_SEED + 5)
    values = list(range(1, 4097)) + [1 << k for k in range(48)] + [(1 << k) - 1 for k in range(2, 49)]
    values += [int(v) for v in rng.integers(1, 1 << 48, 20000, dtype=np.int64)]
    worst = max(abs(arith.db256(x) - 2560 * math.log10(x)) for x in values)
    assert worst <= 1.0


def test_log2_monotonic():
    codes = [arith.log2_q11(x) for x in range(1, 1 << 14)]
    assert all(b >= a for a, b in zip(codes, codes[1:]))


# ============================================================================
# Divide and square root
# ============================================================================

def test_divide_exact_rounding():
    rng = np.random.default_rng(RNG_SEED + 6)
    for _ in range(20000):
        d = int(rng.integers(1, 1 << 24))
        n = int(rng.integers(0, 1 << 40))
        q = arith.divide(n, d, 24)
        exact = n / d
        if exact < (1 << 24) - 1:
            assert abs(q - exact) <= 0.5
            assert q == math.floor(n * 2 / d + 1) // 2
        else:
            assert q == (1 << 24) - 1


def test_divide_edges():
    assert arith.divide(5, 0, 18) == (1 << 18) - 1
    assert arith.divide(1, 2, 18) == 1
    assert arith.divide(1, 3, 18) == 0
    assert arith.divide(0, 7, 18) == 0


def test_sqrt_round():
    for x in list(range(0, 70000)) + [(1 << 48) - 1, 1 << 47, 12345678901234]:
        root = arith.sqrt_round(x)
        assert max(2 * root - 1, 0) ** 2 <= 4 * x < (2 * root + 1) ** 2
