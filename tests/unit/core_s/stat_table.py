#!/usr/bin/env python3
# ============================================================================
# stat_table.py : per-submodule cell counts from a hierarchical yosys stat
# ============================================================================

import argparse
import re
import sys

CELLS = ("LUT4", "CCU2C", "DP16KD", "MULT18X18D", "TRELLIS_DPR16X4", "TRELLIS_FF")


def parse(text):
    """Local counts per module, keyed by instance path (top for the top)."""
    modules = {}
    for match in re.finditer(r"^=== (\S+) ===\n(.*?)(?=^=== |\Z)", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        if name == "design":
            continue
        counts = dict.fromkeys(CELLS, 0)
        for line in body.splitlines():
            cell = re.match(r"^\s+(\d+)\s+(\S+)$", line)
            if cell and cell.group(2) in CELLS:
                counts[cell.group(2)] = int(cell.group(1))
        path = name.split("$", 1)[1] if "$" in name else name
        modules[path] = counts
    return modules


def main():
    parser = argparse.ArgumentParser(description="Sum yosys stat per submodule of the top")
    parser.add_argument("stat")
    parser.add_argument("--top", default="rsp_core_s")
    args = parser.parse_args()
    modules = parse(open(args.stat).read())
    if args.top not in modules:
        print(f"FAIL stat-table: no module {args.top} in {args.stat}")
        return 1

    groups = {}
    for path, counts in modules.items():
        parts = path.split(".")
        key = parts[1] if len(parts) > 1 else "(own logic)"
        total = groups.setdefault(key, dict.fromkeys(CELLS, 0))
        for cell in CELLS:
            total[cell] += counts[cell]

    print(f"{'Instance':<16}" + "".join(f"{cell:>16}" for cell in CELLS))
    whole = dict.fromkeys(CELLS, 0)
    for key in sorted(groups):
        print(f"{key:<16}" + "".join(f"{groups[key][cell]:>16,}" for cell in CELLS))
        for cell in CELLS:
            whole[cell] += groups[key][cell]
    print(f"{'total':<16}" + "".join(f"{whole[cell]:>16,}" for cell in CELLS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
