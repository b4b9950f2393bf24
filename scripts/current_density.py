#!/usr/bin/env python3
# ============================================================================
# current_density.py
# Supply wire and via currents against the kit's DC limits
# ============================================================================

import argparse
import math
import os
import re
import sys
from collections import defaultdict

HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
BUCKET_UM = 20.0
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def place(orient, x, y, width, height):
    """A point of a cell, in its own frame, in the frame of its placement."""
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    if orient == "W":
        return height - y, x
    if orient == "E":
        return y, width - x
    if orient == "FW":
        return y, x
    return height - y, width - x


def place_rect(orient, rect, width, height, origin):
    x1, y1 = place(orient, rect[0], rect[1], width, height)
    x2, y2 = place(orient, rect[2], rect[3], width, height)
    return (min(x1, x2) + origin[0], min(y1, y2) + origin[1], max(x1, x2) + origin[0], max(y1, y2) + origin[1])


def contains(rect, point):
    return rect[0] - 1 <= point[0] <= rect[2] + 1 and rect[1] - 1 <= point[1] <= rect[3] + 1


def across(rect, start, end):
    """Width of a rectangle across the flow from start to end."""
    if start[1] == end[1] and start[0] != end[0]:
        return rect[3] - rect[1]
    if start[0] == end[0] and start[1] != end[1]:
        return rect[2] - rect[0]
    return min(rect[2] - rect[0], rect[3] - rect[1])


