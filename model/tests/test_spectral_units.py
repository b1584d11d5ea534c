# ============================================================================
# test_spectral_units.py : spectral unit building blocks
# ============================================================================

import numpy as np
import pytest

from rsp import arith, spectral
from rsp.spectral import Block, BackendSettings


def test_settings_words_round_trip():
    settings = BackendSettings(noise_h=1234, zdr_offset=-300, phidp_offset=-5, cg_iterations=3)
    words = settings.words()
    assert len(words) == 32 and all(0 <= w < 1 << 32 for w in words)
    assert BackendSettings.from_words(words) == settings


def test_settings_reject_out_of_range():
    with pytest.raises(ValueError):
        BackendSettings(notch_max=16).words()
    with pytest.raises(ValueError):
        BackendSettings(cg_iterations=5).check()
    with pytest.raises(ValueError):
        BackendSettings(max_passes=0).check()


def test_window_tables():
    assert np.array_equal(spectral.window_table("blackman", 64), arith.window("blackman"))
    for pulses in (16, 33, 48):
        w = spectral.window_table("hamming", pulses)
        assert np.array_equal(w[:pulses], w[:pulses][::-1])
        assert not w[pulses:].any()
        assert w[0] == arith.window("hamming")[0] and w[pulses - 1] == arith.window("hamming")[63]


def test_remodulation_round_trip():
    rng = np.random.default_rng(3)
    re = rng.integers(-60000, 60000, (2, 64))
    im = rng.integers(-60000, 60000, (2, 64))
    difference = rng.integers(0, 1 << 16, 64)
    block = Block(re, im, 0)
    there = spectral.remodulate(block, difference, 1, 64)
    back = spectral.remodulate(there, difference, 0, 64)
    value = (back.re + 1j * back.im) * 2.0 ** back.exp
    assert np.max(np.abs(value - (re + 1j * im))) < 8.0


def test_remodulation_matches_recoherence_relation():
    # trip 2 = trip 1 * exp(+j d)
    difference = np.full(64, 1 << 14)
    block = Block(np.full((2, 64), 40000), np.zeros((2, 64), np.int64), 0)
    moved = spectral.remodulate(block, difference, 1, 64)
    assert abs(moved.re[0, 0]) <= 2 and moved.im[0, 0] * 2.0 ** moved.exp == pytest.approx(40000, abs=4)


def test_merge_rounds_to_one_above_the_larger_exponent():
    a = Block(np.full((2, 64), 1000), np.zeros((2, 64), np.int64), 2)
    b = Block(np.full((2, 64), 1000), np.zeros((2, 64), np.int64), 0)
    out = spectral.merge(a, b)
    assert out.exp == 3 and out.re[0, 0] == 500 - 125
    zero = spectral.zeros_block()
    passed = spectral.merge(zero, b, +1)
    assert passed.exp == 0 and passed.re[0, 0] == 1000
    assert spectral.merge(a, b, b_zero=True).re[0, 0] == 1000
    full = Block(np.full((2, 64), 131071), np.zeros((2, 64), np.int64), 0)
    assert spectral.merge(full, Block(-full.re, full.im, 0)).re[0, 0] == 131071
    assert spectral.merge(full, Block(-full.re, full.im, 0), top=16).re[0, 0] == 65535


def test_notch_widens_with_clutter():
    settings = BackendSettings()
    widths = []
    for level in (10 ** 2, 10 ** 4, 10 ** 6, 10 ** 8):
        total = np.zeros(64, np.int64)
        total[0] = level
        widths.append(spectral.notch_half_width(total, 256, "blackman", settings))
    assert widths == sorted(widths) and widths[0] >= settings.notch_min and widths[-1] <= settings.notch_max
    assert widths[-1] > widths[0]


def test_band_covers_a_gaussian():
    settings = BackendSettings()
    k = np.arange(64)
    offset = ((k - 20 + 32) % 64) - 32
    total = (1e9 * np.exp(-offset ** 2 / (2 * 3.0 ** 2)) + 1e5).astype(np.int64)
    band, info = spectral.band_decide(total, np.zeros(64, bool), settings)
    assert abs(info["centre_q8"] / 256 - 20) < 0.5
    assert band[np.abs(offset) <= 8].all()
    assert band.sum() <= 2 * settings.band_max + 1


