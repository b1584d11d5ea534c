# ============================================================================
# test_spectral_bars.py : customer bars on a few dwells, fixed seeds
# ============================================================================

import numpy as np

from rsp import metrics
from rsp.weather import Clutter, Weather

GATES = 16


def clutter_case(changes=None, seed=1):
    scn = metrics.scenario("X", [Weather(-60, velocity=4.2, width=1.0), Clutter(-10)], [], GATES)
    return metrics.leakage(scn, "clutter1", metrics.settings_for("X", **(changes or {})), seed)


def test_clutter_50db_suppressed_40db_in_both_trips():
    trips = clutter_case()
    assert trips[0].db >= 40.0 and trips[1].db >= 40.0


def test_clutter_measurement_fails_without_notch():
    # trip 2 still loses the clutter, which the separation takes for trip-1 weather
    assert clutter_case({"notch_mode": 3})[0].db < 10.0


def second_trip_case(changes=None):
    scn = metrics.scenario("C", [Weather(-50, velocity=5.0, width=0.5)],
                           [Weather(-53, velocity=-4.0, width=0.5)], GATES)
    return metrics.leakage(scn, "weather2", metrics.settings_for("C", **(changes or {})), 2, trips=(0,))[0]


def test_case3_second_trip_25db_down_in_first():
    assert second_trip_case().db >= 25.0


def test_second_trip_measurement_fails_without_separation():
    assert second_trip_case({"cg_iterations": 0, "band_max": 3, "band_min": 1}).db < 15.0


def test_second_trip_measurement_fails_with_wrong_phase_differences():
    scn = metrics.scenario("C", [Weather(-50, velocity=5.0, width=0.5)],
                           [Weather(-53, velocity=-4.0, width=0.5)], GATES)
    assert metrics.leakage(scn, "weather2", metrics.settings_for("C"), 2, trips=(0,), scramble=True)[0].db < 15.0


def velocity_bias(band, velocity, changes=None):
    scn = metrics.scenario(band, [Weather(-60, velocity=velocity, width=1.0), Clutter(-30)], [], 2 * GATES)
    rows = metrics.estimates(scn, metrics.settings_for(band, **(changes or {})), 7)
    errors = metrics.circular_error([r[0]["velocity"] for r in rows], velocity, scn.nyquist)
    return float(np.mean(errors))


def test_velocity_bias_under_30db_clutter():
    assert abs(velocity_bias("X", 3.0)) < 0.5
    assert abs(velocity_bias("C", 6.0)) < 0.5


def test_velocity_bias_measurement_fails_without_notch():
    assert abs(velocity_bias("X", 3.0, {"notch_mode": 3})) > 1.0


def test_dr5_case():
    # the first two batches of the bar script's DR-5 figure at 0.5 m/s
    from rsp import bars
    parts = [bars.job_dr5(0.5, GATES, seed) for seed in range(2)]
    for trip in range(2):
        assert metrics.pooled_db([p[0][trip] for p in parts])[0] >= 40.0
    assert metrics.pooled_db([p[1][0] for p in parts])[0] >= 25.0


def dr10_case(changes=None, scramble=False):
    t1 = [Weather(-50, velocity=4.0, width=0.5, zdr_db=2.0, rhohv=0.98, phidp_deg=40)]
    t2 = [Weather(-51, velocity=-6.0, width=0.5, zdr_db=0.0, rhohv=0.98, phidp_deg=-20)]
    scn = metrics.scenario("C", t1, t2, 2 * GATES)
    rows = metrics.estimates(scn, metrics.settings_for("C", **(changes or {})), 4, scramble=scramble)
    zdr = [np.mean([r[t]["zdr"] for r in rows]) for t in range(2)]
    rho = [np.mean([r[t]["rhohv"] for r in rows]) for t in range(2)]
    return zdr, rho


def test_dr10_zdr_and_rhohv_unbiased():
    zdr, rho = dr10_case()
    assert abs(zdr[0] - 2.0) <= 0.2 and abs(zdr[1]) <= 0.2
    assert abs(rho[0] - 0.98) <= 0.01 and abs(rho[1] - 0.98) <= 0.01


def test_dr10_measurement_fails_with_wrong_phase_differences():
    zdr, rho = dr10_case(scramble=True)
    assert abs(zdr[0] - 2.0) > 0.2 or abs(rho[0] - 0.98) > 0.01
