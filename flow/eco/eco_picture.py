# Layout picture with the spare cells marked
#
# klayout -zz -r flow/eco/eco_picture.py -rd gds=IN.gds -rd def=IN.def -rd edits=EDITS -rd image=OUT.png

import re
import sys

import klayout.db as db
import klayout.lay as lay

MARK = db.LayerInfo(1000, 0)
USED = db.LayerInfo(1001, 0)
SHOWN = [(1, 0), (15, 0), (19, 0), (20, 0), (30, 0), (40, 0)]
COLOURS = {1: 0xd0d0d0, 15: 0xb0c4de, 19: 0x9fb6cd, 20: 0x8fa8c0, 30: 0x7f9ab3, 40: 0x6f8ca6}

# Read the spare cells' places from the DEF and the used ones from the edits
used = set()
with open(edits) as handle:
    for line in handle:
        words = line.split("#")[0].split()
        if len(words) == 4 and words[0] == "connect" and words[1].startswith("spare_"):
            used.add(words[1])
units = None
places = []
with open(def_path := globals()["def"]) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = re.match(r"\s*- (spare_\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if match:
            places.append((match.group(1), float(match.group(3)), float(match.group(4))))
if units is None or not places:
    print(f"eco_picture: FAIL: no units or no spare cell in {def_path}")
    sys.exit(1)
missing = used - {name for name, _, _ in places}
if missing:
    print(f"eco_picture: FAIL: used spares not in the DEF: {sorted(missing)[:5]}")
    sys.exit(1)

# Mark each spare with a box of 1.5 um, the used ones apart
layout = db.Layout()
layout.read(gds)
top = layout.top_cells()[0]
mark = layout.layer(MARK)
used_mark = layout.layer(USED)
half = 0.75 / layout.dbu
for name, x, y in places:
    cx = x / units / layout.dbu
    cy = y / units / layout.dbu
    layer = used_mark if name in used else mark
    top.shapes(layer).insert(db.Box(int(cx - half), int(cy - half), int(cx + half), int(cy + half)))
work = image + ".gds"
layout.write(work)

# Draw the lower metals pale and the marks in red
view = lay.LayoutView()
view.load_layout(work, True)
view.max_hier()
view.clear_layers()
for layer, datatype in SHOWN:
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.fill_color = COLOURS[layer]
    props.frame_color = COLOURS[layer]
    props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)
for source, fill, frame in (("1000/0@1", 0x0050ff, 0x002080), ("1001/0@1", 0xe00000, 0x800000)):
    props = lay.LayerPropertiesNode()
    props.source = source
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = 0
    props.width = 2
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
view.save_image(image, 1600, 940)
print(f"eco_picture: {image}, {len(places)} spare cells marked, {len(used)} of them used")