def test_refit_restores_notched_power():
    settings = BackendSettings()
    k = np.arange(64)
    offset = ((k - 6 + 32) % 64) - 32
    shape = 4e8 * np.exp(-offset ** 2 / (2 * 3.0 ** 2)) + 400
    rows = np.stack([shape, shape / 2]).astype(np.int64)
    notch = spectral.notch_mask(4)
    cut = rows.copy()
    cut[:, notch] = 0
    result = spectral.refit(cut, notch, [400, 200], True, settings)
    ratio = result.spectrum.sum(axis=1) / rows.sum(axis=1)
    assert np.all(np.abs(10 * np.log10(ratio)) < 0.5)
    assert 2 <= result.passes <= settings.max_passes


def test_gate_transform_count_and_determinism():
    rng = np.random.default_rng(5)
    x_re = rng.integers(-3000, 3000, (4, 64))
    x_im = rng.integers(-3000, 3000, (4, 64))
    difference = rng.integers(0, 1 << 16, 64)
    settings = BackendSettings()
    one = spectral.process_gate(x_re, x_im, difference, settings)
    two = spectral.process_gate(x_re, x_im, difference, settings)
    assert one.transforms == (28 if one.window == "blackman" else 30)
    for a, b in zip(one.trips, two.trips):
        assert np.array_equal(a.power, b.power) and np.array_equal(a.spectrum.re, b.spectrum.re)


def test_short_dwell_runs():
    rng = np.random.default_rng(6)
    x_re = rng.integers(-3000, 3000, (4, 16))
    x_im = rng.integers(-3000, 3000, (4, 16))
    out = spectral.process_gate(x_re, x_im, rng.integers(0, 1 << 16, 16), BackendSettings())
    assert len(out.trips) == 2


def test_weather_gate_uses_its_slot():
    from rsp import weather
    from rsp.weather import Clutter, Scenario, Weather
    rng = np.random.default_rng(8)
    scn = Scenario(band="C", gates=2, trip1=[Weather(-50, velocity=5.0, width=0.5), Clutter(-20)],
                   trip2=[Weather(-52, velocity=-6.0, width=0.5)])
    dwell = weather.dwell(rng, scn)
    settings = BackendSettings()
    for gate in range(2):
        out = spectral.process_gate(dwell["i"][:, :, gate], dwell["q"][:, :, gate],
                                    dwell["phase_difference"], settings)
        assert out.executed <= out.transforms <= 30
        assert out.trips[0].notch.any() and out.trips[1].band.any()


@pytest.mark.parametrize("band, trip1, trip2", [
    ("X", [("w", -60, 4.2, 1.0), ("c", -10)], []),
    ("C", [("w", -50, 5.0, 0.5)], [("w", -53, -4.0, 0.5)]),
    ("X", [("w", -60, 5.0, 0.5), ("c", -30)], [("w", -25, -3.0, 0.5)]),
])
def test_fixed_point_follows_float(band, trip1, trip2):
    from rsp import metrics, weather
    from rsp.weather import Clutter, Weather

    def parts(items):
        return [Weather(p[1], velocity=p[2], width=p[3]) if p[0] == "w" else Clutter(p[1]) for p in items]

    scn = metrics.scenario(band, parts(trip1), parts(trip2), 4)
    dwell = weather.dwell(np.random.default_rng(1), scn)
    settings = metrics.settings_for(band)
    for gate in range(4):
        x_re, x_im = dwell["i"][:, :, gate], dwell["q"][:, :, gate]
        out = spectral.process_gate(x_re, x_im, dwell["phase_difference"], settings)
        reference = spectral.float_gate(x_re, x_im, dwell["phase_difference"], metrics.decisions(out), settings)
        weights = spectral.window_table(out.window, 64) / 131072.0
        energy_in = np.sum(np.abs((x_re + 1j * x_im) * weights) ** 2) / 16.0
        for trip, result in enumerate(out.trips):
            fixed = (result.spectrum.re + 1j * result.spectrum.im) * 2.0 ** result.spectrum.exp
            error = np.sum(np.abs(fixed - reference[trip]) ** 2)
            assert 10 * np.log10(error / energy_in) < -60.0
