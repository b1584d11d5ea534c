# ============================================================================
# test_moments_units.py : product fields against known echoes
# ============================================================================

import numpy as np
import pytest

from rsp import moments, spectral, weather
from rsp.spectral import BackendSettings
from rsp.weather import Scenario, Weather

GATES = 24


def records(scn, settings=None, seed=11):
    settings = settings or BackendSettings()
    rng = np.random.default_rng(seed)
    dwell = weather.dwell(rng, scn)
    rows = []
    for gate in range(scn.gates):
        out = spectral.process_gate(dwell["i"][:, :, gate], dwell["q"][:, :, gate],
                                    dwell["phase_difference"], settings)
        rows.append(moments.products(out, settings))
    return rows


def mean_field(rows, trip, name, nyquist):
    return float(np.mean([moments.to_float(r[trip], nyquist)[name] for r in rows]))


@pytest.fixture(scope="module")
def rain():
    scn = Scenario(band="C", gates=GATES, trip1=[Weather(-40, velocity=6.0, width=1.5, zdr_db=1.5,
                                                        rhohv=0.97, phidp_deg=60)])
    return scn, records(scn)


def test_power_velocity_width(rain):
    scn, rows = rain
    # mean of dB values of a 64-pulse estimate sits a fraction of a dB low
    assert mean_field(rows, 0, "power", scn.nyquist) == pytest.approx(-40.0, abs=1.0)
    assert mean_field(rows, 0, "velocity", scn.nyquist) == pytest.approx(6.0, abs=0.3)
    assert mean_field(rows, 0, "width", scn.nyquist) == pytest.approx(1.5, abs=0.3)


def test_polarimetric_fields(rain):
    scn, rows = rain
    assert mean_field(rows, 0, "zdr", scn.nyquist) == pytest.approx(1.5, abs=0.2)
    assert mean_field(rows, 0, "rhohv", scn.nyquist) == pytest.approx(0.97, abs=0.01)
    assert mean_field(rows, 0, "phidp", scn.nyquist) == pytest.approx(60.0, abs=3.0)


def test_flags_and_unformed_field(rain):
    scn, rows = rain
    for record in rows:
        assert record[0][6] == moments.NOT_FORMED
        flags = record[0][7]
        assert flags & moments.FLAG_POWER and flags & moments.FLAG_VELOCITY and flags & moments.FLAG_POLAR
        assert flags & moments.FLAG_STRONGER
        # the empty trip holds only the strong trip's residue, marked overlaid
        assert record[1][7] & moments.FLAG_OVERLAID and not record[1][7] & moments.FLAG_STRONGER


def test_noise_only_gate_is_not_valid():
    scn = Scenario(band="X", gates=8)
    for record in records(scn):
        assert not record[0][7] & (moments.FLAG_POWER | moments.FLAG_VELOCITY | moments.FLAG_POLAR)


def test_noise_correction_uses_the_setting():
    scn = Scenario(band="X", gates=16, trip1=[Weather(-74, velocity=3.0, width=1.0)])
    right = mean_field(records(scn), 0, "power", scn.nyquist)
    wrong = mean_field(records(scn, BackendSettings(noise_h=1, noise_v=1)), 0, "power", scn.nyquist)
    assert right == pytest.approx(-74.0, abs=1.5)
    assert wrong > right + 0.8


def test_calibration_offsets():
    scn = Scenario(band="X", gates=4, trip1=[Weather(-45, velocity=2.0, width=1.0, zdr_db=1.0)])
    base = records(scn)
    moved = records(scn, BackendSettings(power_offset=256, zdr_offset=-128, phidp_offset=1024))
    for a, b in zip(base, moved):
        assert b[0][0] - a[0][0] == 256 and b[0][3] - a[0][3] == -128
        assert (b[0][5] - a[0][5]) % 65536 == 1024


def test_header_flags():
    assert moments.header_flags(True, False, True) == [moments.FLAG_TRIP_VALID | moments.FLAG_OVERRANGE,
                                                      moments.FLAG_OVERRANGE]
