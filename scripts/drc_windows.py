"""List the windows that DRC runs of the sign-off command checked.

Each window of a run is a GDS clip, OUT/drc/windowN.gds, which keeps the
die's outline and the shapes around one window. The window is found from
the clip's cell boundaries (layer 100/0), or from all its shapes but the
outline where it holds no cell, and placed on the die's grid of windows of
at most 10 um. For each run folder given, this writes one CSV row a window
(run,window,column,row,x0,y0,x1,y1 in um) and prints how many windows the
runs cover together.

    python3 scripts/drc_windows.py OUTPUT.csv RUN_FOLDER...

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


def main():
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
    return 0


if __name__ == "__main__":
    sys.exit(main())
