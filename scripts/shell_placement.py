#!/usr/bin/env python3
# ============================================================================
# shell_placement.py : extract and compare shell cell placement
# ============================================================================
"""Extract the shell's placement from a routed netlist, or compare images.

  shell_placement.py extract ROUTED.json OUT.json
  shell_placement.py compare REFERENCE.json ROUTED.json [ROUTED.json ...]

A shell cell is one that carries the rsp_shell_cell attribute, or a cell that
nextpnr created inside a carry chain whose other cells are shell cells.
"""

import json
import sys


def routed_cells(path):
    netlist = json.load(open(path))
    tops = [m for m in netlist["modules"].values()
            if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"{path}: expected one top module, found {len(tops)}")
    return tops[0]["cells"]


def shell_bels(path):
    cells = routed_cells(path)
    shell = {}
    for name, cell in cells.items():
        bel = cell["attributes"].get("NEXTPNR_BEL")
        if "rsp_shell_cell" in cell["attributes"]:
            if not bel:
                sys.exit(f"{path}: shell cell {name} is not placed")
            shell[name] = bel
    if not shell:
        sys.exit(f"{path}: no shell cells found")

    # Carry-chain members that nextpnr added next to shell cells
    slices = {bel.rsplit(".", 1)[0] for bel in shell.values()}
    for name, cell in cells.items():
        bel = cell["attributes"].get("NEXTPNR_BEL", "")
        if name.startswith("$nextpnr_CCU2C") and bel.rsplit(".", 1)[0] in slices:
            shell[name] = bel
    return shell


def main(argv):
    if len(argv) >= 3 and argv[0] == "extract":
        shell = shell_bels(argv[1])
        json.dump(shell, open(argv[2], "w"), indent=0, sort_keys=True)
        print(f"extract: {len(shell)} shell cells")
        return 0
    if len(argv) >= 3 and argv[0] == "compare":
        reference = json.load(open(argv[1]))
        failed = 0
        for path in argv[2:]:
            image = shell_bels(path)
            moved = [n for n, b in reference.items() if image.get(n) != b]
            extra = sorted(set(image) - set(reference))
            print(f"{path}: {len(reference) - len(moved)} of {len(reference)} "
                  f"shell cells on their reference BEL, {len(extra)} unexpected")
            for name in moved[:10]:
                print(f"  moved: {name} {reference[name]} -> {image.get(name)}")
            failed += bool(moved or extra)
        print("shell placement identical" if not failed else "shell placement differs")
        return 1 if failed else 0
    sys.exit(__doc__)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
