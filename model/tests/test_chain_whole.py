# ============================================================================
# test_chain_whole.py : converter codes to products through the chain
# ============================================================================

import sys
from pathlib import Path

import numpy as np
import pytest

from rsp import chain, converter, frontend, moments, packets, weather

ROOT = Path(__file__).resolve().parents[2]
PRT = 3000
GATES = 16
NYQUIST = weather.WAVELENGTH["X"] * 100e6 / PRT / 4


def setup(pulses=16, decimation=10, bank=0):
    return frontend.SampleSettings(prt=PRT, gate_count_m1=GATES - 1, decimation=decimation,
                                   dwell_length_m1=pulses - 1, range_zero=256, burst_start=-24,
                                   burst_length=28, burst_threshold=2000,
                                   nco_increment=converter.increment_for(30e6), afc_enable=True,
                                   afc_shift=1, mf_bank=bank)


def scenario(pulses, velocity, power_db=-20.0, trip2=()):
    return weather.Scenario(prf=100e6 / PRT, pulses=pulses, gates=GATES,
                            trip1=[weather.Weather(power_db, velocity=velocity * NYQUIST, width=0.1 * NYQUIST)],
                            trip2=list(trip2))


@pytest.fixture(scope="module")
def three_dwells():
    settings = [chain.DwellSettings(setup()), chain.DwellSettings(setup()),
                chain.DwellSettings(setup(decimation=12, bank=1),
                                    output=packets.OutputSettings(series_enable=True, stream_mask=0b1001,
                                                                  gate_first=2, gate_last=9))]
    codes = chain.synthesize(settings, scenario(48, 0.4), seed=11, magnetron_offset=(150e3, 152e3))
    return settings, codes, chain.run(codes, settings)


def test_chain_is_deterministic(three_dwells):
    settings, codes, result = three_dwells
    again_codes = chain.synthesize(settings, scenario(48, 0.4), seed=11, magnetron_offset=(150e3, 152e3))
    assert np.array_equal(codes, again_codes)
    again = chain.run(again_codes, settings)
    assert len(result.products) == 3
    for first, second in zip(result.products, again.products):
        assert np.array_equal(first.records, second.records)
    assert result.product_payloads == again.product_payloads
    assert result.series_payloads == again.series_payloads


def test_corner_turn_keeps_every_word(three_dwells):
    settings, codes, result = three_dwells
    for index, dwell in enumerate(result.ct_dwells):
        streams = result.front_end.streams(index)
        i, q = dwell.samples()
        assert np.array_equal(i, streams.real.astype(np.int64))
        assert np.array_equal(q, streams.imag.astype(np.int64))
        _, first = result.front_end.dwells[index]
        expected = [result.front_end.pulses[first + p].header for p in range(settings[index].sample.pulses)]
        assert result.products[index].headers == expected
        assert dwell.descriptor.number == index


def test_dwell_flags_and_trip_valid(three_dwells):
    settings, codes, result = three_dwells
    flags = [dwell.descriptor.flags for dwell in result.ct_dwells]
    # first pulse after reset and the decimation change clear trip-2 valid; the AFC steps at dwell 1
    assert flags[0] & 0b100 and flags[2] & 0b100 and not flags[1] & 0b100
    assert flags[1] & 0b10000
    for products, dwell_flags in zip(result.products, flags):
        trip2_valid = not dwell_flags & 0b100
        assert np.all(products.records[:, 0, 7] & moments.FLAG_TRIP_VALID)
        assert np.all(bool(trip2_valid) == (products.records[:, 1, 7] & moments.FLAG_TRIP_VALID > 0))


def test_packets_carry_the_records(three_dwells):
    settings, codes, result = three_dwells
    assert len(result.product_payloads) == 6
    for index, payload in enumerate(result.product_payloads):
        frame = packets.product_frame(payload, identification=index)
        assert packets.parse_frame(frame) == payload
        dwell, trip = divmod(index, 2)
        assert int.from_bytes(payload[2:4], "big") == dwell and payload[5] == trip
        body = np.frombuffer(payload[16:], dtype=">u2").reshape(GATES, 8)
        assert np.array_equal(body, result.products[dwell].records[:, trip, :])

    # time series of dwell 2 only: gates 2 to 9 of H1 and V2, one packet per pulse
    assert len(result.series_payloads) == 16
    for pulse, payload in enumerate(result.series_payloads):
        assert (int.from_bytes(payload[2:4], "big"), payload[4], payload[5]) == (2, pulse, 0b1001)
        assert int.from_bytes(payload[8:10], "big") == 16


