#!/usr/bin/env python3
# Metal-only ECO on a routed DEF

import argparse
import collections
import os
import sys

USAGE = """\
A metal-only change reconnects cells that already stand in a routed layout
(spare cells, tie cells) and routes only the nets that it touches.

  metal_eco.py scratch BASE.def EDITS SCRATCH.def
      writes the scratch DEF for the router: the changed nets are regular
      nets with their new pins, a net that only gains pins keeps its old
      wiring as fixed wiring, the other changed nets have none, and every
      other net, supplies too, is a special net whose wiring has the same
      shapes as before
  metal_eco.py splice BASE.def EDITS ROUTED.def FINAL.def
      writes the base DEF with the changed nets' pins and wiring taken from
      the routed scratch DEF, and checks it against the base; a net that
      only gains pins keeps its old wiring statements as they are and gets
      the router's new ones after them
  metal_eco.py compare BASE.def EDITS FINAL.def
      runs the checks of splice on a final DEF alone

The LEF files (technology first) come from --lef or from the LEFS
environment variable. Only wiring up to --top-layer (default M4) may change.

The edit file holds one edit a line, applied in order. Blank lines and
everything after # are ignored. Names are written as in the DEF, where the
escaping backslashes of bus brackets may be left out.

  net NET                   adds an empty signal net
  disconnect INST PIN       takes the pin off its net
  connect INST PIN NET      puts an unconnected pin on NET

A net that keeps every pin of the base and gains some keeps its wiring,
which may run above the top layer, and only new wiring up to the top layer
joins the added pins to it. Every other net whose pins differ from the base
at the end is routed anew. The script refuses a change that it cannot make
or prove: a statement of a net's wiring that it does not know, an instance,
pin or net that does not exist, a pin that is already connected, a supply
pin or net, a net routed anew whose old wiring reaches above the top layer,
a routed net that is left without wiring or reaches above the top layer, a
gaining net that lost any of its old shapes or gained one above the top
layer, a held net or another part of the layout that the router changed,
and a final DEF in which anything but the changed nets differs from the
base.
"""


class Refusal(Exception):
    pass


def refuse(message):
    raise Refusal(message)


def progress(message):
    print(f"metal_eco: {message}", flush=True)


# Technology and cell views

class Views:
    def __init__(self, paths, units):
        self.order = {}
        self.width = {}
        self.via_layers = {}
        self.pins = {}
        for path in paths:
            self.read(path, units)
        if not self.width:
            refuse("no routing layer in the LEF files")

    def read(self, path, units):
        block = []
        layer = macro = pin = via = None
        with open(path) as handle:
            for line in handle:
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                key = words[0]
                if key == "END" and len(words) > 1:
                    if block and words[1] == block[-1]:
                        block.pop()
                        if words[1] == layer:
                            layer = None
                        elif words[1] == via:
                            via = None
                        elif words[1] == pin:
                            pin = None
                        elif words[1] == macro:
                            macro = None
                    continue
                if key == "LAYER" and len(words) == 2 and macro is None and via is None:
                    layer = words[1]
                    block.append(layer)
                    self.order.setdefault(layer, len(self.order))
                elif key == "VIA" and len(words) >= 2 and macro is None and layer is None:
                    via = words[1]
                    block.append(via)
                    self.via_layers[via] = set()
                elif key in ("VIARULE", "SITE", "NONDEFAULTRULE") and len(words) >= 2 and words[-1] != ";" and macro is None:
                    block.append(words[1])
                elif key in ("PROPERTYDEFINITIONS", "SPACING") and len(words) == 1:
                    block.append(key)
                elif key == "MACRO" and len(words) == 2:
                    macro = words[1]
                    block.append(macro)
                    self.pins[macro] = {}
                elif key == "PIN" and macro is not None and len(words) == 2:
                    pin = words[1]
                    block.append(pin)
                    self.pins[macro][pin] = "SIGNAL"
                elif key == "USE" and pin is not None and len(words) >= 2:
                    self.pins[macro][pin] = words[1]
                elif key == "LAYER" and via is not None and len(words) >= 2:
                    self.via_layers[via].add(words[1])
                elif key == "WIDTH" and layer is not None and len(words) == 3 and layer not in self.width:
                    self.width[layer] = round(float(words[1]) * units)

    def layer_index(self, layer):
        if layer not in self.order:
            refuse(f"layer {layer} is not in the LEF files")
        return self.order[layer]


# DEF sections and statements

SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")


class Layout:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.span = {}
        self.units = 1000
        for number, line in enumerate(self.lines):
            words = line.split()
            if len(words) >= 2 and line[0] != " ":
                if words[0] in SECTIONS and words[-1] == ";":
                    self.span[words[0]] = [number, None]
                elif words[0] == "END" and words[1] in self.span:
                    self.span[words[1]][1] = number
            if len(words) >= 5 and words[0] == "UNITS":
                self.units = int(words[3])
        for name in ("COMPONENTS", "NETS"):
            if name not in self.span or self.span[name][1] is None:
                refuse(f"{path} has no {name} section")
        self.nets = self.statements("NETS")
        self.special = self.statements("SPECIALNETS") if "SPECIALNETS" in self.span else []
        self.net_index = {net.name: net for net in self.nets}
        if len(self.net_index) != len(self.nets):
            refuse(f"{path} names a net twice")
        self.parsed = {}
        self.special_index = {net.name: net for net in self.special}
        self.components = {}
        for statement in self.statements("COMPONENTS"):
            words = statement.words
            if len(words) < 3:
                refuse(f"{path}: component statement {' '.join(words)} is not read")
            self.components[words[1]] = words[2]
        self.vias = {}
        for statement in self.statements("VIAS") if "VIAS" in self.span else []:
            layers = set()
            words = statement.words
            for i, word in enumerate(words):
                if word == "+" and words[i + 1] == "LAYERS":
                    layers.update(words[i + 2:i + 5])
                elif word == "+" and words[i + 1] in ("RECT", "POLYGON"):
                    layers.add(words[i + 2])
            self.vias[statement.name] = layers
        self.rules = {}
        for statement in self.statements("NONDEFAULTRULES") if "NONDEFAULTRULES" in self.span else []:
            words = statement.words
            widths = {}
            for i, word in enumerate(words):
                if word == "LAYER" and i + 3 < len(words) and words[i + 2] == "WIDTH":
                    widths[words[i + 1]] = int(words[i + 3])
            self.rules[statement.name] = widths

    def statements(self, section):
        first, last = self.span[section]
        result = []
        start = None
        for number in range(first + 1, last):
            text = self.lines[number].strip()
            if not text:
                continue
            if start is None:
                if not text.startswith("- "):
                    refuse(f"{self.path}:{number + 1}: {section} holds a line outside a statement")
                start = number
            if text.endswith(";"):
                result.append(Statement(self.lines, start, number + 1))
                start = None
        if start is not None:
            refuse(f"{self.path}: the last statement of {section} is not closed")
        return result


class Statement:
    def __init__(self, lines, first, last):
        self.first = first
        self.last = last
        self.text = lines[first:last]
        self.words = " ".join(self.text).split()
        self.name = self.words[1]


# Nets and their wiring

Path = collections.namedtuple("Path", "layer taper points via rect status")

NET_ATTRIBUTES = ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT")