class Grid:
    """Rectangles by bucket, for point look-ups."""

    def __init__(self, size):
        self.size = size
        self.buckets = defaultdict(list)

    def add(self, rect, item):
        for bx in range(int(rect[0] // self.size), int(rect[2] // self.size) + 1):
            for by in range(int(rect[1] // self.size), int(rect[3] // self.size) + 1):
                self.buckets[bx, by].append((rect, item))

    def at(self, point):
        return [entry for entry in self.buckets.get((int(point[0] // self.size), int(point[1] // self.size)), ())
                if contains(entry[0], point)]


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def lef_statements(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"#[^\n]*", "", text)
    return text


def read_tech(path):
    """Layer order, kinds and DC limits, and the fixed vias."""
    text = lef_statements(path)
    layers = []
    kinds = {}
    limits = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        if not kind:
            raise CheckError(f"{path}: layer {name} has no TYPE")
        layers.append(name)
        kinds[name] = kind.group(1)
        found = re.findall(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        if len(found) > 1:
            raise CheckError(f"{path}: layer {name} has {len(found)} DCCURRENTDENSITY AVERAGE statements")
        if found:
            value = found[0].split()
            if len(value) != 1:
                raise CheckError(f"{path}: layer {name}: DCCURRENTDENSITY AVERAGE '{found[0].strip()}' is a table, not read")
            limits[name] = float(value[0])
            if not math.isfinite(limits[name]) or limits[name] <= 0:
                raise CheckError(f"{path}: layer {name}: DCCURRENTDENSITY AVERAGE {value[0]} is no limit")
    if not layers:
        raise CheckError(f"{path}: no layers")
    return layers, kinds, limits, read_lef_vias(text, path)


def read_lef_vias(text, path):
    vias = {}
    for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n;]*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        rects = []
        layer = None
        for statement in body.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                numbers = words[3:] if words[1] == "MASK" else words[1:]
                rects.append((layer, tuple(float(value) for value in numbers[:4])))
            elif words[0] in ("POLYGON", "VIARULE"):
                rects.append((layer, None))
        vias[name] = ("lef", rects)
    return vias


def read_macros(paths, wanted_pins):
    """Size, origin and supply pin rectangles in um of every macro."""
    macros = {}
    for path in paths:
        text = lef_statements(path)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            if not size:
                raise CheckError(f"{path}: macro {name} has no SIZE")
            origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                pin_name, pin_body = pin.groups()
                if pin_name not in wanted_pins:
                    continue
                shapes = []
                layer = None
                for port in re.finditer(r"^\s*PORT\s*\n(.*?)^\s*END\s*$", pin_body, re.M | re.S):
                    for statement in port.group(1).split(";"):
                        words = statement.split()
                        if not words:
                            continue
                        if words[0] == "LAYER":
                            layer = words[1]
                        elif words[0] == "RECT":
                            numbers = words[3:] if words[1] == "MASK" else words[1:]
                            shapes.append((layer, tuple(float(value) for value in numbers[:4])))
                        elif words[0] in ("CLASS",):
                            continue
                        else:
                            shapes.append((layer, words[0]))
                pins[pin_name] = shapes
            macros[name] = {
                "size": (float(size.group(1)), float(size.group(2))),
                "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
                "pins": pins,
            }
    return macros


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def section(text, name, path):
    found = re.search(rf"^{name}\s+\d+\s*;\s*\n(.*?)^END {name}\s*$", text, re.M | re.S)
    if not found:
        raise CheckError(f"{path}: no {name} section")
    return found.group(1)


def statements(body):
    return [statement.split() for statement in body.split(";") if statement.strip()]


def read_def_vias(text, path):
    vias = {}
    found = re.search(r"^VIAS\s+\d+\s*;\s*\n(.*?)^END VIAS\s*$", text, re.M | re.S)
    if not found:
        return vias
    for words in statements(found.group(1)):
        if words[0] != "-":
            raise CheckError(f"{path}: VIAS statement not understood: {' '.join(words[:6])}")
        name = words[1]
        rule = {}
        rects = []
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise CheckError(f"{path}: via {name}: '{words[index]}' not understood")
            key = words[index + 1]
            if key == "RECT":
                layer = words[index + 2]
                if words[index + 3] == "+" and words[index + 4] == "MASK":
                    index += 2
                coordinates = [int(value) for value in words[index + 3:index + 11] if value not in "()"]
                rects.append((layer, tuple(coordinates)))
                index += 11
                continue
            arguments = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4,
                         "ROWCOL": 2, "ORIGIN": 2, "OFFSET": 4}.get(key)
            if arguments is None:
                raise CheckError(f"{path}: via {name}: '+ {key}' not read")
            rule[key] = words[index + 2:index + 2 + arguments]
            index += 2 + arguments
        if rule:
            vias[name] = ("rule", rule)
        else:
            vias[name] = ("def", rects)
    return vias


def via_shapes(name, vias, units, kinds):
    """Cut count, cut layer, routing layer rectangles and cut area (database units squared)."""
    if name not in vias:
        raise CheckError(f"via {name} is defined neither in the DEF nor in the LEF")
    kind, data = vias[name]
    if kind == "rule":
        for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL"):
            if key not in data:
                raise CheckError(f"via {name} lacks {key}")
        cut_w, cut_h = (int(value) for value in data["CUTSIZE"])
        space_x, space_y = (int(value) for value in data["CUTSPACING"])
        rows, columns = (int(value) for value in data["ROWCOL"])
        bottom, cut, top = data["LAYERS"]
        enclosure = [int(value) for value in data["ENCLOSURE"]]
        origin = [int(value) for value in data.get("ORIGIN", [0, 0])]
        offset = [int(value) for value in data.get("OFFSET", [0, 0, 0, 0])]
        half_w = (columns * cut_w + (columns - 1) * space_x) / 2
        half_h = (rows * cut_h + (rows - 1) * space_y) / 2
        shapes = {
            bottom: (-half_w - enclosure[0] + offset[0], -half_h - enclosure[1] + offset[1],
                     half_w + enclosure[0] + offset[0], half_h + enclosure[1] + offset[1]),
            top: (-half_w - enclosure[2] + offset[2], -half_h - enclosure[3] + offset[3],
                  half_w + enclosure[2] + offset[2], half_h + enclosure[3] + offset[3]),
        }
        shapes = {layer: (r[0] + origin[0], r[1] + origin[1], r[2] + origin[0], r[3] + origin[1])
                  for layer, r in shapes.items()}
        return rows * columns, cut, shapes, rows * columns * cut_w * cut_h
    cuts = 0
    cut_area = 0
    cut_layers = set()
    shapes = {}
    for layer, rect in data:
        if rect is None:
            raise CheckError(f"via {name}: a polygon or rule on {layer} is not read")
        if kind == "lef":
            rect = tuple(round(value * units) for value in rect)
        rect = (min(rect[0], rect[2]), min(rect[1], rect[3]), max(rect[0], rect[2]), max(rect[1], rect[3]))
        if kinds.get(layer) == "CUT":
            cuts += 1
            cut_area += (rect[2] - rect[0]) * (rect[3] - rect[1])
            cut_layers.add(layer)
        elif kinds.get(layer) == "ROUTING":
            old = shapes.get(layer)
            shapes[layer] = rect if old is None else (min(old[0], rect[0]), min(old[1], rect[1]),
                                                      max(old[2], rect[2]), max(old[3], rect[3]))
        else:
            raise CheckError(f"via {name}: layer {layer} is not in the technology LEF")
    if len(cut_layers) != 1 or cuts == 0:
        raise CheckError(f"via {name} has cuts on {len(cut_layers)} layers")
    return cuts, cut_layers.pop(), shapes, cut_area


def read_points(words, index, path, net):
    """The points of one path, and the vias placed on them."""
    points = []
    vias = []
    while index < len(words) and words[index] not in ("NEW", "+"):
        if words[index] == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) not in (2, 3):
                raise CheckError(f"{path}: {net}: point '( {' '.join(values)} )' not understood")
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) == 3 else 0
            points.append((x, y, extension))
            index = close + 1
        elif words[index] == "MASK":
            index += 2
        else:
            if not points:
                raise CheckError(f"{path}: {net}: via {words[index]} before any point")
            name = words[index]
            index += 1
            step = (1, 1, 0, 0)
            if index < len(words) and words[index] == "DO":
                step = (int(words[index + 1]), int(words[index + 3]), int(words[index + 5]), int(words[index + 6]))
                index += 7
            vias.append((name, points[-1][:2], step))
    return points, vias, index


def read_special_nets(text, path, nets):
    """Wire rectangles, via placements and global pin names of the supply nets."""
    wires = defaultdict(list)
    placed_vias = defaultdict(list)
    pin_names = defaultdict(set)
    instance_pins = defaultdict(set)
    seen = set()
    for words in statements(section(text, "SPECIALNETS", path)):
        if words[0] != "-":
            raise CheckError(f"{path}: SPECIALNETS statement not understood: {' '.join(words[:6])}")
        net = words[1]
        if net not in nets:
            continue
        seen.add(net)
        index = 2
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            instance, pin = words[index + 1:close][:2]
            if instance == "*":
                pin_names[net].add(pin)
            elif instance != "PIN":
                instance_pins[net].add((instance, pin))
            index = close + 1
        while index < len(words):
            word = words[index]
            if word == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER"):
                index += 2
            elif word == "+" and words[index + 1] == "SHIELD":
                index += 3
            elif word == "NEW":
                index += 1
            elif word == "+" and words[index + 1] == "RECT":
                layer = words[index + 2]
                values = [int(value) for value in words[index + 3:index + 11] if value not in "()"]
                wires[net].append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                           max(values[0], values[2]), max(values[1], values[3]))))
                index += 11
                continue
            elif word == "+" and words[index + 1] in ("USE", "SOURCE", "WEIGHT", "PATTERN", "ORIGINAL", "ESTCAP",
                                                      "VOLTAGE"):
                index += 3
                continue
            elif word == "+" and words[index + 1] == "PROPERTY":
                raise CheckError(f"{path}: {net}: + PROPERTY not read")
            else:
                raise CheckError(f"{path}: {net}: '{' '.join(words[index:index + 4])}' not understood")

            # One path: layer, width, options, then points and vias
            layer = words[index]
            width = int(words[index + 1])
            index += 2
            while index < len(words) and words[index] == "+":
                option = words[index + 1]
                if option not in ("SHAPE", "STYLE", "MASK"):
                    raise CheckError(f"{path}: {net}: wire option '+ {option}' not read")
                index += 3
            points, vias, index = read_points(words, index, path, net)
            half = width // 2
            for start, end in zip(points, points[1:]):
                if start[0] != end[0] and start[1] != end[1]:
                    raise CheckError(f"{path}: {net}: diagonal wire on {layer} not read")
                if start[1] == end[1]:
                    low, high = sorted((start, end))
                    wires[net].append((layer, (low[0] - low[2], low[1] - half, high[0] + high[2], low[1] + half)))
                else:
                    low, high = sorted((start, end), key=lambda point: point[1])
                    wires[net].append((layer, (low[0] - half, low[1] - low[2], low[0] + half, high[1] + high[2])))
            for name, point, (count_x, count_y, step_x, step_y) in vias:
                for column in range(count_x):
                    for row in range(count_y):
                        placed_vias[net].append((name, (point[0] + column * step_x, point[1] + row * step_y)))
    for net in nets:
        if net not in seen:
            raise CheckError(f"{path}: no special net {net}")
    return wires, placed_vias, pin_names, instance_pins


def read_pins(text, path, nets):
    """Block pin rectangles of the supply nets."""
    pins = defaultdict(list)
    for words in statements(section(text, "PINS", path)):
        if words[0] != "-":
            raise CheckError(f"{path}: PINS statement not understood: {' '.join(words[:6])}")
        if "NET" not in words or words[words.index("NET") + 1] not in nets:
            continue
        net = words[words.index("NET") + 1]
        ports = [[]]
        placements = [None]
        index = 2
        while index < len(words):
            if words[index] == "PORT":
                if ports[-1] or placements[-1]:
                    ports.append([])
                    placements.append(None)
                index += 1
            elif words[index] == "LAYER":
                layer = words[index + 1]
                index += 2
                if words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                values = [int(value) for value in words[index:index + 8] if value not in "()"]
                ports[-1].append((layer, values))
                index += 8
            elif words[index] in ("PLACED", "FIXED", "COVER"):
                placements[-1] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                index += 6
            elif words[index] in ("POLYGON", "VIA"):
                raise CheckError(f"{path}: pin of {net}: {words[index]} not read")
            else:
                index += 1
        for port, placement in zip(ports, placements):
            if port and placement is None:
                raise CheckError(f"{path}: pin of {net} has a port with no placement")
            for layer, values in port:
                if placement[2] not in ORIENTS:
                    raise CheckError(f"{path}: pin of {net}: orientation {placement[2]} not read")
                x1, y1 = place(placement[2], values[0], values[1], 0, 0)
                x2, y2 = place(placement[2], values[2], values[3], 0, 0)
                pins[net].append((layer, (min(x1, x2) + placement[0], min(y1, y2) + placement[1],
                                          max(x1, x2) + placement[0], max(y1, y2) + placement[1])))
    return pins


def read_components(text, path):
    components = []
    for words in statements(section(text, "COMPONENTS", path)):
        if words[0] != "-":
            raise CheckError(f"{path}: COMPONENTS statement not understood: {' '.join(words[:6])}")
        for key in ("PLACED", "FIXED", "COVER"):
            if key in words:
                at = words.index(key)
                components.append((words[1], words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5]))
                break
    return components


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

