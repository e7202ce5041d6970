"""Copy of a DEF without the spare groups of one region.

Usage: spare_fault.py LAYOUT.def COPY.def RADIUS_UM
"""
import re
import sys

SPARE = re.compile(r"spare_(\d+)_\S+")
PIN = re.compile(r"\( (spare_(\d+)_\S+) \S+ \)")


def main():
    if len(sys.argv) != 4:
        print("spare_fault: FAIL: give the layout DEF, the copy to write and the radius in um")
        return 1
    source, copy, radius = sys.argv[1], sys.argv[2], float(sys.argv[3])
    with open(source) as handle:
        lines = handle.read().split("\n")

    # Find the groups within the radius of spare_0, centre to centre
    units = None
    places = {}
    for text in lines:
        if text.startswith("UNITS DISTANCE MICRONS"):
            units = float(text.split()[3])
        match = re.match(r"\s*- (spare_(\d+)_\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        if match:
            places.setdefault(int(match.group(2)), []).append((int(match.group(3)), int(match.group(4))))
    if units is None or 0 not in places:
        print(f"spare_fault: FAIL: {source} has no UNITS or no group spare_0")
        return 1
    centres = {group: (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
               for group, cells in places.items()}
    x0, y0 = centres[0]
    removed = {group for group, (x, y) in centres.items() if abs(x - x0) + abs(y - y0) <= radius * units}
    print(f"spare_fault: {len(places)} groups, removing {len(removed)} within {radius:g} um of spare_0 "
          f"at ({x0 / units:.1f}, {y0 / units:.1f}): {' '.join(str(group) for group in sorted(removed))}")

    # Drop their components, their pins on every net and their tie-low nets
    # The copy then reads as a layout that was built without them.
    out = []
    section = None
    counts = {}
    skipping = False
    for text in lines:
        stripped = text.strip()
        if re.match(r"(COMPONENTS|NETS|SPECIALNETS) \d+ ;", stripped):
            section = stripped.split()[0]
            counts[section] = 0
        elif stripped.startswith("END "):
            section = None
        elif section == "COMPONENTS" and stripped.startswith("- "):
            match = SPARE.match(stripped[2:])
            if match and int(match.group(1)) in removed:
                continue
            counts[section] += 1
        elif section in ("NETS", "SPECIALNETS"):
            if stripped.startswith("- "):
                name = stripped.split()[1]
                match = re.fullmatch(r"spare_(\d+)_low", name)
                skipping = bool(match and int(match.group(1)) in removed)
                if not skipping:
                    counts[section] += 1
            if skipping:
                if stripped.endswith(";"):
                    skipping = False
                continue
            text = PIN.sub(lambda pin: "" if int(pin.group(2)) in removed else pin.group(0), text)
        out.append(text)
    for index, text in enumerate(out):
        match = re.match(r"(COMPONENTS|NETS|SPECIALNETS) \d+ ;", text.strip())
        if match:
            out[index] = f"{match.group(1)} {counts[match.group(1)]} ;"
    with open(copy, "w") as handle:
        handle.write("\n".join(out))
    print(f"spare_fault: wrote {copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
