#!/usr/bin/env python3
# ============================================================================
# gen_moments_vectors.py : model vectors for the moments testbench
# ============================================================================

import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from rsp import moments, spectral  # noqa: E402


def hex_word(value, width):
    return f"{int(value) & ((1 << width) - 1):0{(width + 3) // 4}x}"


def trip_case(rng):
    k = spectral.SIGNED_BIN
    level = 2.0 ** rng.uniform(2, 18)
    centre = rng.uniform(-32, 32)
    width = rng.uniform(0.5, 10)
    distance = (k - centre + 32) % 64 - 32
    shape = level * np.exp(-0.25 * (distance / width) ** 2) + 2.0 ** rng.uniform(0, 8)
    re = np.zeros((2, 64), np.int64)
    im = np.zeros((2, 64), np.int64)
    phase = rng.uniform(0, 2 * np.pi)
    for pol in range(2):
        z = shape * (rng.normal(size=64) + 1j * rng.normal(size=64))
        if pol:
            z = 0.7 * z * np.exp(1j * phase) + 0.3 * shape * (rng.normal(size=64) + 1j * rng.normal(size=64))
        re[pol] = np.clip(np.round(z.real), -370000, 370000)
        im[pol] = np.clip(np.round(z.imag), -370000, 370000)
    block = spectral.Block(re, im, int(rng.integers(-20, 8)))
    rows = spectral.power(block) * 4
    half = int(rng.integers(-1, 12))
    notch = spectral.notch_mask(half)
    rows[:, notch] = (rows[:, notch] * rng.uniform(0, 1.5, (2, int(notch.sum())))).astype(np.int64)
    region = rng.integers(0, 4, 64) > 0 if rng.integers(0, 3) else np.ones(64, bool)
    noise_q2 = [int(2.0 ** rng.uniform(0, 30)) for _ in range(2)]
    if rng.integers(0, 4) == 0:
        noise_q2 = [int(rows[p].sum() // 50) for p in range(2)]
    trip = spectral.TripOutput(block, rows, notch, np.zeros(64, bool), region, noise_q2,
                               int(rng.integers(0, 13)), bool(rng.integers(0, 2)), bool(rng.integers(0, 2)))
    return trip


def main():
    parser = argparse.ArgumentParser(description="Write moments vectors")
    parser.add_argument("out", type=Path)
    parser.add_argument("--seed", type=int, default=13)
    parser.add_argument("--cases", type=int, default=150)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    with open(args.out / "moments_in.txt", "w") as stimulus, open(args.out / "moments_out.txt", "w") as expected:
        for _ in range(args.cases):
            settings = spectral.BackendSettings()
            settings.power_offset = int(rng.integers(-3000, 3000))
            settings.zdr_offset = int(rng.integers(-500, 500))
            settings.phidp_offset = int(rng.integers(-32768, 32768))
            settings.snr_threshold = int(rng.integers(-500, 3000))
            settings.sqi_threshold = int(rng.integers(0, 8000))
            settings.overlay_threshold = int(rng.integers(0, 8000))
            trips = [trip_case(rng), trip_case(rng)]
            window = ["rect", "hamming", "blackman"][int(rng.integers(0, 3))]
            weights = spectral.window_table(window, 64)
            energy, lag = spectral.window_sums(weights)
            gate = spectral.GateOutput(trips, window, energy, lag, 0, 0, 0)
            flags = [int(rng.integers(0, 4)) for _ in range(2)]
            header = [(f & 1) * moments.FLAG_TRIP_VALID | (f >> 1) * moments.FLAG_OVERRANGE for f in flags]
            records = moments.products(gate, settings, header)

            stimulus.write(" ".join([
                hex_word(energy, 24), hex_word(lag, 24), f"{spectral.WINDOW_CODE[window]}",
                hex_word(settings.power_offset, 16), hex_word(settings.zdr_offset, 16),
                hex_word(settings.phidp_offset, 16), hex_word(settings.snr_threshold, 16),
                hex_word(settings.sqi_threshold, 16), hex_word(settings.overlay_threshold, 16)]) + "\n")
            for trip, flag in zip(trips, flags):
                notch_mask = sum(1 << b for b in range(64) if trip.notch[b])
                region_mask = sum(1 << b for b in range(64) if trip.region[b])
                stimulus.write(" ".join([
                    f"{notch_mask:016x}", f"{region_mask:016x}",
                    hex_word(trip.noise_q2[0], 48), hex_word(trip.noise_q2[1], 48),
                    hex_word(trip.spectrum.exp, 8), f"{trip.passes:x}", f"{int(trip.settled)}",
                    f"{int(trip.first)}", f"{flag:x}"]) + "\n")
                for b in range(64):
                    stimulus.write(" ".join([
                        hex_word(trip.power[0, b], 48), hex_word(trip.power[1, b], 48),
                        hex_word(trip.spectrum.re[0, b], 20), hex_word(trip.spectrum.im[0, b], 20),
                        hex_word(trip.spectrum.re[1, b], 20), hex_word(trip.spectrum.im[1, b], 20)]) + "\n")
            for fields in records:
                expected.write(" ".join(hex_word(f, 16) for f in fields) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
