#!/usr/bin/env python3
# ============================================================================
# ooc_check.py : limits on an out-of-context run, from its reports
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path


def cell_counts(stat_text):
    counts = {}
    for name in ("LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "PDPW16KD", "MULT18X18D"):
        found = re.findall(rf"^\s*(\d+)\s+{name}\s*$", stat_text, re.MULTILINE)
        counts[name] = int(found[-1]) if found else 0
    if not any(counts.values()):
        raise ValueError("no cell counts in the yosys statistics")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stat", required=True, help="yosys stat output")
    parser.add_argument("--report", required=True, help="nextpnr --report JSON")
    parser.add_argument("--freq", type=float, required=True, help="target in MHz")
    parser.add_argument("--max-mult", type=int, required=True)
    parser.add_argument("--max-ebr", type=int, required=True)
    args = parser.parse_args()

    counts = cell_counts(Path(args.stat).read_text())
    report = json.loads(Path(args.report).read_text())
    fmax = report["fmax"]
    if not fmax:
        raise ValueError("no clock in the nextpnr report")
    used = {name: value["used"] for name, value in report["utilization"].items()}

    failures = []
    for clock, figures in fmax.items():
        print(f"clock {clock}: {figures['achieved']:.1f} MHz achieved, {args.freq:.1f} MHz target")
        if figures["achieved"] < args.freq:
            failures.append(f"clock {clock} below target")
    mult = max(counts["MULT18X18D"], used.get("MULT18X18D", 0))
    ebr = max(counts["DP16KD"] + counts["PDPW16KD"], used.get("DP16KD", 0))
    print(f"LUT4 {counts['LUT4']}, CCU2C {counts['CCU2C']}, FF {counts['TRELLIS_FF']}, "
          f"DPR16X4 {counts['TRELLIS_DPR16X4']}, EBR {ebr}, MULT18X18D {mult}")
    print(f"placed: TRELLIS_COMB {used.get('TRELLIS_COMB', 0)}, TRELLIS_FF {used.get('TRELLIS_FF', 0)}, "
          f"TRELLIS_RAMW {used.get('TRELLIS_RAMW', 0)}")
    if mult > args.max_mult:
        failures.append(f"{mult} MULT18X18D above {args.max_mult}")
    if ebr > args.max_ebr:
        failures.append(f"{ebr} EBR above {args.max_ebr}")
    for failure in failures:
        print("FAIL", failure)
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
