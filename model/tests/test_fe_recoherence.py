# ============================================================================
# test_fe_recoherence.py : angles, second-trip coherence, header and framing
# ============================================================================

import numpy as np
import pytest

from rsp import converter, frontend, recoherence

GATES = 16
TRIP1_GATE = 5
TRIP2_GATE = 9


def settings(**changes):
    values = dict(prt=3000, gate_count_m1=GATES - 1, decimation=10, dwell_length_m1=15,
                  range_zero=200, burst_start=-24, burst_length=28, burst_threshold=100,
                  nco_increment=converter.increment_for(30e6), afc_enable=False)
    values.update(changes)
    return frontend.SampleSettings(**values)


def scenario(dwells, drift=(40e3, 41e3), seed=11, noise=1.0, good=None, first=300):
    pulse = converter.timing(dwells, first)
    count = len(pulse.trigger)
    rng = np.random.default_rng(seed)
    phase = rng.uniform(0, 2 * np.pi, count + 1)
    frequency = np.linspace(drift[0], drift[1], count + 1)
    amplitudes = np.zeros((2, 2, count, GATES), complex)
    amplitudes[0, :, :, TRIP1_GATE] = [[5000.0], [3000.0j]]
    amplitudes[1, :, :, TRIP2_GATE] = [[4000.0], [-2000.0]]
    length = first + count * dwells[0].prt + 12000
    codes = converter.synthesize(dwells, first, length, phase, frequency, amplitudes,
                                 noise_rms=(noise,) * 3, rng=rng)
    result = frontend.FrontEnd().run(codes, dwells, first, good=good)
    return result, codes


def test_rotation_matches_float():
    rng = np.random.default_rng(1)
    gate_i = rng.integers(-131071, 131072, 5000)
    gate_q = rng.integers(-131071, 131072, 5000)
    for angle in (0, 1 << 30, 0x12345678, 0xFFFFFFFF):
        out_i, out_q = recoherence.rotate(gate_i, gate_q, angle)
        ideal = (gate_i + 1j * gate_q) * np.exp(-2j * np.pi * angle / 2**32)
        assert np.abs(out_i - np.clip(ideal.real, -131071, 131071)).max() <= 2.1
        assert np.abs(out_q - np.clip(ideal.imag, -131071, 131071)).max() <= 2.1


def test_step_correction_values():
    # one frequency LSB of AFC, PRT 3,000, R 200, window -24 + 28
    delta = 1 << 14
    elapsed = 2 * (3000 - 200) - 4 * (2 * -24 + 27) + 57
    assert recoherence.step_correction(delta, 3000, 200, -24, 28) == (delta * elapsed + 1) >> 1
    assert recoherence.step_correction(-delta, 3000, 200, -24, 28) == (-(delta * elapsed) + 1 >> 1) & 0xFFFFFFFF
    assert recoherence.step_correction(0x7FFFFFFF + 2, 3000, 200, -24, 28) == \
        ((-(2**31) + 1) * elapsed + 1 >> 1) & 0xFFFFFFFF


def test_trips_coherent_within_dwell():
    setup = settings()
    result, _ = scenario([setup])
    streams = result.streams(0)
    for stream, gate, value in ((0, TRIP1_GATE, None), (2, TRIP2_GATE, None)):
        series = streams[stream, 1:, gate]
        spread = np.abs(series - series.mean()).max() / np.abs(series.mean())
        assert spread < 0.01
    # the other trip's echo is scattered by the random phases
    scattered = streams[0, 1:, TRIP2_GATE]
    assert np.abs(scattered.mean()) < 0.5 * np.abs(scattered).mean()


@pytest.mark.parametrize("step", ["host", "afc"])
def test_second_trip_across_increment_step(step):
    first = settings()
    if step == "host":
        second = settings(nco_increment=first.nco_increment + (37 << 14) + 12345)
        drift = (40e3, 41e3)
    else:
        first = settings(afc_enable=True, afc_shift=0)
        second = first
        drift = (250e3, 251e3)
    result, _ = scenario([first, second], drift=drift)
    dwell = result.streams(1)
    assert result.pulses[16].header["afc_step"]
    assert result.pulses[16].increment != result.pulses[15].increment
    for stream, gate in ((2, TRIP2_GATE), (3, TRIP2_GATE)):
        later = dwell[stream, 1:, gate]
        error = np.abs(dwell[stream, 0, gate] - later.mean()) / np.abs(later.mean())
        assert error < 0.01
    assert result.pulses[16].header["trip2_valid"]


def test_second_trip_breaks_without_correction(monkeypatch):
    monkeypatch.setattr(recoherence, "step_correction", lambda *args: 0)
    first = settings()
    second = settings(nco_increment=first.nco_increment + (37 << 14))
    result, _ = scenario([first, second])
    dwell = result.streams(1)
    later = dwell[2, 1:, TRIP2_GATE]
    assert np.abs(dwell[2, 0, TRIP2_GATE] - later.mean()) / np.abs(later.mean()) > 0.1


def test_phase_difference_field():
    first = settings()
    result, _ = scenario([first, settings(nco_increment=first.nco_increment + 3)])
    assert (result.pulses[16].angle1 - result.pulses[16].angle2) & 0xFFFF >= 0x8000
    for record in result.pulses:
        expected = ((record.angle1 - record.angle2) % 2**32 + 2**15) >> 16 & 0xFFFF
        assert record.header["phase_difference"] == expected
        assert record.header["burst_phase"] == record.estimate.phase


