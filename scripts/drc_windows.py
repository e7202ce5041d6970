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
an ECO touched: those that hold a component that is new, removed or placed
elsewhere, or any part of a rewired net. A net is rewired when its pins or
its wiring differ between the two layouts, or when only one of them has it,
so a change to the metal layers alone, which moves no cell, is found by its
nets. Each rewired net touches every window that its wiring crosses in
either layout and every window that holds one of its pins. The script
writes one row for each window (column,row,components,nets,runs) to
CHANGE.csv, lists those that no run covered, and fails if the change touched
no window or if either DEF cannot be read: a section whose entries do not
match its count or that does not end, a statement that does not end, wiring
without coordinates, a net pin on no component, or two layouts of different
designs, dies or units.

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


def read_def(path):
    """Die, units, placed components, port places and nets of a DEF.

    Each net is kept as the set of its pins and the list of its wiring
    statements. A line that does not fit this reading fails it.
    """
    design = None
    die = None
    units = None
    components = {}
    ports = {}
    nets = {}
    declared = {}
    counted = {}
    finished = False
    section = None
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            where = f"{path}, line {number}"
            if section is None:
                opening = re.fullmatch(r"(COMPONENTS|PINS|NETS|SPECIALNETS) (\d+) ;", text)
                if opening:
                    section = opening.group(1)
                    if section in declared:
                        raise ValueError(f"{where}: a second {section} section")
                    declared[section] = int(opening.group(2))
                    counted[section] = 0
                elif text.startswith("DESIGN "):
                    design = text.split()[1]
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    if units is not None:
                        raise ValueError(f"{where}: a second UNITS line")
                    units = float(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    if die is not None or len(numbers) < 4 or len(numbers) % 2:
                        raise ValueError(f"{where}: cannot read the die area '{text}'")
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif text == "END DESIGN":
                    finished = True
                continue
            if text == f"END {section}":
                if statement:
                    raise ValueError(f"{where}: END {section} inside the statement of {statement[0].split()[1]}")
                if counted[section] != declared[section]:
                    raise ValueError(f"{where}: {section} declares {declared[section]} entries and holds {counted[section]}")
                section = None
                continue
            if not statement and not text.startswith("- "):
                raise ValueError(f"{where}: cannot read '{text[:60]}' in {section}")
            statement.append(text)
            if not text.endswith(";"):
                continue
            body = " ".join(statement)
            statement = []
            counted[section] += 1
            name = body.split()[1]
            if section == "COMPONENTS":
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
                if place is None:
                    raise ValueError(f"{where}: component {name} is not placed")
                components[name] = (body.split()[2], int(place.group(1)), int(place.group(2)), place.group(3))
            elif section == "PINS":
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", body)
                if place is not None:
                    ports[name] = (int(place.group(1)), int(place.group(2)))
            elif section == "NETS":
                head = body.split(" + ")[0]
                pins = frozenset(re.findall(r"\( (\S+) (\S+) \)", head))
                wiring = []
                for part in statement_parts(body):
                    if not wire_points([part]):
                        raise ValueError(f"{where}: cannot read the wiring '{part[:60]}' of net {name}")
                    wiring.append(part)
                nets[name] = (pins, tuple(wiring))
    if section is not None:
        raise ValueError(f"{path}: the {section} section does not end")
    absent = [name for name in ("COMPONENTS", "NETS") if name not in declared]
    absent += [name for name, value in (("DESIGN", design), ("UNITS", units), ("DIEAREA", die)) if value is None]
    if not finished:
        absent.append("END DESIGN")
    if absent:
        raise ValueError(f"{path} lacks {', '.join(absent)}")
    for name, (pins, _) in nets.items():
        for instance, _ in pins:
            if instance != "PIN" and instance not in components:
                raise ValueError(f"{path}: net {name} names {instance}, which is no component")
    return design, die, units, components, ports, nets


def statement_parts(body):
    """The wiring elements of a net statement, one for each ROUTED, FIXED or NEW."""
    parts = re.split(r" (?=\+ (?:ROUTED|FIXED|COVER|NOSHIELD) |NEW )", body.rstrip(" ;"))
    return [part.strip() for part in parts[1:]]


def wire_points(lines):
    """Every coordinate of a net's wiring, with * taken from the point before."""
    points = []
    for text in lines:
        if not re.match(r"(\+ (?:ROUTED|FIXED|COVER|NOSHIELD) |NEW )", text):
            continue
        last = None
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", text.split("RECT")[0].split("VIRTUAL")[0]):
            if last is None and "*" in (x, y):
                return []
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None:
                points.append((last, (x, y)))
            else:
                points.append(((x, y), (x, y)))
            last = (x, y)
    return points


def change_windows(base_path, changed_path):
    """Windows of the 10 um grid that hold a changed component or a rewired net.

    A net is rewired when its pins or its wiring differ between the two
    layouts, or when only one of them has it. Each such net touches every
    window that its wiring crosses in either layout and every window that
    holds one of its pins' components or ports.
    """
    base_design, die, units, base_components, base_ports, base_nets = read_def(base_path)
    design, changed_die, changed_units, components, ports, nets = read_def(changed_path)
    if (design, changed_die, changed_units) != (base_design, die, units):
        raise ValueError(f"{changed_path} is design {design} on die {changed_die} at {changed_units} units, "
                         f"{base_path} is {base_design} on {die} at {units}")
    columns = math.ceil((die[2] - die[0]) / units / 10.0 - 1e-9)
    lines = math.ceil((die[3] - die[1]) / units / 10.0 - 1e-9)
    width = (die[2] - die[0]) / columns
    height = (die[3] - die[1]) / lines

    def place(x, y):
        column = min(columns - 1, max(0, int((x - die[0]) / width)))
        line = min(lines - 1, max(0, int((y - die[1]) / height)))
        return column, line

    touched = {}
    moved = sorted(name for name in set(components) | set(base_components)
                   if base_components.get(name) != components.get(name) and not name.startswith("FILLER")
                   and not (components.get(name) or base_components[name])[0].startswith(("FILLER", "DECAP")))
    for name in moved:
        for value in (base_components.get(name), components.get(name)):
            if value is not None:
                touched.setdefault(place(value[1], value[2]), [set(), set()])[0].add(name)

    rewired = {"pins": 0, "wiring": 0, "new": 0, "removed": 0}
    names = sorted(name for name in set(nets) | set(base_nets) if nets.get(name) != base_nets.get(name))
    for name in names:
        old, new = base_nets.get(name), nets.get(name)
        kind = "new" if old is None else "removed" if new is None else "pins" if old[0] != new[0] else "wiring"
        rewired[kind] += 1
        spots = set()
        for version, version_components, version_ports in ((old, base_components, base_ports), (new, components, ports)):
            if version is None:
                continue
            for start, end in wire_points(version[1]):
                first = place(min(start[0], end[0]), min(start[1], end[1]))
                last = place(max(start[0], end[0]), max(start[1], end[1]))
                for column in range(first[0], last[0] + 1):
                    for line in range(first[1], last[1] + 1):
                        spots.add((column, line))
            for instance, pin in version[0]:
                position = version_ports.get(pin) if instance == "PIN" else version_components[instance][1:3]
                if position is not None:
                    spots.add(place(*position))
        for spot in spots:
            touched.setdefault(spot, [set(), set()])[1].add(name)
    return touched, moved, names, rewired, columns * lines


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
        touched, moved, rewired, kinds, change_total = change_windows(change[0], change[1])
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
    print(f"drc_windows: the change places {len(moved)} components anew and rewires {len(rewired)} nets "
          f"({kinds['pins']} with other pins, {kinds['wiring']} with other wiring alone, {kinds['new']} new, "
          f"{kinds['removed']} removed)")
    for name in rewired[:10]:
        print(f"drc_windows: rewired net {name}")
    net_places = [place for place in touched if touched[place][1]]
    print(f"drc_windows: the change touches {len(touched)} windows, of which the runs cover "
          f"{len(touched) - len(uncovered)}; the rewired nets lie in {len(net_places)}, of which the runs cover "
          f"{len([place for place in net_places if place not in uncovered])}")
    for place in uncovered:
        print(f"drc_windows: window at column {place[0]}, row {place[1]} is not covered "
              f"({len(touched[place][0])} components, {len(touched[place][1])} nets)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
