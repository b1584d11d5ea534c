#!/usr/bin/env python3
# ============================================================================
# check_cordic.py : CORDIC against the reference on random and edge vectors
# ============================================================================

import random
import subprocess
import sys
from pathlib import Path

import fe_reference as ref

ROOT = Path(__file__).resolve().parents[3]


def vectors(count, seed=3):
    rng = random.Random(seed)
    cases = [(0, 0), (1, 0), (-1, 0), (0, 1), (0, -1), (-1, -1), ((1 << 47) - 1, 0),
             (-(1 << 47) + 1, -(1 << 47) + 1), (-3, 1), (-(1 << 22) - 1, 5), (1 << 21, -(1 << 21))]
    for _ in range(count):
        bits = rng.randint(1, 47)
        cases.append((rng.randint(-(1 << bits) + 1, (1 << bits) - 1),
                      rng.randint(-(1 << bits) + 1, (1 << bits) - 1)))
    return cases


def main():
    work = ROOT / "build" / "rtl-fe" / "cordic"
    work.mkdir(parents=True, exist_ok=True)
    ref.write_hex(work / "atan.hex", ref.ATAN, 24)
    cases = vectors(3000)
    (work / "stimulus.txt").write_text("".join(f"{x} {y}\n" for x, y in cases))
    defines = [f"+define+ATAN_FILE=\"{work / 'atan.hex'}\"", f"+define+STIMULUS=\"{work / 'stimulus.txt'}\"",
               f"+define+RESPONSE=\"{work / 'response.txt'}\""]
    here = Path(__file__).parent
    subprocess.run(["verilator", "--binary", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "tb_fe_cordic",
                    "-Mdir", str(work / "obj")] + defines +
                   [str(ROOT / "rtl" / "front_end" / "rsp_cordic.sv"), str(here / "tb_fe_cordic.sv")],
                   check=True, stdout=subprocess.DEVNULL)
    subprocess.run([str(work / "obj" / "Vtb_fe_cordic")], check=True, stdout=subprocess.DEVNULL)
    got = [int(v) for v in (work / "response.txt").read_text().split()]
    errors = 0
    if len(got) != len(cases):
        print(f"{len(got)} results for {len(cases)} vectors")
        return 1
    for (x, y), value in zip(cases, got):
        want = ref.cordic(x, y)
        if value != want:
            errors += 1
            if errors < 10:
                print(f"cordic({x}, {y}) = {value}, expected {want}")
    print(f"checked {len(cases)}, errors {errors}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
