#!/usr/bin/env python3
# ============================================================================
# stage.py : rerun a flow stage when its inputs' content changes
# ============================================================================
"""Run a command only when the content of its inputs or the command changed.

Usage: stage.py STAMP --inputs FILE... [--outputs FILE...] -- COMMAND...
"""

import hashlib
import pathlib
import subprocess
import sys


def digest(inputs, command):
    hasher = hashlib.sha256()
    hasher.update("\0".join(command).encode())
    for name in sorted(set(inputs)):
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stage: input missing: {name}")
        hasher.update(name.encode() + b"\0")
        hasher.update(hashlib.sha256(path.read_bytes()).digest())
    return hasher.hexdigest()


def main(argv):
    if "--" not in argv or len(argv) < 3:
        sys.exit(__doc__)
    split = argv.index("--")
    head, command = argv[:split], argv[split + 1:]
    stamp = pathlib.Path(head[0])
    inputs, outputs, target = [], [], None
    for word in head[1:]:
        if word == "--inputs":
            target = inputs
        elif word == "--outputs":
            target = outputs
        elif target is None:
            sys.exit(f"stage: unexpected argument {word}")
        else:
            target.append(word)
    if not command:
        sys.exit("stage: no command")

    key = digest(inputs, command)
    present = all(pathlib.Path(name).exists() for name in outputs)
    if present and stamp.is_file() and stamp.read_text().strip() == key:
        print(f"stage: {stamp.name} up to date")
        return 0

    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.unlink(missing_ok=True)
    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode
    missing = [name for name in outputs if not pathlib.Path(name).exists()]
    if missing:
        sys.exit(f"stage: command left no {' '.join(missing)}")
    stamp.write_text(key + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