@pytest.mark.parametrize("velocity", [0.3, -0.6])
def test_clean_products_are_sensible(velocity):
    settings = [chain.DwellSettings(setup(pulses=64))]
    codes = chain.synthesize(settings, scenario(64, velocity), seed=7)
    result = chain.run(codes, settings)
    records = result.products[0].records
    values = [moments.to_float(records[gate][0], NYQUIST) for gate in range(GATES)]
    i, q = result.ct_dwells[0].samples()
    sample_db = 10 * np.log10(np.mean(i[0] ** 2.0 + q[0] ** 2.0) / 2.0 ** 28)
    product_db = 10 * np.log10(np.mean([10 ** (v["power"] / 10) for v in values]))
    assert abs(product_db - sample_db) < 0.5
    assert abs(np.mean([v["velocity"] for v in values]) / NYQUIST - velocity) < 0.03
    assert all(v["flags"] & moments.FLAG_POWER and v["flags"] & moments.FLAG_VELOCITY for v in values)
    trip2 = [moments.to_float(records[gate][1], NYQUIST)["power"] for gate in range(GATES)]
    assert np.mean(trip2) < product_db - 25.0


def test_register_writes_follow_the_settings():
    settings = [chain.DwellSettings(setup()), chain.DwellSettings(setup()),
                chain.DwellSettings(setup(decimation=12, bank=1))]
    groups = chain.register_writes(settings)
    assert len(groups) == 4
    assert groups[0][-1] == (0x1000, 1) and groups[-1] == [(0x1000, 0)]
    assert groups[1] == []
    changed = dict(groups[2])
    assert changed[0x100C] == 12 and changed[0x102C] == 1 | 24 << 8
    assert not [address for address in changed if address >> 12 != 1]
    matched = [value for address, value in groups[2] if address == 0x1080 and value >> 31]
    assert len(matched) == 24
    first = dict(groups[0])
    assert first[0x2100] == 0xF1 and first[0x2104] == 0x07FF0000 and first[0x2000] == 691 | 691 << 16


def test_back_end_change_is_refused(three_dwells):
    settings, codes, result = three_dwells
    with pytest.raises(ValueError, match="back-end"):
        chain.register_writes(settings)


def test_settings_from_their_registers(three_dwells):
    settings, codes, result = three_dwells
    for dwell in settings:
        registers = {**dwell.sample_registers(), **dwell.backend_registers()}
        again = chain.DwellSettings.from_registers(registers, dwell.sample.lowpass, dwell.sample.matched)
        assert again.sample_registers() == dwell.sample_registers()
        assert again.backend == dwell.backend and again.output == dwell.output

    # unwritten registers read at their reset values, the latch raises short settings
    raised = chain.DwellSettings.from_registers({0x1004: 200000, 0x100C: 3, 0x1010: 4, 0x1014: 256, 0x102C: 20 << 8})
    assert (raised.sample.decimation, raised.sample.dwell_length_m1, raised.sample.gate_count_m1) == (10, 15, 2047)
    assert raised.output == packets.OutputSettings()
    assert raised.backend == chain.spectral.BackendSettings.from_words([0] * 32)


def test_cut_pulse_loses_its_dwell(three_dwells):
    settings, codes, result = three_dwells
    words = list(result.front_end.words)
    per_pulse = 4 + 4 * GATES
    cut = 16 * per_pulse + 5 * per_pulse + 30      # dwell 1, pulse 5 stops inside gate 6
    broken = words[:cut] + words[16 * per_pulse + 6 * per_pulse:]
    again = chain.back_end(broken, settings)
    assert [p.descriptor.number for p in again.products] == [0, 2]
    assert again.products[1].descriptor.flags & 1
    assert np.array_equal(again.products[0].records, result.products[0].records)
    assert np.array_equal(again.products[1].records, result.products[2].records)
    assert again.corner_turn.partial_pulses == 1
    assert len(again.product_payloads) == 4

    # a sample reset inside dwell 2 leaves only the first two dwells
    reset = chain.back_end(words, settings, sample_resets=[2 * 16 * per_pulse + 3])
    assert [p.descriptor.number for p in reset.products] == [0, 1]


def test_captured_stream_files(tmp_path):
    sys.path.insert(0, str(ROOT / "scripts"))
    import gen_top_vectors

    case = ROOT / "tests" / "cases" / "top" / "short"
    words = [int(line, 16) for line in (case / "rc_words.hex").read_text().splitlines()[1:]]
    per_pulse = 4 + 4 * GATES
    words[16 * per_pulse + 3 * per_pulse] |= 1 << 38                  # dwell 1, pulse 3 arrives with the lost flag
    capture = tmp_path / "words.hex"
    capture.write_text("// captured\n" + "\n".join(f"{w:010x}" for w in words) + "\n")
    gen_top_vectors.expected_from_capture(capture, "short", tmp_path / "out")
    descriptors = (tmp_path / "out" / "descriptors.hex").read_text().splitlines()[1:]
    assert [int(line, 16) >> 64 for line in descriptors] == [0, 2]
    assert int(descriptors[1], 16) & 1

    capture.write_text("@10\n0000000001\n")
    with pytest.raises(ValueError, match="address"):
        gen_top_vectors.read_captured(capture)
