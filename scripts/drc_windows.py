"""List the windows that DRC runs of the sign-off command checked.

Each window of a run is a GDS clip, OUT/drc/windowN.gds, which keeps the
die's outline and the shapes around one window. The window is found from
the clip's cell boundaries (layer 100/0), or from all its shapes but the
outline where it holds no cell, and placed on the die's grid of windows of
at most 10 um. For each run folder given, this writes one CSV row a window
(run,window,column,row,x0,y0,x1,y1 in um) and prints how many windows the
runs cover together.

    python3 scripts/drc_windows.py OUTPUT.csv RUN_FOLDER...

With --change BASE.def CHANGED.def CHANGE.csv it also finds the windows that
an ECO touched: those that hold a component that is new or placed elsewhere,
or a point of a net whose wiring differs. It writes one row for each such
window (column,row,components,nets,runs) to CHANGE.csv, lists those that no
run covered, and fails if the change touched no window.

It needs KLayout's Python module.
"""
import csv
import glob
import math
import os
import re
import sys

import klayout.db as db

OUTLINE = (235, 0)
BOUNDARY = (100, 0)


def window_box(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    top = tops[0]
    die = None
    cells = db.Region()
    shapes = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        if (info.layer, info.datatype) == OUTLINE:
            die = region.bbox()
        elif (info.layer, info.datatype) == BOUNDARY:
            cells += region
        else:
            shapes += region
    if die is None or die.empty():
        raise ValueError(f"{path} has no die outline on layer {OUTLINE[0]}/{OUTLINE[1]}")
    box = cells.bbox() if not cells.is_empty() else shapes.bbox()
    if box.empty():
        raise ValueError(f"{path} holds no shape")
    return die.to_dtype(layout.dbu), box.to_dtype(layout.dbu)


def def_sections(path):
    """Components and net wiring of a DEF, with its die and units."""
    components = {}
    nets = {}
    die = None
    units = None
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", text)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("NETS ") or text.startswith("SPECIALNETS "):
                section = "nets" if text.startswith("NETS ") else "special"
            elif text.startswith("END "):
                section = None
                current = None
            elif section == "components" and text.startswith("- "):
                fields = text.split()
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if place is None:
                    raise ValueError(f"{path}: unplaced component {fields[1]}")
                components[fields[1]] = (fields[2], int(place.group(1)), int(place.group(2)), place.group(3))
            elif section == "nets":
                if text.startswith("- "):
                    current = text.split()[1]
                    nets[current] = []
                if current is not None:
                    nets[current].append(text)
                if text.endswith(";"):
                    current = None
    if die is None or units is None:
        raise ValueError(f"{path} has no DIEAREA or UNITS")
    return die, units, components, nets


def wire_points(lines):
    """Every coordinate of a net's wiring, with * taken from the point before."""
    points = []
    for text in lines:
        if "ROUTED" not in text and not text.startswith("NEW"):
            continue
        last = None
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", text.split("RECT")[0]):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None:
                points.append((last, (x, y)))
            else:
                points.append(((x, y), (x, y)))
            last = (x, y)
        rect = re.search(r"\( (-?\d+) (-?\d+) \) RECT", text)
        if rect:
            x, y = int(rect.group(1)), int(rect.group(2))
            points.append(((x, y), (x, y)))
    return points


def change_windows(base_path, changed_path):
    """Windows of the 10 um grid that hold a changed component or wire."""
    die, units, base_components, base_nets = def_sections(base_path)
    _, _, components, nets = def_sections(changed_path)
    columns = math.ceil((die[2] - die[0]) / units / 10.0 - 1e-9)
    lines = math.ceil((die[3] - die[1]) / units / 10.0 - 1e-9)
    width = (die[2] - die[0]) / columns
    height = (die[3] - die[1]) / lines

    def place(x, y):
        column = min(columns - 1, max(0, int((x - die[0]) / width)))
        line = min(lines - 1, max(0, int((y - die[1]) / height)))
        return column, line

    touched = {}
    moved = [name for name, value in components.items()
             if base_components.get(name) != value and not name.startswith("FILLER")
             and not value[0].startswith(("FILLER", "DECAP"))]
    for name in moved:
        _, x, y, _ = components[name]
        touched.setdefault(place(x, y), [set(), set()])[0].add(name)
    changed = [name for name, text in nets.items() if base_nets.get(name) != text]
    for name in changed:
        for start, end in wire_points(nets[name]):
            first = place(min(start[0], end[0]), min(start[1], end[1]))
            last = place(max(start[0], end[0]), max(start[1], end[1]))
            for column in range(first[0], last[0] + 1):
                for line in range(first[1], last[1] + 1):
                    touched.setdefault((column, line), [set(), set()])[1].add(name)
    return touched, len(moved), len(changed), columns * lines


def main():
    change = None
    if "--change" in sys.argv:
        at = sys.argv.index("--change")
        change = sys.argv[at + 1:at + 4]
        del sys.argv[at:at + 4]
        if len(change) != 3:
            print("drc_windows: FAIL: --change takes the base DEF, the changed DEF and the CSV to write")
            return 1
    if len(sys.argv) < 3:
        print("drc_windows: FAIL: give the CSV to write and one or more run folders")
        return 1
    rows = []
    covered = set()
    grid = None
    for folder in sys.argv[2:]:
        clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")),
                       key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
        if not clips:
            print(f"drc_windows: FAIL: no window in {folder}/drc")
            return 1
        seen = set()
        for clip in clips:
            try:
                die, box = window_box(clip)
            except ValueError as error:
                print(f"drc_windows: FAIL: {error}")
                return 1
            columns = math.ceil(die.width() / 10.0 - 1e-9)
            lines = math.ceil(die.height() / 10.0 - 1e-9)
            grid = (columns, lines)
            column = min(columns - 1, int((box.center().x - die.left) / (die.width() / columns)))
            line = min(lines - 1, int((box.center().y - die.bottom) / (die.height() / lines)))
            seen.add((column, line))
            rows.append([os.path.basename(os.path.normpath(folder)), os.path.basename(clip), column, line,
                         f"{box.left:.3f}", f"{box.bottom:.3f}", f"{box.right:.3f}", f"{box.top:.3f}"])
        covered |= seen
        print(f"drc_windows: {folder}: {len(clips)} windows, {len(seen)} places on the grid")
    with open(sys.argv[1], "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["run", "window", "column", "row", "x0_um", "y0_um", "x1_um", "y1_um"])
        writer.writerows(rows)
    total = grid[0] * grid[1]
    print(f"drc_windows: {len(sys.argv) - 2} runs cover {len(covered)} of the die's {total} windows "
          f"({grid[0]} x {grid[1]}), {100.0 * len(covered) / total:.1f}%")
    if change is None:
        return 0

    # Windows of the change
    try:
        touched, moved, changed, change_total = change_windows(change[0], change[1])
    except (OSError, ValueError) as error:
        print(f"drc_windows: FAIL: {error}")
        return 1
    if change_total != total:
        print(f"drc_windows: FAIL: the DEF's grid has {change_total} windows, the runs' {total}")
        return 1
    if not touched:
        print("drc_windows: FAIL: the change touched no window")
        return 1
    runs_by_place = {}
    for row in rows:
        runs_by_place.setdefault((row[2], row[3]), set()).add(row[0])
    uncovered = []
    with open(change[2], "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["column", "row", "components", "nets", "runs"])
        for place in sorted(touched):
            runs = sorted(runs_by_place.get(place, ()))
            if not runs:
                uncovered.append(place)
            writer.writerow([place[0], place[1], len(touched[place][0]), len(touched[place][1]), " ".join(runs)])
    print(f"drc_windows: the change places {moved} components and wires {changed} nets anew, in "
          f"{len(touched)} windows, of which the runs cover {len(touched) - len(uncovered)}")
    for place in uncovered:
        print(f"drc_windows: window at column {place[0]}, row {place[1]} is not covered "
              f"({len(touched[place][0])} components, {len(touched[place][1])} nets)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
