#!/usr/bin/env bash
# Usage: lef_compare.sh RELEASE_LEF NEW_LEF
set -uo pipefail
[ $# -eq 2 ] || { echo "usage: $0 RELEASE_LEF NEW_LEF"; echo "LEF COMPARE FAIL"; exit 1; }
command -v python3 >/dev/null || { echo "missing tool: python3"; echo "LEF COMPARE FAIL"; exit 1; }
python3 - "$1" "$2" <<'PYTHON'
import re
import sys


def parts(path):
    # SIZE, each PIN block and the OBS block of the one macro, comments dropped
    with open(path) as handle:
        lines = [line.split("#")[0].strip() for line in handle]
    lines = [line for line in lines if line]
    found = {}
    macros = [line for line in lines if re.match(r"^MACRO \S+$", line)]
    if len(macros) != 1:
        raise ValueError(f"{path}: {len(macros)} macros")
    block = None
    end = None
    for line in lines:
        if block:
            if line == end:
                block = None
            else:
                found[block].append(line)
        elif line.startswith("SIZE "):
            found["SIZE"] = [line]
        elif line.startswith("PIN "):
            block = line
            end = "END " + line.split()[1]
            found[block] = []
        elif line == "OBS":
            block = line
            end = "END"
            found[block] = []
    if "SIZE" not in found or "OBS" not in found or not any(key.startswith("PIN ") for key in found):
        raise ValueError(f"{path}: no SIZE, PIN or OBS")
    return found


try:
    release, new = parts(sys.argv[1]), parts(sys.argv[2])
except (OSError, ValueError) as error:
    print(error)
    print("LEF COMPARE FAIL")
    sys.exit(1)

differ = sorted(key for key in set(release) | set(new) if release.get(key) != new.get(key))
pins = sum(1 for key in release if key.startswith("PIN "))
for key in differ[:20]:
    print(f"differs: {key}")
if differ:
    print(f"{len(differ)} parts differ")
    print("LEF COMPARE FAIL")
    sys.exit(1)
print(f"size, {pins} pins and {len(release['OBS'])} obstruction lines equal")
print("LEF COMPARE PASS")
PYTHON