class Net:
    def __init__(self, statement, where):
        words = statement.words
        self.name = words[1]
        self.where = where
        if words[-1] != ";":
            refuse(f"{where}: net {self.name} does not end with a separate ;")
        self.pins = []
        self.attributes = []
        self.paths = []
        i = 2
        while i < len(words) and words[i] == "(":
            if i + 3 >= len(words) or words[i + 3] != ")":
                refuse(f"{where}: net {self.name}: connection {' '.join(words[i:i + 6])} is not read")
            self.pins.append((words[i + 1], words[i + 2]))
            i += 4
        while words[i] != ";":
            if words[i] != "+" or i + 1 >= len(words):
                refuse(f"{where}: net {self.name}: unknown statement at {' '.join(words[i:i + 4])}")
            key = words[i + 1]
            if key in NET_ATTRIBUTES:
                self.attributes.append((key, words[i + 2]))
                i += 3
            elif key in ("ROUTED", "FIXED"):
                i = self.read_routing(words, i + 2, key)
            else:
                refuse(f"{where}: net {self.name}: unknown statement + {key}")
        self.rule = dict(self.attributes).get("NONDEFAULTRULE")

    def read_routing(self, words, i, status):
        statement = []
        while words[i] not in ("+", ";"):
            if words[i] == "NEW":
                self.paths.append(self.read_path(statement, status))
                statement = []
            else:
                statement.append(words[i])
            i += 1
        self.paths.append(self.read_path(statement, status))
        return i

    def read_path(self, words, status):
        text = " ".join(words)
        if not words:
            refuse(f"{self.where}: net {self.name}: empty wiring statement")
        layer = words[0]
        i = 1
        taper = False
        if i < len(words) and words[i] == "TAPER":
            taper = True
            i += 1
        points = []
        via = rect = None
        x = y = None
        while i < len(words):
            word = words[i]
            if word == "(":
                end = words.index(")", i) if ")" in words[i:] else -1
                values = words[i + 1:end]
                if end < 0 or len(values) not in (2, 3) or via is not None or rect is not None:
                    refuse(f"{self.where}: net {self.name}: unknown wiring statement {text}")
                try:
                    x = x if values[0] == "*" else int(values[0])
                    y = y if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) == 3 else None
                except (TypeError, ValueError):
                    refuse(f"{self.where}: net {self.name}: unknown wiring statement {text}")
                if x is None or y is None:
                    refuse(f"{self.where}: net {self.name}: unknown wiring statement {text}")
                points.append((x, y, extension))
                i = end + 1
            elif word == "RECT":
                values = words[i + 1:i + 7]
                if len(points) != 1 or via is not None or len(values) != 6 or values[0] != "(" or values[5] != ")":
                    refuse(f"{self.where}: net {self.name}: unknown wiring statement {text}")
                try:
                    rect = tuple(int(value) for value in values[1:5])
                except ValueError:
                    refuse(f"{self.where}: net {self.name}: unknown wiring statement {text}")
                i += 7
            elif word in ("MASK", "VIRTUAL", "TAPERRULE", "STYLE") or not points or via is not None:
                refuse(f"{self.where}: net {self.name}: unknown wiring statement {text}")
            else:
                via = word
                i += 1
        if not points or (len(points) == 1 and via is None and rect is None):
            refuse(f"{self.where}: net {self.name}: unknown wiring statement {text}")
        return Path(layer, taper, points, via, rect, status)


def net_of(layout, name):
    if name not in layout.parsed:
        layout.parsed[name] = Net(layout.net_index[name], layout.path)
    return layout.parsed[name]


# Geometry of the wiring
#
# A small DEF read into the layout tool and into OpenROAD, whose database
# shapes were listed and written back, showed how wires end. A regular wire
# ends half its width beyond its end points unless a point gives its own
# extension, and the DEF writer then gives none. A special wire ends at its
# points (extension 0) unless a point gives one, and the writer moves the
# end out by the extension instead of writing it. A zero-length special
# segment is dropped with a warning, and a special RECT is kept as a box but
# written as a wire of the box's width. The copies below therefore give each
# end of a regular segment its extension and write zero-length segments and
# patches as RECT.

def half(width, where):
    if width % 2:
        refuse(f"{where}: wire width {width} is odd, so its centre line is off the grid")
    return width // 2


def segment_box(start, end, width, default_extension, where):
    (x1, y1, e1), (x2, y2, e2) = start, end
    e1 = default_extension if e1 is None else e1
    e2 = default_extension if e2 is None else e2
    w = half(width, where)
    if (x1, y1) == (x2, y2):
        if e1 != e2 or e1 != w:
            refuse(f"{where}: zero-length segment at ({x1} {y1}) with an extension other than half its width")
        return (x1 - w, y1 - w, x1 + w, y1 + w)
    if y1 == y2:
        (low, e_low), (high, e_high) = sorted([(x1, e1), (x2, e2)])
        return (low - e_low, y1 - w, high + e_high, y1 + w)
    if x1 == x2:
        (low, e_low), (high, e_high) = sorted([(y1, e1), (y2, e2)])
        return (x1 - w, low - e_low, x1 + w, high + e_high)
    refuse(f"{where}: diagonal segment ({x1} {y1}) ({x2} {y2})")