def test_trip2_valid_rules():
    first = settings()
    longer = settings(prt=3004)
    result, _ = scenario([first, first, longer])
    valid = [p.header["trip2_valid"] for p in result.pulses]
    assert valid[0] is False and all(valid[1:32])
    assert valid[32] is False and all(valid[33:])
    assert all(p.header["trip1_valid"] for p in result.pulses)


def test_fault_and_overrange_flags():
    setup = settings()
    dwells = [setup]
    good = np.ones((3, 300 + 16 * 3000 + 12000), dtype=bool)
    fault_sample = 300 + 5 * 3000 + 1000
    good[1, fault_sample] = False
    result, codes = scenario(dwells, good=good)
    header_time = [p.trigger + 200 + 40 + frontend.HEADER_DELAY for p in result.pulses]
    flagged = [n for n, p in enumerate(result.pulses) if not p.header["trip1_valid"]]
    expected = [n for n in range(16) if (header_time[n - 1] if n else -1) < fault_sample <= header_time[n]]
    assert flagged == expected and len(flagged) == 1
    n = flagged[0]
    assert not result.pulses[n].header["trip2_valid"]
    assert not result.pulses[n + 1].header["trip2_valid"]
    assert not any(p.header["overrange"] for p in result.pulses)


def test_overrange_flag():
    setup = settings()
    pulse = converter.timing([setup], 300)
    rng = np.random.default_rng(2)
    amplitudes = np.zeros((2, 2, 16, GATES), complex)
    amplitudes[0, 0, 7, 3] = 40000.0
    codes = converter.synthesize([setup], 300, 300 + 16 * 3000 + 12000, rng.uniform(0, 6, 16),
                                 np.zeros(16), amplitudes, rng=rng)
    result = frontend.FrontEnd().run(codes, [setup], 300)
    flags = [p.header["overrange"] for p in result.pulses]
    clipped = np.flatnonzero((codes == 0) | (codes == 0x3FFF)) % codes.shape[1]
    header_time = [p.trigger + 200 + 40 + frontend.HEADER_DELAY for p in result.pulses]
    expected = [bool(np.any((clipped > (header_time[n - 1] if n else -1)) & (clipped <= header_time[n])))
                for n in range(16)]
    assert len(clipped) > 0 and flags == expected and any(flags)


def test_stream_framing_and_header_words():
    setup = settings()
    azimuth = np.arange(16) * 100
    elevation = np.full(16, 4321)
    rng = np.random.default_rng(3)
    codes = converter.synthesize([setup], 300, 300 + 16 * 3000 + 12000, rng.uniform(0, 6, 16),
                                 np.zeros(16), np.zeros((2, 2, 16, GATES), complex), rng=rng)
    result = frontend.FrontEnd().run(codes, [setup], 300, azimuth=azimuth, elevation=elevation)
    words = result.words
    per_pulse = 4 + 4 * GATES
    assert len(words) == 16 * per_pulse
    assert np.all(words >> 38 == 0)
    marks = words >> 36
    for n in range(16):
        block = marks[n * per_pulse:(n + 1) * per_pulse]
        assert list(block[:4]) == [3, 1, 1, 1] and np.all(block[4:] == 0)
        header = recoherence.parse_header(words[n * per_pulse:n * per_pulse + 4])
        assert header == {k: result.pulses[n].header[k] for k in header}
        assert header["pulse_number"] == n and header["azimuth"] == n * 100
        assert header["gate_count_m1"] == GATES - 1 and header["prt"] == 3000
        gate_word = int(words[n * per_pulse + 4 + 4 * 2 + 3])
        record = result.pulses[n]
        value_i = (gate_word >> 18) & 0x3FFFF
        assert value_i - (1 << 18) * (value_i >> 17) == record.out_i[3, 2]


def test_settings_rules_rejected():
    with pytest.raises(ValueError):
        settings(range_zero=170)
    with pytest.raises(ValueError):
        settings(prt=40 * GATES + 200)
    with pytest.raises(ValueError):
        settings(burst_start=-60)


@pytest.mark.parametrize("trip", [0, 1])
def test_end_to_end_coherence(trip):
    # Random echoes in one trip only. Each recohered gate must follow its own
    # echo and its two neighbours (matched-filter overlap) with fixed weights.
    setup = settings(dwell_length_m1=63, gate_count_m1=31, prt=2000)
    pulses, gates = 64, 32
    rng = np.random.default_rng(20 + trip)
    amplitudes = np.zeros((2, 2, pulses, gates), complex)
    amplitudes[trip] = 3000 * (rng.standard_normal((2, pulses, gates)) + 1j * rng.standard_normal((2, pulses, gates)))
    first = 300
    codes = converter.synthesize([setup], first, first + pulses * 2000 + 12000, rng.uniform(0, 2 * np.pi, pulses + 1),
                                 np.linspace(50e3, 53e3, pulses + 1), amplitudes, rng=rng)
    result = frontend.FrontEnd().run(codes, [setup], first)
    streams = result.streams(0)
    for pol in (0, 1):
        output = streams[2 * trip + pol]
        worst = -np.inf
        for gate in range(2, gates - 2):
            start = 1 if trip else 0
            basis = amplitudes[trip, pol, start:, gate - 1:gate + 2]
            target = output[start:, gate]
            weights, *_ = np.linalg.lstsq(basis, target, rcond=None)
            residual = target - basis @ weights
            worst = max(worst, 10 * np.log10(np.sum(np.abs(residual) ** 2) / np.sum(np.abs(target) ** 2)))
        print(f"trip {trip + 1} pol {pol} worst residual {worst:.1f} dB")
        assert worst < -30.0
