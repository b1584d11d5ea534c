# ============================================================================
# bars.py : customer bar measurements of the variant S back end
# ============================================================================

import argparse
import subprocess
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import numpy as np

from . import metrics
from .weather import Clutter, Scenario, Weather

ROOT = Path(__file__).resolve().parents[2]
BANDS = ("X", "C")


def nyquist(band):
    return Scenario(band=band).nyquist


def batch_velocity(seed, band):
    return float(np.random.default_rng(1000 + seed).uniform(-nyquist(band), nyquist(band)))


def weather_velocities(rng, band, count):
    """Velocities drawn uniformly with |v| >= 3 m/s.

    Weather narrower than the clutter model at zero velocity cannot be told
    from clutter without a clutter map, so the bars start at 3 m/s, as the
    velocity bar does.
    """
    va = nyquist(band)
    magnitude = rng.uniform(3.0, va, count)
    sign = np.where(rng.uniform(size=count) < 0.5, -1.0, 1.0)
    return magnitude * sign


# ============================================================================
# Jobs, one batch each
# ============================================================================

def job_clutter(band, width, gates, seed):
    va = nyquist(band)
    scn = metrics.scenario(band, [Weather(-60, velocity=batch_velocity(seed, band), width=width,
                                          zdr_db=1.0, rhohv=0.98), Clutter(-10)], [], gates)
    return metrics.leakage(scn, "clutter1", metrics.settings_for(band), seed)


def job_second(band, width, ratio_db, gates, seed):
    rng = np.random.default_rng(2000 + seed)
    v1, v2 = weather_velocities(rng, band, 2)
    scn = metrics.scenario(band, [Weather(-50, velocity=v1, width=width)],
                           [Weather(-50 + ratio_db, velocity=v2, width=width)], gates)
    return metrics.leakage(scn, "weather2", metrics.settings_for(band), seed, trips=(0,))


def job_velocity(band, width, velocity, gates, seed):
    scn = metrics.scenario(band, [Weather(-60, velocity=velocity, width=width), Clutter(-30)], [], gates)
    rows = metrics.estimates(scn, metrics.settings_for(band), 3000 + seed)
    measured = [row[0]["velocity"] for row in rows]
    return metrics.circular_error(measured, velocity, scn.nyquist)


def job_dr5(width, gates, seed):
    rng = np.random.default_rng(4000 + seed)
    v1, v2 = weather_velocities(rng, "X", 2)
    scn = metrics.scenario("X", [Weather(-60, velocity=v1, width=width), Clutter(-30)],
                           [Weather(-25, velocity=v2, width=width)], gates)
    settings = metrics.settings_for("X")
    clutter = metrics.leakage(scn, "clutter1", settings, seed)
    second = metrics.leakage(scn, "weather2", settings, seed, trips=(0,))
    return clutter, second


def job_dr10(band, width, alone, gates, seed):
    rng = np.random.default_rng(5000 + seed)
    v1, v2 = weather_velocities(rng, band, 2)
    t1 = [Weather(-50, velocity=v1, width=width, zdr_db=2.0, rhohv=0.98, phidp_deg=40)]
    t2 = [Weather(-51, velocity=v2, width=width, zdr_db=0.0, rhohv=0.98, phidp_deg=-20)]
    scn = metrics.scenario(band, t1, [] if alone else t2, gates)
    rows = metrics.estimates(scn, metrics.settings_for(band), 6000 + seed)
    trips = range(1) if alone else range(2)
    return [[(row[t]["zdr"], row[t]["rhohv"]) for row in rows] for t in trips]


# Converter headroom: clutter peaks stay below full scale 6 dB lower.
CHAIN_SHIFT = -6.0

# Receiver noise of the chain at the gate, measured on noise-only dwells
# (0.96 LSB**2 per pulse, receiver plus converter), as the host would set it.
CHAIN_NOISE = 246


def chain_settings(band):
    return metrics.settings_for(band, noise_h=CHAIN_NOISE, noise_v=CHAIN_NOISE)


def job_chain_clutter(band, gates, seed):
    scn = metrics.scenario(band, [Weather(-60 + CHAIN_SHIFT, velocity=batch_velocity(seed, band), width=1.0),
                                  Clutter(-10 + CHAIN_SHIFT)], [], gates, noise_db=-80 + CHAIN_SHIFT)
    return metrics.chain_leakage(scn, "clutter1", chain_settings(band), seed)


