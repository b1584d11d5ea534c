#!/usr/bin/env python3
# ============================================================================
# netlist_compare.py : compare yosys netlists apart from source lines
# ============================================================================
"""Compare two yosys JSON netlists, ignoring source positions.

  netlist_compare.py REFERENCE.json NETLIST.json

Source positions ("file.sv:12.3-14.9") reach both the src attributes and
the names that yosys gives to the cells and nets it creates, so an edit
that only moves lines changes the text of a netlist. Every position is
reduced to its file name here, and the modules, ports, cells and nets are
then compared as they are, bit numbers included. Exit 0 when the netlists
are the same, 1 when they differ, 2 when a file cannot be read.
"""

import json
import re
import sys
from collections import Counter

POSITION = re.compile(r"(\.s?vh?|\.v):\d+(\.\d+)?(-\d+(\.\d+)?)?")


def strip(text):
    return POSITION.sub(r"\1", text)


def attributes(values):
    return tuple(sorted((key, strip(str(value))) for key, value in values.items() if key != "src"))


def signature(module):
    ports = tuple(sorted((strip(name), port["direction"], tuple(port["bits"]))
                         for name, port in module.get("ports", {}).items()))
    cells = Counter()
    for name, cell in module.get("cells", {}).items():
        cells[(strip(name), cell["type"],
               tuple(sorted((key, str(value)) for key, value in cell.get("parameters", {}).items())),
               attributes(cell.get("attributes", {})),
               tuple(sorted((pin, tuple(map(str, bits))) for pin, bits in cell["connections"].items())))] += 1
    nets = Counter()
    for name, net in module.get("netnames", {}).items():
        nets[(strip(name), net.get("hide_name", 0), tuple(map(str, net["bits"])),
              attributes(net.get("attributes", {})))] += 1
    return ports, cells, nets


def load(path):
    try:
        with open(path) as handle:
            netlist = json.load(handle)
        return {strip(name): module for name, module in netlist["modules"].items()}
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL netlist-compare: {path}: {error}")
        sys.exit(2)


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip())
        return 2
    reference, netlist = load(sys.argv[1]), load(sys.argv[2])
    differences = []

    for name in sorted(set(reference) ^ set(netlist)):
        differences.append(f"module {name} in one netlist only")
    cell_total = 0
    for name in sorted(set(reference) & set(netlist)):
        ports_a, cells_a, nets_a = signature(reference[name])
        ports_b, cells_b, nets_b = signature(netlist[name])
        cell_total += sum(cells_a.values())
        if ports_a != ports_b:
            differences.append(f"module {name}: ports differ")
        for kind, a, b in (("cell", cells_a, cells_b), ("net", nets_a, nets_b)):
            only_a, only_b = a - b, b - a
            if only_a or only_b:
                example = next(iter(only_a or only_b))[0]
                differences.append(f"module {name}: {sum(only_a.values())} {kind}s only in the reference, "
                                   f"{sum(only_b.values())} only in the netlist (for example {example})")

    for line in differences[:20]:
        print(line)
    if differences:
        print(f"FAIL netlist-compare: {len(differences)} differences")
        return 1
    print(f"PASS netlist-compare: {len(reference)} modules, {cell_total} cells the same apart from source lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
