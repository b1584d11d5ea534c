#!/usr/bin/env python3
# ============================================================================
# seed_summary.py : closure over the committed seed and three others
# ============================================================================
"""Report every seed's clocks and decide closure.

  seed_summary.py IMAGE_DIR SEED [SEED ...]

The first seed is the committed one. Closure needs it and at least one of
the others to meet every clock, hold included. Every seed is reported.
"""

import json
import pathlib
import sys


def main(argv):
    if len(argv) < 2:
        sys.exit(__doc__)
    folder, seeds = pathlib.Path(argv[0]), argv[1:]
    met = {}
    for seed in seeds:
        rc_file = folder / f"seed{seed}.rc"
        report = folder / f"seed{seed}" / "report.json"
        if not rc_file.is_file() or not report.is_file():
            print(f"seed {seed}: no result")
            met[seed] = False
            continue
        figures = json.load(open(report))["fmax"]
        line = ", ".join(f"{clock.replace('$glbnet$', '')} {f['achieved']:.1f}/{f['constraint']:.0f}"
                         for clock, f in sorted(figures.items()))
        met[seed] = rc_file.read_text().strip() == "0"
        print(f"seed {seed}: {'met' if met[seed] else 'missed'}: {line}")
    committed, others = seeds[0], seeds[1:]
    closed = met[committed] and any(met[s] for s in others)
    print("closure: " + ("met" if closed else "not met"))
    return 0 if closed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
