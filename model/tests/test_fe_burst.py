# ============================================================================
# test_fe_burst.py : burst estimates and AFC on synthetic bursts
# ============================================================================

import numpy as np
import pytest

from rsp import burst, converter, frontend

PHASE_BOUND = 6                # LSB of 2**-16 turn
FREQUENCY_BOUND = 8            # LSB of 381.47 Hz
SAMPLE_RATE = 100e6


def settings(decimation=10, gates=8, **changes):
    values = dict(prt=2048 + 40 * gates, gate_count_m1=gates - 1, decimation=decimation,
                  dwell_length_m1=15, range_zero=12 * decimation + 80,
                  burst_start=-2 * decimation - 4, burst_length=2 * decimation + 8,
                  burst_threshold=100, nco_increment=converter.increment_for(30e6), afc_enable=False)
    values.update(changes)
    return frontend.SampleSettings(**values)


def reference_phase(pulse, setup, first_trigger, phase, frequency):
    """Float burst phase at the window-centre reference sample."""
    centre = converter.zero_range_centre(pulse.trigger, setup.range_zero, setup.decimation)
    reference = pulse.trigger + setup.range_zero + 4 * setup.burst_start \
        + 2 * (setup.burst_length - 1) - 28.5
    oscillator = setup.nco_increment * (reference - first_trigger) / 2**32
    turns = (phase / (2 * np.pi) + (30e6 + frequency) / SAMPLE_RATE * (reference - centre) - oscillator)
    return (turns * 65536) % 65536


@pytest.mark.parametrize("decimation,offset", [(10, 300e3), (10, 20e3), (23, 100e3), (31, 50e3)])
def test_burst_phase_and_frequency(decimation, offset):
    setup = settings(decimation)
    dwells = [setup, setup]
    rng = np.random.default_rng(decimation)
    count = 2 * setup.pulses
    phase = rng.uniform(0, 2 * np.pi, count)
    frequency = rng.uniform(-offset, offset, count)
    amplitudes = np.zeros((2, 2, count, setup.gates), complex)
    first = 300
    codes = converter.synthesize(dwells, first, first + count * setup.prt + 12000, phase, frequency,
                                 amplitudes, rng=rng)
    result = frontend.FrontEnd().run(codes, dwells, first)

    pulse = converter.timing(dwells, first)
    expected = reference_phase(pulse, setup, first, phase, frequency)
    measured = np.array([p.estimate.phase for p in result.pulses])
    error = (measured - expected + 32768) % 65536 - 32768
    assert np.abs(error).max() <= PHASE_BOUND

    oscillator = setup.nco_increment / 2**32 * SAMPLE_RATE
    expected_frequency = (30e6 + frequency - oscillator) / 25e6 * 65536
    measured_frequency = np.array([p.estimate.frequency for p in result.pulses])
    assert np.abs(measured_frequency - expected_frequency).max() <= FREQUENCY_BOUND
    assert all(p.estimate.valid for p in result.pulses)


def test_window_sums_exact():
    rng = np.random.default_rng(4)
    b_i = rng.integers(-131071, 131072, 200)
    b_q = rng.integers(-131071, 131072, 200)
    sums = burst.window_sums(b_i, b_q)
    b = [complex(int(i), int(q)) for i, q in zip(b_i, b_q)]
    lag = sum(b[k + 1] * b[k].conjugate() for k in range(199))
    assert sums[0] == sum(int(v) for v in b_i) and sums[1] == sum(int(v) for v in b_q)
    assert sums[2] == sum(int(i) ** 2 + int(q) ** 2 for i, q in zip(b_i, b_q))
    assert (sums[3], sums[4]) == (int(lag.real), int(lag.imag))


def test_window_sums_extremes_fit():
    full = np.full(255, 131071)
    estimate = burst.analyze(full, -full, 0, 0)
    assert estimate.power == 2 * 255 * 131071**2 < 2**43
    assert abs(estimate.lag_i) < 2**43 and abs(estimate.sum_i) < 2**25
    assert estimate.phase == 57344 and estimate.frequency == 0


def test_window_length_refused():
    with pytest.raises(ValueError):
        burst.analyze(np.zeros(256), np.zeros(256), 0, 0)
    with pytest.raises(ValueError):
        burst.analyze(np.zeros(4), np.zeros(4), 2048, 0)


def test_valid_threshold_bits():
    b = np.full(4, 256)                        # P = 4 * 2 * 65536 = 2**19
    assert burst.analyze(b, b, 0, 8).valid
    assert not burst.analyze(b, b, 0, 9).valid


def test_afc_step_and_average():
    afc = burst.Afc()
    estimate = burst.BurstEstimate(0, 100, True, 0, 0, 0, 0, 0)
    for _ in range(100):
        afc.update(estimate, 2)
    assert 0 <= (100 << 16) - afc.average < 2
    afc.dwell_start(True)
    assert afc.offset == 100 << 14 and -2 < afc.average <= 0
    afc.update(burst.BurstEstimate(0, -3, True, 0, 0, 0, 0, 0), 0)
    afc.dwell_start(True)
    assert afc.offset == (100 - 3) << 14
    afc.update(burst.BurstEstimate(0, 50, False, 0, 0, 0, 0, 0), 0)
    assert afc.average == 0
    afc.dwell_start(False)
    assert afc.offset == 0


def test_afc_round_half_up_average():
    afc = burst.Afc()
    afc.update(burst.BurstEstimate(0, 1, True, 0, 0, 0, 0, 0), 17)
    assert afc.average == 1                    # (65536 + 65536) >> 17


def test_afc_loop_converges():
    setup = settings(afc_enable=True, afc_shift=1)
    dwells = [setup] * 4
    rng = np.random.default_rng(9)
    count = 4 * setup.pulses
    frequency = np.full(count, 120e3)
    codes = converter.synthesize(dwells, 300, 300 + count * setup.prt + 12000,
                                 rng.uniform(0, 2 * np.pi, count), frequency,
                                 np.zeros((2, 2, count, setup.gates), complex), rng=rng)
    result = frontend.FrontEnd().run(codes, dwells, 300)
    first = result.pulses[0].estimate.frequency
    last = result.pulses[-1].estimate.frequency
    assert abs(first - 120e3 / 25e6 * 65536) <= FREQUENCY_BOUND
    assert abs(last) <= FREQUENCY_BOUND
    assert result.pulses[setup.pulses].header["afc_step"]
    assert not result.pulses[0].header["afc_step"]
    step = result.pulses[setup.pulses].increment - result.pulses[0].increment
    assert abs(step / 2**32 * SAMPLE_RATE - 120e3) < 2e3
