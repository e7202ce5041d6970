#!/usr/bin/env python3
"""Spare cells that a metal-only change uses, by kind and place, and those left.

    python3 scripts/spare_use.py LEVEL BASE.def EDITS [EDITS ...]

Reads the spare cells (instances named spare_GROUP_KIND_INDEX, and the
groups' tie cells) from the base's DEF and the cells that the edits connect,
and prints reStructuredText tables: each used cell with its kind, group and
place, and the count of each kind used and left. Fails when the DEF holds no
spare cells, or when an edit names a spare cell that the DEF lacks.
"""

import re
import sys
from collections import Counter


def fail(message):
    print(f"spare_use.py: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def print_used(used, spares, units):
    print("=" * 28 + " " + "=" * 10 + " " + "=" * 6 + " " + "=" * 18)
    print(f"{'Cell':28} {'Kind':10} {'Group':6} {'Origin (um)':18}")
    print("=" * 28 + " " + "=" * 10 + " " + "=" * 6 + " " + "=" * 18)
    for name in sorted(used, key=lambda n: (spares[n][1], n)):
        kind, group, master, x, y = spares[name]
        place = f"{x / units:.2f}, {y / units:.2f}"
        print(f"{name:28} {kind:10} {group:<6} {place:18}")
    print("=" * 28 + " " + "=" * 10 + " " + "=" * 6 + " " + "=" * 18)
    print()


def main():
    if len(sys.argv) < 4:
        fail("usage: spare_use.py LEVEL BASE.def EDITS [EDITS ...]")
    level, def_path, edit_paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    units = None
    spares = {}
    pattern = re.compile(r"\s*- (spare_(\d+)_(\S+?)) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match:
                name, group, rest, master, x, y = match.groups()
                kind = re.sub(r"_\d+$", "", rest)
                spares[name] = (kind, int(group), master, int(x), int(y))
    if units is None:
        fail(f"{def_path} gives no UNITS DISTANCE MICRONS")
    if not spares:
        fail(f"{def_path} holds no spare cells")
    used = []
    for path in edit_paths:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split("#")[0].split()
                if not words:
                    continue
                if words[0] not in ("net", "connect", "disconnect"):
                    fail(f"{path}:{number}: unknown edit '{line.strip()}'")
                if words[0] == "connect" and words[1].startswith("spare_"):
                    if words[1] not in spares:
                        fail(f"{path}:{number}: {words[1]} is not a spare cell of {def_path}")
                    if words[1] not in used:
                        used.append(words[1])
    kinds = Counter(spares[name][0] for name in spares)
    taken = Counter(spares[name][0] for name in used)
    print(f"Spare cells of {level} that the change uses ({len(used)} of {len(spares)}):")
    print()
    if not used:
        print("None.")
        print()
    if used:
        print_used(used, spares, units)
    print(f"Spare cells of {level} by kind:")
    print()
    print("=" * 10 + " " + "=" * 6 + " " + "=" * 6 + " " + "=" * 6)
    print(f"{'Kind':10} {'Placed':6} {'Used':6} {'Left':6}")
    print("=" * 10 + " " + "=" * 6 + " " + "=" * 6 + " " + "=" * 6)
    for kind in sorted(kinds):
        print(f"{kind:10} {kinds[kind]:<6} {taken[kind]:<6} {kinds[kind] - taken[kind]:<6}")
    total = sum(kinds.values())
    print(f"{'all':10} {total:<6} {len(used):<6} {total - len(used):<6}")
    print("=" * 10 + " " + "=" * 6 + " " + "=" * 6 + " " + "=" * 6)


if __name__ == "__main__":
    main()
