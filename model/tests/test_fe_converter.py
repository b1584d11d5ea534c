# ============================================================================
# test_fe_converter.py : scenario synthesis through the front end
# ============================================================================

import numpy as np
import pytest

from rsp import converter, frontend, weather

CENTRE_WEIGHT = 0.8225
NEIGHBOUR_WEIGHT = 0.0886


def settings(**changes):
    values = dict(prt=4000, gate_count_m1=63, decimation=10, dwell_length_m1=31, range_zero=200,
                  burst_start=-24, burst_length=28, nco_increment=converter.increment_for(30e6),
                  afc_enable=False)
    values.update(changes)
    return frontend.SampleSettings(**values)


def test_weather_echoes_reach_their_gates():
    # The other trip's echoes stay in the fit residual, scattered by the
    # random transmit phases.
    scenario = weather.Scenario(pulses=64, gates=128, trip1=[weather.Weather(-10, velocity=5)],
                                trip2=[weather.Weather(-12, velocity=-2)])
    rng = np.random.default_rng(1)
    amplitudes = weather.echoes(rng, scenario)
    setup = settings(prt=6000, gate_count_m1=127, dwell_length_m1=63)
    length = 300 + 64 * 6000 + 12000
    codes = converter.synthesize([setup], 300, length, rng.uniform(0, 2 * np.pi, 65),
                                 np.linspace(20e3, 22e3, 65), amplitudes, rng=rng)
    assert codes.shape == (3, length)
    assert codes.min() >= 0 and codes.max() <= 0x3FFF
    streams = frontend.FrontEnd().run(codes, [setup], 300).streams(0)
    for trip in (0, 1):
        for pol in (0, 1):
            start = trip
            target = streams[2 * trip + pol, start:, 3:-3].reshape(-1)
            basis = np.stack([amplitudes[trip, pol, start:, 3 + k:125 + k] for k in (-2, -1, 0, 1, 2)], -1)
            weights, *_ = np.linalg.lstsq(basis.reshape(-1, 5), target, rcond=None)
            magnitude = np.abs(weights)
            assert abs(magnitude[2] - CENTRE_WEIGHT) < 0.02
            assert abs(magnitude[1] - NEIGHBOUR_WEIGHT) < 0.02 and abs(magnitude[3] - NEIGHBOUR_WEIGHT) < 0.02
            assert magnitude[0] < 0.03 and magnitude[4] < 0.03


def test_clipping_and_noise():
    setup = settings(dwell_length_m1=15)
    rng = np.random.default_rng(2)
    amplitudes = np.zeros((2, 2, 16, 64), complex)
    amplitudes[0, 0, :, 10] = 1e6
    codes = converter.synthesize([setup], 300, 300 + 16 * 4000 + 12000, np.zeros(16), np.zeros(16),
                                 amplitudes, noise_rms=(3.0, 0.0, 0.0), rng=rng)
    assert np.any(codes[0] == 0) and np.any(codes[0] == 0x3FFF)
    quiet = codes[0, 300 + 4000 - 100:300 + 4000].astype(float) - 8192
    assert 2.0 < quiet.std() < 4.0
    assert np.all(codes[1] == 8192)


def test_bad_scenarios_refused():
    setup = settings(dwell_length_m1=15)
    with pytest.raises(ValueError, match="record shorter"):
        converter.synthesize([setup], 300, 1000, np.zeros(16), np.zeros(16), np.zeros((2, 2, 16, 64)))
    with pytest.raises(ValueError, match="one transmit phase"):
        converter.synthesize([setup], 300, 80000, np.zeros(15), np.zeros(15), np.zeros((2, 2, 16, 64)))
    with pytest.raises(ValueError, match="amplitudes must be"):
        converter.synthesize([setup], 300, 80000, np.zeros(16), np.zeros(16), np.zeros((2, 2, 15, 64)))
