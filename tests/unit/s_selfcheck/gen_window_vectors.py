#!/usr/bin/env python3
# ============================================================================
# gen_window_vectors.py : stretched windows for dwells of 16 to 64 pulses
# ============================================================================

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from rsp import spectral  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Write stretched window vectors")
    parser.add_argument("out", type=Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "stretch_out.txt", "w") as expected:
        for name, code in spectral.WINDOW_CODE.items():
            for pulses in range(16, 65):
                expected.write(f"{code} {pulses:02x}\n")
                for weight in spectral.window_table(name, pulses):
                    expected.write(f"{int(weight):05x}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
