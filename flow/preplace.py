# ============================================================================
# preplace.py : floorplan regions and the locked shell placement
# ============================================================================
# nextpnr --pre-place script. Tiles run from X 0 (left) to 126 and from Y 0
# (top) to 95. DSP rows sit at Y 10, 34 and 58. Front-end and core regions
# are left out: with them the router had 1.6 times the overuse of the
# unconstrained run after 150,000 arcs, and took eight times as long.
import json
import os

# ----------------------------------------------------------------------------
# Regions                 x0   y0   x1   y1
# ----------------------------------------------------------------------------
REGIONS = {
    "capture_left":   (1,   6,  24,  50),
    "capture_right":  (102, 6,  125, 50),
    "host":           (28,  1,  100, 24),
    "memory":         (16,  66, 112, 94),
}

# First matching prefix wins
ASSIGNMENTS = [
    ("u_shell_io.u_shell.g_capture[0].", "capture_left"),
    ("u_shell_io.u_shell.g_capture[2].", "capture_left"),
    ("u_shell_io.u_shell.g_capture[1].", "capture_right"),
    ("u_shell_io.u_shell.u_memory.",     "memory"),
    ("u_shell_io.u_shell.u_eth.",        "host"),
    ("u_shell_io.u_shell.u_router.",     "host"),
]

for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

# ----------------------------------------------------------------------------
# Locked shell cells, in every image but the reference
# ----------------------------------------------------------------------------
locked = {}
if os.environ.get("RSP_SHELL_PLACEMENT"):
    locked = json.load(open(os.environ["RSP_SHELL_PLACEMENT"]))
    missing = [name for name in locked if name not in ctx.cells]
    if missing:
        raise RuntimeError(f"{len(missing)} shell cells absent, first {missing[0]}")
    for name, bel in locked.items():
        ctx.cells[name].setAttr("BEL", bel)

# Fabric cells only, because I/O logic sits at its pins
FABRIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B"}

# The regions shape the reference run only. The heap placer, which the
# locked images need, found no legal placement with them, and a locked
# image's shell cells are fixed anyway.
use_regions = not locked and os.environ.get("RSP_REGIONS", "1") == "1"

constrained = 0
for name, cell in ctx.cells:
    if not use_regions or str(cell.type) not in FABRIC:
        continue
    for prefix, region in ASSIGNMENTS:
        if name.startswith(prefix):
            ctx.constrainCellToRegion(name, region)
            constrained += 1
            break

print(f"preplace: {len(locked)} shell cells locked, {constrained} cells in regions")