# Without clutter the case-3 run sits 18 dB higher, with the receiver noise
# raised to keep a 30 dB SNR. Converter rounding is not linear, so at the
# clutter runs' levels its change between the runs with and without the
# second trip would count as second-trip residue.
CHAIN_SECOND_SHIFT = 18.0
CHAIN_SECOND_NOISE = 43400       # -62 dB plus rounding, LSB**2 Q8


def job_chain_second(band, width, gates, seed):
    rng = np.random.default_rng(2000 + seed)
    v1, v2 = weather_velocities(rng, band, 2)
    shift = CHAIN_SECOND_SHIFT
    scn = metrics.scenario(band, [Weather(-50 + shift, velocity=v1, width=width)],
                           [Weather(-53 + shift, velocity=v2, width=width)], gates, noise_db=-80 + shift)
    settings = metrics.settings_for(band, noise_h=CHAIN_SECOND_NOISE, noise_v=CHAIN_SECOND_NOISE)
    return metrics.chain_leakage(scn, "weather2", settings, seed, trips=(0,))


def job_chain_velocity(band, velocity, gates, seed):
    scn = metrics.scenario(band, [Weather(-60 + CHAIN_SHIFT, velocity=velocity, width=1.0),
                                  Clutter(-30 + CHAIN_SHIFT)], [], gates, noise_db=-80 + CHAIN_SHIFT)
    rows = metrics.chain_estimates(scn, chain_settings(band), 3000 + seed)
    return metrics.circular_error([row[0]["velocity"] for row in rows], velocity, scn.nyquist)


# ============================================================================
# Bars
# ============================================================================

class Runner:
    def __init__(self, workers):
        self.pool = ProcessPoolExecutor(max_workers=workers)

    def map(self, function, argument_lists):
        futures = [self.pool.submit(function, *args) for args in argument_lists]
        return [f.result() for f in futures]


def clutter_bar(runner, batches, gates):
    rows = []
    for band in BANDS:
        parts = runner.map(job_clutter, [(band, 1.0, gates, s) for s in range(batches)])
        for trip in range(2):
            value, spread = metrics.pooled_db([p[trip] for p in parts])
            rows.append((f"clutter 50 dB over weather, {band} band, trip {trip + 1}",
                         value, spread, ">= 40 dB", value >= 40.0, batches * gates))
    return rows


def second_bar(runner, batches, gates):
    rows = []
    for band in BANDS:
        for width in (0.5, 1.0):
            for ratio_db, name in ((10.0, "second trip 10 dB over first"),
                                   (-3.0, "case 3, second trip 3 dB under first")):
                parts = runner.map(job_second, [(band, width, ratio_db, gates, s) for s in range(batches)])
                value, spread = metrics.pooled_db([p[0] for p in parts])
                rows.append((f"{name}, {band} band, width {width} m/s", value, spread,
                             ">= 25 dB", value >= 25.0, batches * gates))
    return rows


def velocity_bar(runner, batches, gates):
    rows = []
    for band in BANDS:
        va = nyquist(band)
        points = np.round(np.linspace(3.0, va, 6), 2)
        for width in (1.0, 2.0):
            for v in points:
                errors = runner.map(job_velocity, [(band, width, float(v), gates, s) for s in range(batches)])
                means = [float(np.mean(e)) for e in errors]
                bias = float(np.mean(np.concatenate(errors)))
                rows.append((f"velocity bias, {band} band, width {width} m/s, {v:.2f} m/s",
                             bias, float(np.std(means)), "|bias| < 0.5 m/s", abs(bias) < 0.5, batches * gates))
    return rows


def dr5_bar(runner, batches, gates):
    rows = []
    for width in (0.5, 1.0):
        parts = runner.map(job_dr5, [(width, gates, s) for s in range(batches)])
        for trip in range(2):
            value, spread = metrics.pooled_db([p[0][trip] for p in parts])
            rows.append((f"DR-5 clutter suppression, width {width} m/s, trip {trip + 1}",
                         value, spread, ">= 40 dB", value >= 40.0, batches * gates))
        value, spread = metrics.pooled_db([p[1][0] for p in parts])
        rows.append((f"DR-5 second trip in trip 1, width {width} m/s", value, spread,
                     ">= 25 dB", value >= 25.0, batches * gates))
    return rows


