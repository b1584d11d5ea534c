# ============================================================================
# lock_shell.py : place shell cells on their reference BELs
# ============================================================================
# nextpnr --pre-place script. RSP_SHELL_PLACEMENT names a JSON map of cell
# name to BEL written from the reference run. A carry chain is locked whole,
# because nextpnr places a cluster from its root and rejects a partial lock.
import json
import os

placement = json.load(open(os.environ["RSP_SHELL_PLACEMENT"]))

missing = [name for name in placement if name not in ctx.cells]
if missing:
    raise RuntimeError(f"{len(missing)} shell cells absent, first {missing[0]}")

for name, bel in placement.items():
    ctx.cells[name].setAttr("BEL", bel)

print(f"lock_shell: {len(placement)} shell cells locked")
