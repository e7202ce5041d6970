# Write a final GDS again without the stream's dates
#
# The stream writer stamps the library and every structure with the time of
# writing, so two builds of one commit give different bytes. This script
# reads the GDS that the flow merged and writes it again with every date
# field at zero, so that a rebuild gives the same bytes. Run it with
# klayout -zz -r scripts/write_gds.py -rd input=IN.gds -rd output=OUT.gds
import os
import sys

import pya

source = globals().get("input")
target = globals().get("output")
if not source or not target:
    print("write_gds: FAIL: give -rd input=GDS -rd output=GDS")
    sys.exit(1)

layout = pya.Layout()
layout.read(source)
tops = layout.top_cells()
if len(tops) != 1:
    print(f"write_gds: FAIL: {source} has {len(tops)} top cells, where one was expected")
    sys.exit(1)

options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
part = target + ".part"
layout.write(part, options)

# Read the copy back and compare it with the source, shape by shape
check = pya.Layout()
check.read(part)
if not pya.LayoutDiff().compare(layout, check, pya.LayoutDiff.Silent):
    print(f"write_gds: FAIL: {part} does not hold what {source} holds")
    sys.exit(1)
os.replace(part, target)
print(f"write_gds: pass: {target}, top cell {tops[0].name}, {layout.cells()} cells, written without dates")
