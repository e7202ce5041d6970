# Copy a GDS with three shapes at fault
#
# Run it with klayout -zz -r scripts/gds_fault.py -rd input=IN.gds -rd output=BAD.gds
import sys

import pya

source = globals().get("input")
target = globals().get("output")
if not source or not target:
    print("gds_fault: FAIL: give -rd input=GDS -rd output=GDS")
    sys.exit(1)

layout = pya.Layout(True)
layout.read(source)
top = layout.top_cell()
layer = layout.find_layer(30, 0)
if layer is None:
    print(f"gds_fault: FAIL: {source} has no layer 30/0")
    sys.exit(1)
shapes = top.shapes(layer)

# Take the first two M3 boxes of the top cell in order of position
# The order makes every run spoil the same boxes.
boxes = sorted((shape for shape in shapes.each() if shape.is_box()),
               key=lambda shape: (shape.box.left, shape.box.bottom, shape.box.right, shape.box.top))
if len(boxes) < 2:
    print(f"gds_fault: FAIL: {top.name} has {len(boxes)} boxes on 30/0, where two are needed")
    sys.exit(1)
changed, removed = boxes[0], boxes[1]
before = changed.box
after = pya.Box(before.left, before.bottom, before.right + round(0.001 / layout.dbu), before.top)
gone = removed.box

# Add a box of 0.1 um at the die's lower left corner, where the top cell has no M3
added = pya.Box(0, 0, round(0.1 / layout.dbu), round(0.1 / layout.dbu))
if any(True for _ in shapes.each_overlapping(added)):
    print(f"gds_fault: FAIL: {top.name} already has M3 at {added}")
    sys.exit(1)

# Widen the first box by 1 nm, remove the second and add the new one
count = shapes.size()
shapes.erase(changed)
shapes.erase(removed)
shapes.insert(after)
shapes.insert(added)
if shapes.size() != count:
    print(f"gds_fault: FAIL: {top.name} has {shapes.size()} shapes on 30/0 after the faults, where {count} were expected")
    sys.exit(1)
print(f"gds_fault: changed box {before} to {after} in {top.name} on 30/0")
print(f"gds_fault: removed box {gone} in {top.name} on 30/0")
print(f"gds_fault: added box {added} in {top.name} on 30/0")

options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"gds_fault: wrote {target}")
