# ============================================================================
# test_spectral_ops.py : engine programme against process_gate
# ============================================================================

import numpy as np
import pytest

from rsp import metrics, spectral, spectral_ops, weather
from rsp.spectral import BackendSettings
from rsp.weather import Clutter, Weather

SCENES = [
    ("X", [Weather(-60, velocity=4.2, width=1.0), Clutter(-10)], [], 64, {}),
    ("C", [Weather(-50, velocity=5.0, width=0.5)], [Weather(-53, velocity=-4.0, width=0.5)], 64, {}),
    ("X", [Weather(-60, velocity=5.0, width=0.5), Clutter(-30)], [Weather(-25, velocity=-3.0, width=0.5)], 64, {}),
    ("X", [Weather(-40, velocity=2.0, width=2.0)], [], 16, {}),
    ("C", [Weather(-55, velocity=6.0, width=1.0), Clutter(-20)], [Weather(-45, velocity=1.0, width=1.0)], 32,
     {"window_force": 2}),
    ("X", [], [Weather(-45, velocity=-2.0, width=0.5), Clutter(-25)], 64, {"notch_mode": 2}),
    ("C", [], [], 64, {}),
]


def gates(scene, count, seed):
    band, trip1, trip2, pulses, changes = scene
    scn = metrics.scenario(band, trip1, trip2, count, pulses=pulses)
    dwell = weather.dwell(np.random.default_rng(seed), scn)
    settings = metrics.settings_for(band, **changes)
    for gate in range(count):
        yield dwell["i"][:, :, gate], dwell["q"][:, :, gate], dwell["phase_difference"], settings


def same_gate(one, two):
    assert one.window == two.window and (one.energy_q16, one.lag_q16) == (two.energy_q16, two.lag_q16)
    assert one.iterations == two.iterations
    for a, b in zip(one.trips, two.trips):
        assert a.spectrum.exp == b.spectrum.exp
        assert np.array_equal(a.spectrum.re, b.spectrum.re) and np.array_equal(a.spectrum.im, b.spectrum.im)
        assert np.array_equal(a.power, b.power)
        assert np.array_equal(a.notch, b.notch) and np.array_equal(a.band, b.band)
        assert np.array_equal(a.region, b.region) and a.noise_q2 == b.noise_q2
        assert (a.passes, a.settled, a.first) == (b.passes, b.settled, b.first)


@pytest.mark.parametrize("index", range(len(SCENES)))
def test_programme_matches_process_gate(index):
    for x_re, x_im, difference, settings in gates(SCENES[index], 4, 10 + index):
        reference = spectral.process_gate(x_re, x_im, difference, settings)
        engine, trace = spectral_ops.process_gate_ops(x_re, x_im, difference, settings)
        same_gate(reference, engine)
        lanes = [entry for entry in trace if entry.unit == "lane"]
        assert len(lanes) == engine.executed
        assert len(lanes) <= (28 if engine.window == "blackman" else 30)


def test_random_gates_match():
    rng = np.random.default_rng(21)
    settings = BackendSettings()
    for pulses in (16, 23, 64):
        x_re = rng.integers(-3000, 3000, (4, pulses))
        x_im = rng.integers(-3000, 3000, (4, pulses))
        difference = rng.integers(0, 1 << 16, pulses)
        reference = spectral.process_gate(x_re, x_im, difference, settings)
        engine, _ = spectral_ops.process_gate_ops(x_re, x_im, difference, settings)
        same_gate(reference, engine)


def test_comparison_fails_on_a_changed_pass():
    x_re, x_im, difference, settings = next(gates(SCENES[2], 1, 12))
    reference = spectral.process_gate(x_re, x_im, difference, settings)
    original = spectral_ops.transform_raw
    try:
        spectral_ops.transform_raw = lambda block, inverse=False: original(
            spectral.Block(block.re + 1, block.im, block.exp), inverse)
        engine, _ = spectral_ops.process_gate_ops(x_re, x_im, difference, settings)
    finally:
        spectral_ops.transform_raw = original
    with pytest.raises(AssertionError):
        same_gate(reference, engine)
