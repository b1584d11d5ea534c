# ============================================================================
# test_fe_arith.py : fixed point, sine-cosine, CORDIC and filter gains
# ============================================================================

import numpy as np
import pytest

from rsp import ddc
from rsp.cordic import atan2
from rsp.fixed import round_shift, saturate, wrap
from rsp.sincos import qsin, sincos

SINCOS_BOUND = 1.05            # LSB of 131,071
CORDIC_BOUND = 0.65            # LSB of the 16-bit phase


# ----------------------------------------------------------------------------
# Rounding and saturation
# ----------------------------------------------------------------------------

def test_round_half_up():
    cases = [(5, 1, 3), (-5, 1, -2), (3, 1, 2), (-3, 1, -1), (6, 2, 2), (-6, 2, -1), (7, 0, 7)]
    for value, shift, expected in cases:
        assert round_shift(value, shift) == expected
    values = np.array([v for v, _, _ in cases[:6]])
    shifts = [s for _, s, _ in cases[:6]]
    for index, shift in enumerate(shifts):
        assert round_shift(values, shift)[index] == cases[index][2]


def test_round_half_up_matches_float():
    rng = np.random.default_rng(1)
    values = rng.integers(-2**40, 2**40, 100000)
    for shift in (1, 7, 17):
        assert np.array_equal(round_shift(values, shift), np.floor(values / 2.0**shift + 0.5).astype(np.int64))


def test_saturate_symmetric():
    assert saturate(70000, 17) == 65535
    assert saturate(-70000, 17) == -65535
    assert saturate(-65536, 17) == -65535
    assert np.array_equal(saturate(np.array([131072, -131072, 5]), 18), [131071, -131071, 5])


def test_wrap():
    assert wrap(65536, 17) == -65536
    assert wrap(-65537, 17) == 65535
    assert np.array_equal(wrap(np.array([2**31, -2**31 - 1]), 32), [-2**31, 2**31 - 1])


# ----------------------------------------------------------------------------
# Sine and cosine
# ----------------------------------------------------------------------------

def test_qsin_table():
    table = qsin()
    expected = np.round(131071 * np.sin(2 * np.pi * (np.arange(1024) + 0.5) / 4096)).astype(np.int64)
    assert np.array_equal(table, expected)


def test_sincos_error_bound():
    rng = np.random.default_rng(2)
    phase = np.concatenate([rng.integers(0, 2**32, 1 << 20), np.arange(0, 2**32, 1 << 12)])
    sin, cos = sincos(phase)
    angle = 2 * np.pi * phase / 2**32
    assert np.abs(sin - 131071 * np.sin(angle)).max() <= SINCOS_BOUND
    assert np.abs(cos - 131071 * np.cos(angle)).max() <= SINCOS_BOUND
    assert np.abs(sin).max() <= 131071 and np.abs(cos).max() <= 131071


def test_sincos_quadrants():
    sin, cos = sincos(np.array([0, 1 << 30, 1 << 31, 3 << 30], dtype=np.int64))
    assert np.all(np.abs(sin - [0, 131071, 0, -131071]) <= 101)
    assert np.all(np.abs(cos - [131071, 0, -131071, 0]) <= 101)


# ----------------------------------------------------------------------------
# CORDIC
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("bits", [3, 18, 26, 44, 48])
def test_cordic_error_bound(bits):
    rng = np.random.default_rng(bits)
    limit = 2**(bits - 1) - 1
    x = rng.integers(-limit, limit + 1, 200000)
    y = rng.integers(-limit, limit + 1, 200000)
    phase = atan2(x, y)
    reference = np.arctan2(y.astype(float), x.astype(float)) / (2 * np.pi) * 65536
    error = (phase - reference + 32768) % 65536 - 32768
    keep = (x != 0) | (y != 0)
    assert np.abs(error[keep]).max() <= CORDIC_BOUND


def test_cordic_axes_and_zero():
    big = 2**46
    phase = atan2([big, 0, -big, 0, 0, 1], [0, big, 0, -big, 0, 1])
    assert list(phase) == [0, 16384, 32768, 49152, 0, 8192]


def test_cordic_rejects_wide_input():
    with pytest.raises(ValueError):
        atan2([2**47], [0])


# ----------------------------------------------------------------------------
# Filters and saturation points
# ----------------------------------------------------------------------------

def test_lowpass_dc_gain():
    half = ddc.default_lowpass()
    assert 2 * half.sum() == 2**17
    ones = np.full(400, 60000, dtype=np.int64)
    lp_i, lp_q = ddc.lowpass(ones, -ones, np.arange(100, 400, 4))
    assert np.all(lp_i == 60000) and np.all(lp_q == -60000)


@pytest.mark.parametrize("decimation", range(10, 32))
def test_matched_dc_gain(decimation):
    half = ddc.default_matched(decimation)
    assert len(half) == 2 * decimation and 2 * half.sum() == 2**17
    u = np.full((1, 40 * decimation), 50000, dtype=np.int64)
    gate_i, gate_q = ddc.matched(u, -u, decimation, half, 20)
    assert np.all(gate_i == 50000) and np.all(gate_q == -50000)


def test_matched_preadd_no_wrap():
    # Low-pass outputs of +100,000 halve to 50,000, and their pre-add of
    # 100,000 must reach the gate unwrapped.
    u = ddc.mf_input(np.full((1, 400), 100000))
    assert np.all(u == 50000)
    gate_i, _ = ddc.matched(u, u, 10, ddc.default_matched(10), 30)
    assert np.all(gate_i == 50000)
    top = ddc.mf_input(np.array([131071, -131071]))
    assert list(top) == [65535, -65535]