def dr10_bar(runner, batches, gates):
    rows = []
    truth = {0: (2.0, 0.98), 1: (0.0, 0.98)}
    for band in BANDS:
        for width in (0.5, 1.0):
            parts = runner.map(job_dr10, [(band, width, False, gates, s) for s in range(batches)])
            alone = runner.map(job_dr10, [(band, width, True, gates, s) for s in range(batches)])
            reference_rho = float(np.mean([r[1] for a in alone for r in a[0]]))
            for trip in range(2):
                zdr = [np.mean([r[0] for r in p[trip]]) for p in parts]
                rho = [np.mean([r[1] for r in p[trip]]) for p in parts]
                zdr_bias = float(np.mean(zdr)) - truth[trip][0]
                rho_bias = float(np.mean(rho)) - truth[trip][1]
                rows.append((f"DR-10 ZDR bias, {band} band, width {width} m/s, trip {trip + 1}",
                             zdr_bias, float(np.std(zdr)), "|bias| <= 0.2 dB", abs(zdr_bias) <= 0.2,
                             batches * gates))
                rows.append((f"DR-10 rhohv bias, {band} band, width {width} m/s, trip {trip + 1}"
                             f" (trip 1 alone {reference_rho - 0.98:+.4f})",
                             rho_bias, float(np.std(rho)), "|bias| <= 0.01", abs(rho_bias) <= 0.01,
                             batches * gates))
    return rows


def chain_bar(runner, batches, gates):
    rows = []
    batches = max(2, batches // 2)
    used = gates - 4
    for band in BANDS:
        parts = runner.map(job_chain_clutter, [(band, gates, s) for s in range(batches)])
        for trip in range(2):
            value, spread = metrics.pooled_db([p[trip] for p in parts])
            rows.append((f"chain: clutter 50 dB over weather, {band} band, trip {trip + 1}",
                         value, spread, ">= 40 dB", value >= 40.0, batches * used))
        errors = runner.map(job_chain_velocity, [(band, 3.0, gates, s) for s in range(batches)])
        bias = float(np.mean(np.concatenate(errors)))
        rows.append((f"chain: velocity bias, {band} band, width 1.0 m/s, 3.00 m/s", bias,
                     float(np.std([np.mean(e) for e in errors])), "|bias| < 0.5 m/s", abs(bias) < 0.5,
                     batches * used))
        parts = runner.map(job_chain_second, [(band, 0.5, gates, s) for s in range(batches)])
        value, spread = metrics.pooled_db([p[0] for p in parts])
        rows.append((f"chain: case 3, {band} band, width 0.5 m/s", value, spread, ">= 25 dB",
                     value >= 25.0, batches * used))
    return rows


BARS = {
    "clutter": clutter_bar,
    "second": second_bar,
    "velocity": velocity_bar,
    "dr5": dr5_bar,
    "dr10": dr10_bar,
    "chain": chain_bar,
}


# ============================================================================
# Report
# ============================================================================

def table(rows):
    lines = [f"{'Figure':<78} {'Value':>9} {'Spread':>7}  {'Bar':<18} {'Met':<4} {'Dwells':>6}"]
    for name, value, spread, bar, met, dwells in rows:
        lines.append(f"{name:<78} {value:>9.3f} {spread:>7.3f}  {bar:<18} {'yes' if met else 'NO':<4} {dwells:>6}")
    return "\n".join(lines)


def commit_hash():
    try:
        return subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, check=True,
                              capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Measure the variant S bars on the bit-exact model.")
    parser.add_argument("--bars", default=",".join(BARS), help="comma-separated subset of " + ",".join(BARS))
    parser.add_argument("--batches", type=int, default=8)
    parser.add_argument("--gates", type=int, default=32, help="dwells per batch")
    parser.add_argument("--workers", type=int, default=6)
    parser.add_argument("--table", type=Path, help="write the table to this file")
    args = parser.parse_args(argv)

    start = time.time()
    runner = Runner(args.workers)
    rows = []
    for name in args.bars.split(","):
        if name not in BARS:
            parser.error(f"unknown bar {name}")
        rows.extend(BARS[name](runner, args.batches, args.gates))
    text = table(rows)
    header = f"commit {commit_hash()}, {args.batches} batches of {args.gates} dwells, {time.time() - start:.0f} s"
    print(header)
    print(text)
    if args.table:
        args.table.write_text(header + "\n" + text + "\n")
    missed = [row for row in rows if not row[4]]
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
