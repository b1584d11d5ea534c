# ============================================================================
# known_failures.py : read the list of failing tests kept in
# ============================================================================
import re
import sys


def read(path, kind):
    """Name to reason for the lines 'KIND:NAME | reason' of the list."""
    known = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.match(r"^(\w+):(\S+)\s*\|\s*(\S.*)$", line)
        if not match:
            sys.exit(f"{path}:{number}: unparsed line: {line}")
        if match.group(1) == kind:
            known[match.group(2)] = match.group(3)
    return known