class Technology:
    def __init__(self, views, layout, top_layer):
        self.views = views
        self.layout = layout
        self.top = views.layer_index(top_layer)
        self.top_name = top_layer

    def wire_width(self, net, path):
        if net.rule and not path.taper:
            widths = self.layout.rules.get(net.rule)
            if widths is None or path.layer not in widths:
                refuse(f"net {net.name}: rule {net.rule} gives no width on {path.layer}")
            return widths[path.layer]
        if path.layer not in self.views.width:
            refuse(f"net {net.name}: layer {path.layer} has no width in the LEF files")
        return self.views.width[path.layer]

    def via_layers(self, name):
        if name in self.layout.vias:
            return self.layout.vias[name]
        if name in self.views.via_layers:
            return self.views.via_layers[name]
        refuse(f"via {name} is defined neither in the DEF nor in the LEF files")

    def highest(self, net, paths=None):
        layers = set()
        for path in net.paths if paths is None else paths:
            layers.add(path.layer)
            if path.via:
                layers.update(self.via_layers(path.via))
        return max(layers, key=self.views.layer_index) if layers else None

    def shape_layer(self, shape):
        if shape[0] == "via":
            return max(self.via_layers(shape[1]), key=self.views.layer_index)
        return shape[1]

    def above_top(self, net):
        highest = self.highest(net)
        return highest is not None and self.views.layer_index(highest) > self.top

    def regular_shapes(self, net, paths=None):
        shapes = collections.Counter()
        for path in net.paths if paths is None else paths:
            where = f"net {net.name}"
            width = self.wire_width(net, path)
            for start, end in zip(path.points, path.points[1:]):
                box = segment_box(start, end, width, half(width, where), where)
                shapes[("box", path.layer) + box] += 1
            x, y, _ = path.points[-1]
            if path.via:
                shapes[("via", path.via, x, y)] += 1
            if path.rect:
                x, y, _ = path.points[0]
                a, b, c, d = path.rect
                shapes[("box", path.layer, x + a, y + b, x + c, y + d)] += 1
        return shapes

    def special_lines(self, net):
        wires = []
        rects = []
        for path in net.paths:
            where = f"net {net.name}"
            width = self.wire_width(net, path)
            extension = half(width, where)
            for start, end in zip(path.points, path.points[1:]):
                if start[:2] == end[:2]:
                    box = segment_box(start, end, width, extension, where)
                    rects.append(f"+ RECT {path.layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )")
                    continue
                ends = []
                for x, y, own in (start, end):
                    ends.append(f"( {x} {y} {extension if own is None else own} )")
                wires.append(f"{path.layer} {width} {ends[0]} {ends[1]}")
            x, y, _ = path.points[-1]
            if path.via:
                wires.append(f"{path.layer} 0 ( {x} {y} ) {path.via}")
            if path.rect:
                x, y, _ = path.points[0]
                a, b, c, d = path.rect
                rects.append(f"+ RECT {path.layer} ( {x + a} {y + b} ) ( {x + c} {y + d} )")
        lines = []
        for number, wire in enumerate(wires):
            lines.append(("      + ROUTED " if number == 0 else "      NEW ") + wire)
        lines.extend("      " + rect for rect in rects)
        return lines


def regular_lines(paths, first):
    lines = []
    for number, path in enumerate(paths):
        text = path.layer + (" TAPER" if path.taper else "")
        for x, y, extension in path.points:
            text += f" ( {x} {y} )" if extension is None else f" ( {x} {y} {extension} )"
        if path.via:
            text += f" {path.via}"
        if path.rect:
            text += " RECT ( {} {} {} {} )".format(*path.rect)
        lines.append(f"      {first if number == 0 else 'NEW'} {text}")
    return lines


def special_shapes(statement, where):
    # Read a special net's wiring as the DEF writer gives it back
    words = statement.words
    shapes = collections.Counter()
    i = 2
    while i < len(words) and words[i] == "(":
        i += 4
    layer = width = None
    x = y = None
    previous = None
    while words[i] != ";":
        word = words[i]
        if word == "+":
            key = words[i + 1]
            if key in ("ROUTED", "FIXED"):
                layer, width = words[i + 2], int(words[i + 3])
                previous = None
                i += 4
            elif key == "SHAPE":
                i += 3
            elif key in ("USE", "SOURCE", "WEIGHT"):
                i += 3
            elif key == "RECT":
                values = words[i + 2:i + 11]
                if len(values) != 9 or values[1] != "(" or values[4] != ")" or values[5] != "(" or values[8] != ")":
                    refuse(f"{where}: net {statement.name}: special RECT {' '.join(values)} is not read")
                x1, y1, x2, y2 = (int(values[n]) for n in (2, 3, 6, 7))
                shapes[("box", values[0], min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))] += 1
                i += 11
            else:
                refuse(f"{where}: net {statement.name}: unknown special statement + {key}")
        elif word == "NEW":
            layer, width = words[i + 1], int(words[i + 2])
            previous = None
            i += 3
        elif word == "(":
            end = words.index(")", i)
            values = words[i + 1:end]
            if len(values) not in (2, 3):
                refuse(f"{where}: net {statement.name}: special point {' '.join(values)} is not read")
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            if x is None or y is None:
                refuse(f"{where}: net {statement.name}: special point {' '.join(values)} is not read")
            point = (x, y, int(values[2]) if len(values) == 3 else None)
            if previous is not None:
                box = segment_box(previous, point, width, 0, f"{where}: net {statement.name}")
                shapes[("box", layer) + box] += 1
            previous = point
            i = end + 1
        elif word in ("MASK", "DO", "STYLE"):
            refuse(f"{where}: net {statement.name}: special statement {word} is not read")
        else:
            shapes[("via", word, x, y)] += 1
            i += 1
    return shapes