class Layout:
    """Drawn supply metal and vias of some nets."""

    def __init__(self, def_path, tech, lef_paths, nets):
        self.layers, self.kinds, self.limits, lef_vias = tech
        with open(def_path) as handle:
            text = handle.read()
        found = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
        if not found:
            raise CheckError(f"{def_path}: no UNITS DISTANCE MICRONS")
        self.units = int(found.group(1))
        vias = dict(lef_vias)
        vias.update(read_def_vias(text, def_path))
        wires, placed_vias, self.pin_names, self.instance_pins = read_special_nets(text, def_path, nets)
        pins = read_pins(text, def_path, nets)

        size = BUCKET_UM * self.units
        self.metal = {net: Grid(size) for net in nets}
        self.vias = {net: Grid(size) for net in nets}
        for net in nets:
            for layer, rect in wires[net] + pins[net]:
                self.metal[net].add(rect, layer)
            for name, (x, y) in placed_vias[net]:
                cuts, cut, shapes, cut_area = via_shapes(name, vias, self.units, self.kinds)
                via = {"name": name, "at": (x, y), "cuts": cuts, "cut": cut, "segments": 0,
                       "cut_area": cut_area / self.units ** 2}
                for layer, rect in shapes.items():
                    placed = (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)
                    self.metal[net].add(placed, layer)
                    self.vias[net].add(placed, (layer, via))

        # Cell and macro pins are placed only where a segment needs them.
        wanted = set().union(*self.pin_names.values())
        wanted |= {pin for pairs in self.instance_pins.values() for _, pin in pairs}
        self.macros = read_macros(lef_paths, wanted)
        self.cells = Grid(size)
        for name, master, x, y, orient in read_components(text, def_path):
            if master not in self.macros:
                raise CheckError(f"{def_path}: {name} is a {master}, which no LEF given defines")
            if orient not in ORIENTS:
                raise CheckError(f"{def_path}: {name}: orientation {orient} not read")
            width, height = (round(value * self.units) for value in self.macros[master]["size"])
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.cells.add((x, y, x + width, y + height), (name, master, x, y, orient))
        self.pin_cache = {}

    def cell_pins(self, net, point):
        found = []
        for _, (name, master, x, y, orient) in self.cells.at(point):
            macro = self.macros[master]
            for pin, shapes in macro["pins"].items():
                if pin not in self.pin_names[net] and (name, pin) not in self.instance_pins[net]:
                    continue
                key = (master, orient, pin)
                if key not in self.pin_cache:
                    width, height = macro["size"]
                    local = []
                    for layer, rect in shapes:
                        if not isinstance(rect, tuple):
                            raise CheckError(f"{master} pin {pin}: {rect} on {layer} is not read")
                        shifted = (rect[0] + macro["origin"][0], rect[1] + macro["origin"][1],
                                   rect[2] + macro["origin"][0], rect[3] + macro["origin"][1])
                        placed = place_rect(orient, shifted, width, height, (0, 0))
                        local.append((layer, tuple(round(value * self.units) for value in placed)))
                    self.pin_cache[key] = local
                for layer, rect in self.pin_cache[key]:
                    placed = (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)
                    if contains(placed, point):
                        found.append((placed, layer))
        return found

    def metal_at(self, net, layer, point, with_cells):
        found = [rect for rect, on in self.metal[net].at(point) if on == layer]
        if with_cells:
            found += [rect for rect, on in self.cell_pins(net, point) if on == layer]
        return found