def test_mixer_extreme_code_saturates():
    phase = np.array([1 << 31, 0], dtype=np.int64)
    mix_i, _ = ddc.mix(np.array([-8192, -8192]), phase)
    assert list(mix_i) == [65535, -65535]


def test_full_scale_through_chain():
    rng = np.random.default_rng(3)
    count = 20000
    for sample in (np.full(count, -8192), np.full(count, 8191),
                   np.where(np.arange(count) % 2, 8191, -8192),
                   rng.choice([-8192, 8191], count)):
        phase = ddc.oscillator(np.full(count, 0x4CCCCCCD))
        mix_i, mix_q = ddc.mix(sample, phase)
        assert np.abs(mix_i).max() <= 65535 and np.abs(mix_q).max() <= 65535
        lp_i, lp_q = ddc.lowpass(mix_i, mix_q, np.arange(200, count, 4))
        u_i, u_q = ddc.mf_input(lp_i), ddc.mf_input(lp_q)
        gate_i, gate_q = ddc.matched(u_i[None, :], u_q[None, :], 10, ddc.default_matched(10), 400)

        # float chain on the same mixer output: no wrap shows as a gross error
        h = np.concatenate([ddc.default_lowpass(), ddc.default_lowpass()[::-1]]) / 2**17
        ends = np.arange(200, count, 4)
        ideal = np.array([np.dot(h[::-1], mix_i[e - 63:e + 1]) for e in ends[:500]])
        assert np.abs(lp_i[:500] - np.clip(ideal, -131071, 131071)).max() <= 1
        c = np.concatenate([ddc.default_matched(10), ddc.default_matched(10)[::-1]]) / 2**17
        ideal_gate = np.array([np.dot(c, u_i[10 * g:10 * g + 40]) for g in range(400)])
        assert np.abs(gate_i[0] - ideal_gate).max() <= 1


# ----------------------------------------------------------------------------
# Filters against a plain integer reading of the formulas
# ----------------------------------------------------------------------------

def test_lowpass_matches_formula():
    rng = np.random.default_rng(8)
    x_i = rng.integers(-65535, 65536, 600)
    x_q = rng.integers(-65535, 65536, 600)
    h = [int(v) for v in ddc.default_lowpass()]
    ends = np.arange(63, 600, 4)
    lp_i, lp_q = ddc.lowpass(x_i, x_q, ends)
    for index, end in enumerate(ends):
        for values, result in ((x_i, lp_i), (x_q, lp_q)):
            acc = sum(h[k] * (int(values[end - k]) + int(values[end - 63 + k])) for k in range(32))
            assert result[index] == max(-131071, min(131071, (acc + 2**16) >> 17))


@pytest.mark.parametrize("decimation", [10, 17, 31])
def test_matched_matches_formula(decimation):
    rng = np.random.default_rng(decimation)
    taps = 4 * decimation
    u = rng.integers(-65535, 65536, (2, decimation * 30 + taps))
    c = [int(v) for v in ddc.default_matched(decimation)]
    gate_i, gate_q = ddc.matched(u[0], u[1], decimation, c, 30)
    for g in range(30):
        for values, result in ((u[0], gate_i), (u[1], gate_q)):
            end = decimation * g + taps - 1
            acc = sum(c[k] * (int(values[end - k]) + int(values[end - taps + 1 + k])) for k in range(taps // 2))
            assert result[g] == max(-131071, min(131071, (acc + 2**16) >> 17))


def test_mixer_matches_formula():
    rng = np.random.default_rng(9)
    sample = rng.integers(-8192, 8192, 2000)
    phase = rng.integers(0, 2**32, 2000)
    sin, cos = sincos(phase)
    mix_i, mix_q = ddc.mix(sample, phase)
    for x, s, c, i, q in zip(sample, sin, cos, mix_i, mix_q):
        assert i == max(-65535, min(65535, (int(x) * int(c) + 2**13) >> 14))
        assert q == max(-65535, min(65535, (int(x) * -int(s) + 2**13) >> 14))


def test_oscillator_accumulates():
    increment = np.array([5, 7, 2**32 - 1, 3], dtype=np.int64)
    assert list(ddc.oscillator(increment, 2**32 - 2)) == [2**32 - 2, 3, 10, 9]


# ----------------------------------------------------------------------------
# Bad input is refused
# ----------------------------------------------------------------------------

def test_bad_input_refused():
    with pytest.raises(ValueError):
        ddc.code_to_sample([0x4000])
    with pytest.raises(ValueError):
        ddc.lowpass(np.zeros(100), np.zeros(100), [50], np.zeros(31))
    with pytest.raises(ValueError):
        ddc.lowpass(np.zeros(100), np.zeros(100), [100])
    with pytest.raises(ValueError):
        ddc.matched(np.zeros((1, 400)), np.zeros((1, 400)), 10, np.ones(81), 2)


# ----------------------------------------------------------------------------
# Tables against their generator
# ----------------------------------------------------------------------------

def test_tables_match_generator():
    import importlib.util
    from pathlib import Path
    from rsp.cordic import atan_table
    script = Path(__file__).resolve().parents[2] / "scripts" / "gen_tables.py"
    spec = importlib.util.spec_from_file_location("gen_tables", script)
    generator = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(generator)
    assert list(qsin()) == generator.qsin_table()
    assert list(atan_table()) == generator.atan_table()
    for decimation in range(10, 32):
        assert list(ddc.default_matched(decimation)) == generator.matched_half(decimation)
