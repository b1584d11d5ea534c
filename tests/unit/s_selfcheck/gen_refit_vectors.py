#!/usr/bin/env python3
# ============================================================================
# gen_refit_vectors.py : model vectors for the refit engine testbench
# ============================================================================

import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from rsp import spectral  # noqa: E402

MASK48 = (1 << 48) - 1


def spectrum_case(rng, force_passes):
    k = spectral.SIGNED_BIN
    level = 2.0 ** rng.uniform(10, 38)
    noise = 2.0 ** rng.uniform(4, 30)
    centre = rng.uniform(-32, 32)
    width = rng.uniform(0.6, 8)
    distance = (k - centre + 32) % 64 - 32
    shape = level * np.exp(-0.5 * (distance / width) ** 2)
    rows = np.zeros((2, 64), np.int64)
    for pol in range(2):
        mean = shape * rng.uniform(0.3, 1.0) + noise
        rows[pol] = np.minimum(np.round(mean * rng.exponential(1.0, 64) * 4), 2 ** 42).astype(np.int64)
    choice = rng.integers(0, 10)
    half = int(rng.integers(0, 16))
    notch = spectral.notch_mask(half) if choice else np.zeros(64, bool)
    weather = bool(rng.integers(0, 5)) or force_passes
    noise_q2 = [int(noise * 4 * rng.uniform(0.5, 2)) for _ in range(2)]
    return rows, notch, weather, noise_q2


def write_case(stimulus, expected, rng, force_passes):
    settings = spectral.BackendSettings()
    settings.max_passes = 12 if force_passes else int(rng.integers(1, 13))
    settings.settle_shift = 15 if force_passes else int(rng.integers(0, 16))
    settings.settle_velocity = 0 if force_passes else int(rng.integers(0, 2000))
    stimulus.write(f"{settings.max_passes:x} {settings.settle_shift:x} {settings.settle_velocity:x}\n")
    for _ in range(2):
        rows, notch, weather, noise_q2 = spectrum_case(rng, force_passes)
        if force_passes and not notch.any():
            notch = spectral.notch_mask(3)
        mask = sum(1 << k for k in range(64) if notch[k])
        stimulus.write(f"{int(weather)} {mask:016x} {noise_q2[0]:012x} {noise_q2[1]:012x}\n")
        for k in range(64):
            stimulus.write(f"{int(rows[0, k]):012x} {int(rows[1, k]):012x}\n")
        result = spectral.refit(rows, notch, noise_q2, weather, settings)
        centre = result.centre_q10 & 0xFFFF
        expected.write(f"{result.passes:x} {int(result.settled)} {centre:04x} {result.variance_q8:05x}\n")
        for k in range(64):
            h = int(result.spectrum[0, k])
            v = int(result.spectrum[1, k])
            if h > MASK48 or v > MASK48 or h < 0 or v < 0:
                raise ValueError("refit row beyond 48 bits")
            expected.write(f"{h:012x} {v:012x}\n")


def main():
    parser = argparse.ArgumentParser(description="Write refit engine vectors")
    parser.add_argument("out", type=Path)
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--pairs", type=int, default=60)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    with open(args.out / "refit_in.txt", "w") as stimulus, open(args.out / "refit_out.txt", "w") as expected:
        for index in range(args.pairs):
            write_case(stimulus, expected, rng, force_passes=index % 4 == 0)
    return 0


if __name__ == "__main__":
    sys.exit(main())
