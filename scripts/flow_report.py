#!/usr/bin/env python3
# ============================================================================
# flow_report.py : check and summarize nextpnr results
# ============================================================================
"""Summarize a pack log or a routed report, and fail on a missed clock.

  flow_report.py pack PACK.log
  flow_report.py pnr REPORT.json PNR.log

Every section that the summary needs must be present; a missing one fails.
"""

import json
import re
import sys

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO",
             "EHXPLLL", "IOLOGIC", "SIOLOGIC", "DCCA"]


def fail(message):
    print(f"flow_report: {message}")
    sys.exit(1)


def pack_summary(log_path):
    text = open(log_path).read()
    luts = re.search(r"Total LUT4s:\s+(\d+)/(\d+)", text)
    dffs = re.search(r"Total DFFs:\s+(\d+)/(\d+)", text)
    table = re.findall(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%", text)
    if not (luts and dffs and table):
        fail(f"{log_path}: utilisation section missing")
    usage = {name: (int(used), int(available)) for name, used, available, _ in table}
    print(f"LUT4 {luts.group(1)}/{luts.group(2)}, DFF {dffs.group(1)}/{dffs.group(2)}")
    over = [name for name, match in (("LUT4", luts), ("DFF", dffs)) if int(match.group(1)) > int(match.group(2))]
    for name in ("DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL"):
        if name not in usage:
            fail(f"{log_path}: no {name} line")
        used, available = usage[name]
        print(f"{name:12s} {used:6d}/{available}")
        if used > available:
            fail(f"{name} over capacity")
    if over:
        fail(f"{' and '.join(over)} over capacity")
    if "ERROR" in text:
        fail(f"{log_path}: errors reported")
    return 0


def pnr_summary(report_path, log_path):
    report = json.load(open(report_path))
    for key in ("fmax", "utilization", "critical_paths"):
        if key not in report:
            fail(f"{report_path}: section {key} missing")
    if not report["fmax"]:
        fail(f"{report_path}: no constrained clock")

    missed = 0
    print(f"{'clock':40s} {'achieved':>10s} {'target':>10s}")
    for clock, figures in sorted(report["fmax"].items()):
        achieved, target = figures["achieved"], figures["constraint"]
        state = "met" if achieved >= target else "MISSED"
        missed += achieved < target
        print(f"{clock:40s} {achieved:10.2f} {target:10.2f} {state}")
    for name in RESOURCES:
        if name in report["utilization"]:
            figures = report["utilization"][name]
            print(f"{name:14s} {figures['used']:6d}/{figures['available']}")

    log = open(log_path).read()
    hold = re.findall(r"Hold(?:/min)? time violation", log, re.IGNORECASE)
    unconstrained = re.findall(r"unconstrained", log, re.IGNORECASE)
    if hold:
        print(f"hold: {len(hold)} violations reported")
    if re.search(r"^ERROR", log, re.MULTILINE):
        fail("nextpnr reported errors")
    if missed or hold:
        fail(f"{missed} clocks missed, {len(hold)} hold violations")
    if unconstrained:
        print(f"note: {len(unconstrained)} lines mention unconstrained paths")
    return 0


def main(argv):
    if len(argv) == 2 and argv[0] == "pack":
        return pack_summary(argv[1])
    if len(argv) == 3 and argv[0] == "pnr":
        return pnr_summary(argv[1], argv[2])
    sys.exit(__doc__)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
