# Write a final GDS again without the stream's dates
#
# The stream writer stamps the library and every structure with the time of
# writing, so two builds of one commit give different bytes. This script
# reads the GDS that the flow merged and writes it again with every date
# field at zero, so that a rebuild gives the same bytes. Run it with
# klayout -zz -r scripts/write_gds.py -rd input=IN.gds -rd output=OUT.gds
#
# With -rd compare=COPY.gds in place of the output, it writes nothing and
# compares a copy written before with the input, the same way.
import os
import sys

import pya

source = globals().get("input")
target = globals().get("output")
written = globals().get("compare")
if not source or bool(target) == bool(written):
    print("write_gds: FAIL: give -rd input=GDS and either -rd output=GDS or -rd compare=GDS")
    sys.exit(1)

layout = pya.Layout()
layout.read(source)
tops = layout.top_cells()
if len(tops) != 1:
    print(f"write_gds: FAIL: {source} has {len(tops)} top cells, where one was expected")
    sys.exit(1)


# Compare two layouts shape by shape
# The plain comparison stops at the first difference. Where there is one,
# a second, verbose comparison lists them all.
def differences(first, second):
    if pya.LayoutDiff().compare(first, second, pya.LayoutDiff.Silent):
        return True, []
    found = []
    place = {"cell": "", "layer": ""}
    diff = pya.LayoutDiff()

    def note(side, kind):
        def record(shape, properties):
            found.append(f"{kind} only in the {side}: cell {place['cell']} layer {place['layer']} {shape}")
        return record

    def begin_cell(cell_a, cell_b):
        place["cell"] = (cell_a or cell_b).name

    def begin_layer(info, index_a, index_b):
        place["layer"] = info.to_s()

    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    for kind in ("polygon", "path", "box", "text", "edge"):
        setattr(diff, f"on_{kind}_in_a_only", note("input", kind))
        setattr(diff, f"on_{kind}_in_b_only", note("copy", kind))
    diff.on_cell_in_a_only = lambda cell: found.append(f"cell {cell.name} only in the input")
    diff.on_cell_in_b_only = lambda cell: found.append(f"cell {cell.name} only in the copy")
    diff.on_layer_in_a_only = lambda info: found.append(f"layer {info} only in the input")
    diff.on_layer_in_b_only = lambda info: found.append(f"layer {info} only in the copy")
    diff.on_instance_in_a_only = lambda instance, properties: found.append(
        f"instance only in the input: cell {place['cell']} {instance}")
    diff.on_instance_in_b_only = lambda instance, properties: found.append(
        f"instance only in the copy: cell {place['cell']} {instance}")
    diff.compare(first, second, pya.LayoutDiff.Verbose)
    return False, found


def report(copy, same, found):
    for line in found[:20]:
        print(f"write_gds: {line}")
    if len(found) > 20:
        print(f"write_gds: and {len(found) - 20} more differences")
    if not same:
        print(f"write_gds: FAIL: {copy} does not hold what {source} holds ({len(found)} differences listed)")
        sys.exit(1)


# Compare a copy written before
if written:
    check = pya.Layout()
    check.read(written)
    same, found = differences(layout, check)
    report(written, same, found)
    print(f"write_gds: pass: {written} holds what {source} holds, top cell {tops[0].name}, {layout.cells()} cells")
    sys.exit(0)

options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
part = target + ".part"
layout.write(part, options)

# Read the copy back and compare it with the source, shape by shape
check = pya.Layout()
check.read(part)
same, found = differences(layout, check)
report(part, same, found)
os.replace(part, target)
print(f"write_gds: pass: {target}, top cell {tops[0].name}, {layout.cells()} cells, written without dates")
