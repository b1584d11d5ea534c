#!/usr/bin/env python3
# ============================================================================
# ooc_check.py : out-of-context resource and Fmax check
# ============================================================================

import argparse
import re
import sys

FMAX = re.compile(r"Max frequency for clock '([^']+)': ([0-9.]+) MHz")
USE = re.compile(r"^Info:\s+(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D):\s+(\d+)/\s*(\d+)")


def main():
    parser = argparse.ArgumentParser(description="Check an out-of-context nextpnr log")
    parser.add_argument("unit")
    parser.add_argument("log")
    parser.add_argument("--target", type=float, required=True, help="MHz")
    args = parser.parse_args()

    try:
        text = open(args.log).read().splitlines()
    except OSError as error:
        print(f"FAIL {args.unit}: {error}")
        return 1

    fmax = {}
    use = {}
    for line in text:
        found = FMAX.search(line)
        if found:
            # the last report of a clock is the routed one
            fmax[found.group(1)] = float(found.group(2))
        found = USE.search(line)
        if found:
            use[found.group(1)] = int(found.group(2))

    missing = [name for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D") if name not in use]
    if missing or not fmax:
        print(f"FAIL {args.unit}: no {' '.join(missing) or 'Fmax'} line in {args.log}")
        return 1

    worst = min(fmax.values())
    status = "PASS" if worst >= args.target else "FAIL"
    print(f"{status} {args.unit}: Fmax {worst:.2f} MHz (target {args.target:.0f}), "
          f"LUT4 {use['TRELLIS_COMB']}, FF {use['TRELLIS_FF']}, "
          f"EBR {use['DP16KD']}, MULT18 {use['MULT18X18D']}")
    return 0 if status == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