# Edits

def read_edits(path):
    edits = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            shapes = {"net": 2, "disconnect": 3, "connect": 4}
            if words[0] not in shapes or len(words) != shapes[words[0]]:
                refuse(f"{path}:{number}: edit '{line.strip()}' is not one of: net NET, disconnect INST PIN, connect INST PIN NET")
            edits.append((number, words))
    if not edits:
        refuse(f"{path} holds no edit")
    return edits


def escaped(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("[", "\\[").replace("]", "\\]")


def def_name(name, known):
    if name in known:
        return name
    if escaped(name) in known:
        return escaped(name)
    return None


class Change:
    def __init__(self, layout, views, edits_path):
        self.layout = layout
        connected = {}
        pins = {}
        for net in layout.nets:
            parsed_pins = net_of(layout, net.name).pins
            pins[net.name] = list(parsed_pins)
            for pin in parsed_pins:
                connected[pin] = net.name
        for net in layout.special:
            words = net.words
            i = 2
            while i + 3 < len(words) and words[i] == "(":
                connected[(words[i + 1], words[i + 2])] = net.name
                i += 4
        self.base_pins = {name: list(value) for name, value in pins.items()}
        self.created = []
        where = edits_path
        for number, words in read_edits(edits_path):
            at = f"{where}:{number}"
            if words[0] == "net":
                name = words[1]
                if name in pins or name in layout.special_index or def_name(name, pins):
                    refuse(f"{at}: net {name} exists already")
                pins[name] = []
                self.created.append(name)
                continue
            instance = def_name(words[1], layout.components)
            if instance is None:
                refuse(f"{at}: instance {words[1]} is not in {layout.path}")
            master = layout.components[instance]
            if master not in views.pins:
                refuse(f"{at}: cell {master} of {instance} is not in the LEF files")
            pin = words[2]
            if pin not in views.pins[master]:
                refuse(f"{at}: cell {master} has no pin {pin}")
            if views.pins[master][pin] in ("POWER", "GROUND"):
                refuse(f"{at}: {instance} {pin} is a supply pin")
            key = (instance, pin)
            current = connected.get(key)
            if current in layout.special_index:
                refuse(f"{at}: {instance} {pin} is on the special net {current}")
            if words[0] == "disconnect":
                if current is None:
                    refuse(f"{at}: {instance} {pin} is not connected")
                pins[current].remove(key)
                del connected[key]
            else:
                target = def_name(words[3], pins)
                if target is None:
                    if def_name(words[3], layout.special_index):
                        refuse(f"{at}: net {words[3]} is a special net")
                    refuse(f"{at}: net {words[3]} does not exist")
                if current is not None:
                    refuse(f"{at}: {instance} {pin} is already connected to {current}")
                pins[target].append(key)
                connected[key] = target
        self.pins = pins
        self.changed = [name for name in pins
                        if name in self.created or sorted(pins[name]) != sorted(self.base_pins[name])]
        self.changed_set = set(self.changed)
        if not self.changed:
            refuse(f"{edits_path} changes no net")

        # Split the changed nets into those that only gain pins and the rest
        self.gaining = []
        for name in self.changed:
            if name in self.created:
                continue
            added = collections.Counter(pins[name])
            added.subtract(self.base_pins[name])
            if min(added.values(), default=0) >= 0:
                self.gaining.append(name)
        self.gaining_set = set(self.gaining)
        self.rerouted = [name for name in self.changed if name not in self.gaining_set]


def check_old_wiring(change, technology):
    for name in change.rerouted:
        if name in change.created:
            continue
        net = net_of(change.layout, name)
        if technology.above_top(net):
            refuse(f"net {name} is wired up to {technology.highest(net)}, above {technology.top_name}, so it cannot be routed anew")


def net_header(name, pins, attributes):
    head = f"    - {name}"
    lines = []
    for number, (instance, pin) in enumerate(pins):
        if number and number % 8 == 0:
            lines.append(head)
            head = "     "
        head += f" ( {instance} {pin} )"
    for key, value in attributes:
        head += f" + {key} {value}"
    lines.append(head)
    return lines


def base_attributes(change, name):
    if name in change.created:
        return [("USE", "SIGNAL")]
    return net_of(change.layout, name).attributes


# Scratch DEF for the router

def write_lines(lines, path):
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_scratch(base, views, args):
    change = Change(base, views, args.edits)
    technology = Technology(views, base, args.top_layer)
    check_old_wiring(change, technology)

    # Copy the held nets as special nets
    held = []
    wires = 0
    for statement in base.nets:
        if statement.name in change.changed_set:
            continue
        net = net_of(base, statement.name)
        attributes = [(key, value) for key, value in net.attributes if key == "USE"]
        lines = net_header(net.name, net.pins, attributes)
        wiring = technology.special_lines(net)
        wires += len(wiring)
        if wiring:
            lines.extend(wiring)
        lines[-1] += " ;"
        held.extend(lines)
    held_count = len(base.nets) - len(change.changed_set - set(change.created))

    # Write the changed nets with their new pins
    # A net that only gains pins keeps its old wiring, to which the router
    # joins the added pins. The wiring is marked FIXED, because the router
    # splits routed segments where a branch joins, drops their patches and
    # moves them to make way for other nets.
    routed = []
    for name in change.changed:
        attributes = [(key, value) for key, value in base_attributes(change, name) if key in ("USE", "NONDEFAULTRULE")]
        lines = net_header(name, change.pins[name], attributes)
        if name in change.gaining_set:
            lines.extend(regular_lines(net_of(base, name).paths, "+ FIXED"))
        lines[-1] += " ;"
        routed.extend(lines)

    if "SPECIALNETS" not in base.span:
        refuse(f"{base.path} has no SPECIALNETS section")
    lines = base.lines
    special_first, special_last = base.span["SPECIALNETS"]
    nets_first, nets_last = base.span["NETS"]
    if not special_last < nets_first:
        refuse(f"{base.path}: SPECIALNETS does not come before NETS")
    output = lines[:special_first]
    output.append(f"SPECIALNETS {len(base.special) + held_count} ;")
    output.extend(lines[special_first + 1:special_last])
    output.extend(held)
    output.extend(lines[special_last:nets_first])
    output.append(f"NETS {len(change.changed)} ;")
    output.extend(routed)
    output.extend(lines[nets_last:])
    write_lines(output, args.output)
    progress(f"{len(change.changed)} nets to route, {len(change.gaining)} of them gain pins and keep their wiring, "
             f"{held_count} held as special nets with {wires} wires and vias")
    for name in change.changed:
        after = len(change.pins[name])
        if name in change.created:
            state = "new"
        elif name in change.gaining_set:
            state = f"{len(change.base_pins[name])} pins before, wiring kept up to {technology.highest(net_of(base, name))}"
        else:
            state = f"{len(change.base_pins[name])} pins before, routed anew"
        progress(f"  {name}: {after} pins ({state})")
    progress(f"wrote {args.output}")


# Final DEF from the base and the routed scratch DEF

def held_pin(line, change):
    words = line.split()
    if len(words) > 5 and words[0] == "-" and words[2:4] == ["+", "NET"] and words[5:7] == ["+", "SPECIAL"]:
        if words[4] in change.base_pins and words[4] not in change.changed_set:
            return line.replace(" + SPECIAL", "", 1)
    return line


def check_routed(base, routed, change, technology):
    # Compare every part of the layout but the nets
    for section in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS"):
        if (section in base.span) != (section in routed.span):
            refuse(f"{routed.path}: section {section} is missing on one side")
        if section in base.span:
            first, last = base.span[section]
            routed_first, routed_last = routed.span[section]
            base_lines = base.lines[first:last]
            routed_lines = routed.lines[routed_first:routed_last]
            if section == "PINS":
                # Take off the mark that the writer puts on pins of special nets
                routed_lines = [held_pin(line, change) for line in routed_lines]
            if base_lines != routed_lines:
                refuse(f"{routed.path}: the router changed {section}")
    progress("components, pins, vias and rules of the routed scratch equal the base's")

    # Compare the held nets shape for shape
    held = 0
    for statement in base.nets:
        if statement.name in change.changed_set:
            continue
        copy = routed.special_index.get(statement.name)
        if copy is None:
            refuse(f"{routed.path}: held net {statement.name} is missing")
        expected = technology.regular_shapes(net_of(base, statement.name))
        if special_shapes(copy, routed.path) != expected:
            refuse(f"{routed.path}: held net {statement.name} does not have its base shapes")
        held += 1
    for statement in base.special:
        copy = routed.special_index.get(statement.name)
        if copy is None or special_shapes(copy, routed.path) != special_shapes(statement, base.path):
            refuse(f"{routed.path}: special net {statement.name} was changed")
    if len(routed.special) != held + len(base.special):
        refuse(f"{routed.path}: {len(routed.special)} special nets where the scratch layout had {held + len(base.special)}")
    progress(f"{held} held nets and {len(base.special)} supply nets keep every shape")

    # Check the routed nets
    if sorted(statement.name for statement in routed.nets) != sorted(change.changed):
        refuse(f"{routed.path}: the regular nets are not exactly the changed nets")
    for name in change.changed:
        net = net_of(routed, name)
        if sorted(net.pins) != sorted(change.pins[name]):
            refuse(f"{routed.path}: net {name} does not have the pins of the edits")
        if len(net.pins) > 1 and not net.paths:
            refuse(f"{routed.path}: net {name} has {len(net.pins)} pins and no wiring")
        if name in change.gaining_set:
            branches(base, net, technology, routed.path)
        elif technology.above_top(net):
            refuse(f"{routed.path}: net {name} is wired up to {technology.highest(net)}, above {technology.top_name}")
        for path in net.paths:
            if path.via:
                technology.via_layers(path.via)


def shape_text(shape):
    return " ".join(str(value) for value in shape)


def branches(base, net, technology, where):
    # Split a gaining net's wiring into its old shapes and new statements
    # Every old shape must be there, and every new statement must lie on the
    # top layer or below. The fixed statements are matched first, so that a
    # new wire that repeats an old one counts as new.
    old = technology.regular_shapes(net_of(base, net.name))
    left = collections.Counter(old)
    added = []
    for path in sorted(net.paths, key=lambda path: path.status != "FIXED"):
        shapes = technology.regular_shapes(net, [path])
        if not shapes - left:
            left -= shapes
            continue
        added.append(path)
        for shape in sorted(shapes):
            layer = technology.shape_layer(shape)
            if technology.views.layer_index(layer) > technology.top:
                refuse(f"{where}: net {net.name} gained a shape on {layer}, above {technology.top_name}: {shape_text(shape)}")
    if left:
        refuse(f"{where}: net {net.name} lost {sum(left.values())} of its {sum(old.values())} old shapes, "
               f"the first {shape_text(sorted(left)[0])}")
    return sum(old.values()), added


def gained_statement(base, statement, routed_net, change, technology, where):
    # Write the base's statement with the new pins and the new wiring behind
    # its own wiring lines, which stay as they are
    name = statement.name
    _, added = branches(base, routed_net, technology, where)
    lines = net_header(name, change.pins[name], net_of(base, name).attributes)
    wiring = [number for number, line in enumerate(statement.text)
              if line.split()[:2] in (["+", "ROUTED"], ["+", "FIXED"])]
    if not net_of(base, name).paths:
        lines.extend(regular_lines(added, "+ ROUTED"))
    elif len(wiring) != 1 or not statement.text[-1].endswith(" ;"):
        refuse(f"{base.path}: the wiring of net {name} is not one block at the end of its statement")
    else:
        old = statement.text[wiring[0]:]
        old[-1] = old[-1][:-2]
        lines.extend(old)
        lines.extend(regular_lines(added, "NEW"))
    lines[-1] += " ;"
    return lines


def splice(base, views, args):
    change = Change(base, views, args.edits)
    technology = Technology(views, base, args.top_layer)
    check_old_wiring(change, technology)
    routed = Layout(args.routed)
    check_routed(base, routed, change, technology)

    # Replace the changed nets in place and add the new ones at the end
    lines = base.lines
    nets_first, nets_last = base.span["NETS"]
    output = lines[:nets_first]
    output.append(f"NETS {len(base.nets) + len(change.created)} ;")
    for statement in base.nets:
        if statement.name in change.gaining_set:
            output.extend(gained_statement(base, statement, net_of(routed, statement.name), change, technology, routed.path))
        elif statement.name in change.changed_set:
            output.extend(routed.net_index[statement.name].text)
        else:
            output.extend(statement.text)
    for name in change.created:
        output.extend(routed.net_index[name].text)
    output.extend(lines[nets_last:])
    # Keep the result only once it has passed the comparison
    partial = args.output + ".part"
    write_lines(output, partial)
    compare(base, views, args.edits, partial, args.top_layer)
    os.replace(partial, args.output)
    progress(f"wrote {args.output}")


def compare(base, views, edits, final_path, top_layer):
    change = Change(base, views, edits)
    technology = Technology(views, base, top_layer)
    final = Layout(final_path)

    # Compare the text outside the nets
    base_first, base_last = base.span["NETS"]
    final_first, final_last = final.span["NETS"]
    if base.lines[:base_first] != final.lines[:final_first]:
        refuse(f"{final_path} differs from the base ahead of its NETS section")
    if base.lines[base_last:] != final.lines[final_last:]:
        refuse(f"{final_path} differs from the base after its NETS section")
    if final.lines[final_first].split()[1] != str(len(final.nets)):
        refuse(f"{final_path}: the NETS count is not the number of nets")

    # Compare the nets one by one
    names = [statement.name for statement in final.nets]
    expected = [statement.name for statement in base.nets] + change.created
    if names != expected:
        refuse(f"{final_path}: the nets are not the base's nets in the base's order, with the new ones at the end")
    same = 0
    kept = {}
    for statement in base.nets:
        if statement.name in change.changed_set:
            continue
        if final.net_index[statement.name].text != statement.text:
            refuse(f"{final_path}: held net {statement.name} differs from the base")
        same += 1
    for name in change.changed:
        net = net_of(final, name)
        if sorted(net.pins) != sorted(change.pins[name]):
            refuse(f"{final_path}: net {name} does not have the pins of the edits")
        if sorted(net.attributes) != sorted(base_attributes(change, name)):
            refuse(f"{final_path}: net {name} has other attributes than in the base")
        if len(net.pins) > 1 and not net.paths:
            refuse(f"{final_path}: net {name} has {len(net.pins)} pins and no wiring")
        if name in change.gaining_set:
            old, added = branches(base, net, technology, final_path)
            kept[name] = f"{old} old shapes kept, {len(added)} new wiring statements up to {technology.highest(net, added)}"
        elif technology.above_top(net):
            refuse(f"{final_path}: net {name} is wired up to {technology.highest(net)}")
    progress(f"{final_path}: {same} nets byte for byte as in the base, {len(change.changed)} changed "
             f"({len(change.created)} of them new, {len(change.gaining)} gaining pins), everything outside the nets as in the base")
    for name in change.changed:
        net = net_of(final, name)
        if name in kept:
            progress(f"  {name}: {len(net.pins)} pins, {kept[name]}")
        else:
            progress(f"  {name}: {len(net.pins)} pins, {len(net.paths)} wiring statements, up to {technology.highest(net)}")


def main():
    parser = argparse.ArgumentParser(prog="metal_eco.py", description=USAGE,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first")
    parser.add_argument("--top-layer", default="M4", help="highest layer that may change")
    steps = parser.add_subparsers(dest="step", required=True)
    scratch = steps.add_parser("scratch")
    scratch.add_argument("base")
    scratch.add_argument("edits")
    scratch.add_argument("output")
    join = steps.add_parser("splice")
    join.add_argument("base")
    join.add_argument("edits")
    join.add_argument("routed")
    join.add_argument("output")
    check = steps.add_parser("compare")
    check.add_argument("base")
    check.add_argument("edits")
    check.add_argument("final")
    args = parser.parse_args()

    lefs = args.lef or os.environ.get("LEFS", "").split()
    try:
        if not lefs:
            refuse("no LEF files: give --lef or set LEFS")
        base = Layout(args.base)
        views = Views(lefs, base.units)
        progress(f"{args.base}: {len(base.components)} components, {len(base.nets)} nets, {len(base.special)} special nets")
        if args.step == "scratch":
            write_scratch(base, views, args)
        elif args.step == "splice":
            splice(base, views, args)
        else:
            compare(base, views, args.edits, args.final, args.top_layer)
    except Refusal as refusal:
        print(f"metal_eco: FAIL: {refusal}", file=sys.stderr)
        sys.exit(1)
    except OSError as error:
        print(f"metal_eco: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
    progress("PASS")


if __name__ == "__main__":
    main()