# ----------------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------------

def read_segments(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\r\n")
        if header != HEADER:
            raise CheckError(f"{path}: unknown header '{header[:80]}'")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\r\n").split(",")
            try:
                if len(fields) != 7 or not fields[0] or not fields[3]:
                    raise ValueError
                numbers = [float(fields[index]) for index in (1, 2, 4, 5, 6)]
                if not all(map(math.isfinite, numbers)):
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{number}: row not understood: {line.strip()[:80]}") from None
            yield number, fields[0], numbers[0], numbers[1], fields[3], numbers[2], numbers[3], abs(numbers[4])


def judge_wire(layout, net, layer, start, end):
    """Width in DEF units that carries a segment within one layer."""
    for with_cells in (False, True):
        both = [rect for rect in layout.metal_at(net, layer, start, with_cells) if contains(rect, end)]
        if both:
            return max(across(rect, start, end) for rect in both)

    # The solver joins nodes of touching shapes, such as a rail and the pin of
    # a cell on it. Such a segment is given the narrower of the two shapes.
    widths = []
    for point in (start, end):
        held = layout.metal_at(net, layer, point, True)
        if not held:
            raise CheckError(f"no drawn metal of {net} on {layer} holds ({point[0] / layout.units:.4f}, "
                             f"{point[1] / layout.units:.4f})")
        widths.append(max(min(rect[2] - rect[0], rect[3] - rect[1]) for rect in held))
    return min(widths)


def find_via(layout, net, lower, upper, cut, start, end):
    candidates = {}
    for layer, point in ((lower, start), (upper, end)):
        for _, (on, via) in layout.vias[net].at(point):
            if on == layer and via["cut"] == cut:
                distance = math.dist(via["at"], point)
                key = id(via)
                if key not in candidates or distance < candidates[key][0]:
                    candidates[key] = (distance, via["cuts"], via)
    if not candidates:
        raise CheckError(f"no {cut} via of {net} joins {lower} at ({start[0] / layout.units:.4f}, "
                         f"{start[1] / layout.units:.4f}) to {upper} at ({end[0] / layout.units:.4f}, "
                         f"{end[1] / layout.units:.4f})")
    return min(candidates.values(), key=lambda entry: (entry[0], entry[1]))[2]


def check(layout, paths, tech_path, def_path):
    worst = {}
    counts = defaultdict(int)
    errors = []
    via_segments = []
    routing = [layer for layer in layout.layers if layout.kinds[layer] == "ROUTING"]
    for path in paths:
        name = os.path.basename(path)
        if not name.endswith(".current.csv"):
            raise CheckError(f"{path}: the name must be NET.current.csv")
        net = name[:-len(".current.csv")]
        rows = 0
        for number, layer0, x0, y0, layer1, x1, y1, current in read_segments(path):
            rows += 1
            start = (round(x0 * layout.units), round(y0 * layout.units))
            end = (round(x1 * layout.units), round(y1 * layout.units))
            where = f"{name}:{number}"
            try:
                for layer in (layer0, layer1):
                    if layout.kinds.get(layer) != "ROUTING":
                        raise CheckError(f"{layer} is no routing layer of {tech_path}")
                if layer0 == layer1:
                    judged = layer0
                    if judged not in layout.limits:
                        raise CheckError(f"{judged} has no DCCURRENTDENSITY AVERAGE in {tech_path}")
                    width = judge_wire(layout, net, layer0, start, end)
                    basis = f"{width / layout.units:.3f} um"
                    limit = layout.limits[judged] * width / layout.units
                else:
                    lower, upper = sorted((layer0, layer1), key=routing.index)
                    if lower != layer0:
                        start, end = end, start
                    between = layout.layers[layout.layers.index(lower) + 1:layout.layers.index(upper)]
                    cuts = [layer for layer in between if layout.kinds[layer] == "CUT"]
                    if len(cuts) != 1 or any(layout.kinds[layer] == "ROUTING" for layer in between):
                        raise CheckError(f"{lower} and {upper} are not joined by one cut layer")
                    judged = cuts[0]
                    if judged not in layout.limits:
                        raise CheckError(f"{judged} has no DCCURRENTDENSITY AVERAGE in {tech_path}")
                    via = find_via(layout, net, lower, upper, judged, start, end)
                    via["segments"] += 1
                    via_segments.append((via, judged, net, start, end, current * 1e3))
                    continue
            except CheckError as error:
                errors.append(f"{where}: {error}")
                continue
            record(worst, counts, judged, net, start, end, current * 1e3, limit, basis)
        if rows == 0:
            errors.append(f"{name}: no segments")

    # The LEF gives a cut layer's limit in mA per um2 of cut. A via that the
    # solver split into several segments is judged on one cut for each, since
    # the share of each is not known.
    split = 0
    for via, judged, net, start, end, current in via_segments:
        cuts = via["cuts"] if via["segments"] == 1 else 1
        split += via["segments"] > 1
        limit = layout.limits[judged] * via["cut_area"] * cuts / via["cuts"]
        record(worst, counts, judged, net, start, end, current, limit, f"{cuts} cuts ({via['name']})")
    return worst, counts, errors, split


def record(worst, counts, layer, net, start, end, current, limit, basis):
    counts[layer] += 1
    ratio = current / limit if limit > 0 else math.inf
    if layer not in worst or ratio > worst[layer][0]:
        worst[layer] = (ratio, net, start, end, current, limit, basis)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF of the layout")
    parser.add_argument("currents", nargs="+", help="NET.current.csv of the sign-off ir check")
    arguments = parser.parse_args()

    tech_path = arguments.tech_lef
    if tech_path is None:
        if not os.environ.get("PDK_ROOT"):
            print("FAIL: PDK_ROOT is not set", file=sys.stderr)
            return 1
        tech_path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef",
                                 "sg13g2_tech.lef")
    nets = []
    for path in arguments.currents:
        nets.append(os.path.basename(path).split(".")[0])

    try:
        tech = read_tech(tech_path)
        layout = Layout(arguments.def_path, tech, arguments.lef, nets)
        worst, counts, errors, split = check(layout, arguments.currents, tech_path, arguments.def_path)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"FAIL: {error}")
        return 1

    units = layout.units
    print(f"DC current density of {', '.join(nets)} in {arguments.def_path}")
    print(f"limits: DCCURRENTDENSITY AVERAGE of {tech_path}, mA/um of width on metal, mA/um2 of cut area on vias")
    print()
    print(f"{'':4}  {'layer':9}  {'segments':>8}  {'net':3}  {'worst segment (um)':41}  "
          f"{'current':>9}  {'limit':>9}  {'ratio':>7}  basis")
    over = 0
    for layer in layout.layers:
        if layer not in worst:
            continue
        ratio, net, start, end, current, limit, basis = worst[layer]
        status = "PASS" if ratio <= 1 else "FAIL"
        over += ratio > 1
        segment = (f"({start[0] / units:.3f}, {start[1] / units:.3f})-"
                   f"({end[0] / units:.3f}, {end[1] / units:.3f})")
        print(f"{status:4}  {layer:9}  {counts[layer]:8d}  {net:3}  {segment:41}  "
              f"{current:6.4f} mA  {limit:6.3f} mA  {ratio:7.4f}  {basis}")
    if split:
        print(f"note: {split} via segments share a via with others and are judged on one cut each")
    for error in errors[:20]:
        print(f"FAIL: {error}")
    if len(errors) > 20:
        print(f"FAIL: {len(errors) - 20} more segments not judged")
    print()
    if errors or over:
        print(f"CURRENT DENSITY FAIL: {over} layers over their limit, {len(errors)} segments not judged")
        return 1
    print(f"CURRENT DENSITY PASS: {sum(counts.values())} segments, worst ratio "
          f"{max(entry[0] for entry in worst.values()):.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
