#!/usr/bin/env python3
# ============================================================================
# placement_png.py : small placement picture of a routed image
# ============================================================================
"""Draw the placement of a routed image as a small PNG.

  placement_png.py ROUTED.json OUT.png

Each tile is a 4 x 4 pixel square coloured by the region that holds most of
its cells: shell (blue), front end (green), variant core (red), other (grey).
"""

import collections
import json
import re
import struct
import sys
import zlib

SCALE = 4
COLOURS = {
    "shell": (60, 110, 220), "front_end": (40, 170, 70),
    "core": (210, 60, 50), "other": (150, 150, 150),
}


def region(name, cell):
    if "rsp_shell_cell" in cell["attributes"]:
        return "shell"
    if name.startswith("u_front_end"):
        return "front_end"
    if name.startswith("u_core"):
        return "core"
    return "other"


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3])
                    for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main(argv):
    if len(argv) != 2:
        sys.exit(__doc__)
    netlist = json.load(open(argv[0]))
    tops = [m for m in netlist["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit("placement_png: no single top module")

    tiles = collections.defaultdict(collections.Counter)
    for name, cell in tops[0]["cells"].items():
        bel = cell["attributes"].get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            tiles[(int(match.group(1)), int(match.group(2)))][region(name, cell)] += 1
    if not tiles:
        sys.exit("placement_png: no placed cell")

    width = (max(x for x, _ in tiles) + 2) * SCALE
    height = (max(y for _, y in tiles) + 2) * SCALE
    pixels = bytearray([255] * width * height * 3)
    for (x, y), counts in tiles.items():
        colour = COLOURS[counts.most_common(1)[0][0]]
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                offset = ((y * SCALE + dy) * width + x * SCALE + dx) * 3
                pixels[offset:offset + 3] = bytes(colour)
    write_png(argv[1], width, height, pixels)
    print(f"placement_png: {len(tiles)} tiles, {width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
