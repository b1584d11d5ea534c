#!/usr/bin/env python3
# ============================================================================
# gen_remodulate_vectors.py : model vectors for the remodulation testbench
# ============================================================================

import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from rsp import spectral  # noqa: E402


def hex_word(value, width):
    return f"{int(value) & ((1 << width) - 1):0{(width + 3) // 4}x}"


def main():
    parser = argparse.ArgumentParser(description="Write remodulation vectors")
    parser.add_argument("out", type=Path)
    parser.add_argument("--seed", type=int, default=17)
    parser.add_argument("--blocks", type=int, default=200)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    with open(args.out / "remodulate_in.txt", "w") as stimulus, \
         open(args.out / "remodulate_out.txt", "w") as expected:
        for _ in range(args.blocks):
            bits = int(rng.integers(2, 22))
            limit = (1 << bits) - 1
            re = rng.integers(-limit, limit + 1, (2, 64))
            im = rng.integers(-limit, limit + 1, (2, 64))
            pulses = int(rng.choice([16, 32, 48, 64, int(rng.integers(16, 65))]))
            to_trip = int(rng.integers(0, 2))
            difference = rng.integers(0, 1 << 16, pulses)
            block = spectral.Block(re.astype(np.int64), im.astype(np.int64), 0)
            shift = spectral.shared_shift(block.re, block.im) - 1
            out = spectral.remodulate(block, difference, to_trip, pulses)
            stimulus.write(f"{hex_word(shift, 6)} {to_trip} {pulses:02x}\n")
            for row in range(2):
                for n in range(64):
                    code = int(difference[n]) if n < pulses else 0
                    stimulus.write(f"{hex_word(re[row, n], 24)} {hex_word(im[row, n], 24)} {code:04x}\n")
                    expected.write(f"{hex_word(out.re[row, n], 18)} {hex_word(out.im[row, n], 18)}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
