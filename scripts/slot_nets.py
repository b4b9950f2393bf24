#!/usr/bin/env python3
# ============================================================================
# slot_nets.py
# Nets routed through the slot between two macros
# ============================================================================

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_OPTIONS = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PROPERTY", "FIXEDBUMP",
               "FREQUENCY", "ORIGINAL", "PATTERN", "ESTCAP", "SHIELDNET", "XTALK"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SPECIAL_OPTIONS = {"VOLTAGE", "SHIELD", "RECT", "POLYGON", "VIA"}
VIA_NAME = re.compile(r"^(?:Via|via)(\d)")
TOP_VIA_NAME = re.compile(r"^(?:TopVia|topvia)(\d)")
BEHIND_STAGES = 4


def fail(message):
    print(f"slot_nets: {message}", file=sys.stderr)
    sys.exit(2)


def micron(value, units):
    return f"{value / units:.2f}"


# ----------------------------------------------------------------------------
# LEF sizes
# ----------------------------------------------------------------------------

def default_lefs():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set, give the macro LEF files with --lef")
    return sorted(glob.glob(os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef")))


def read_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"{path}: no such file")
        macro = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    macro = fields[1]
                elif macro and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                    sizes[macro] = (float(fields[1]), float(fields[3].rstrip(";")))
                elif macro and len(fields) >= 2 and fields[0] == "END" and fields[1] == macro:
                    macro = None
    if not sizes:
        fail("no macro sizes in the LEF files")
    return sizes


# ----------------------------------------------------------------------------
# DEF statements
# ----------------------------------------------------------------------------

def statements(handle, path):
    """Yields the token lists of one section's statements, up to its END line."""
    tokens = []
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        if not tokens and fields[0] == "END":
            return
        tokens += fields
        if tokens[-1] == ";":
            yield tokens
            tokens = []
    fail(f"{path}: file ends inside a section")


def via_layers_by_name(name):
    match = VIA_NAME.match(name)
    if match:
        level = int(match.group(1))
        return f"Metal{level}", f"Metal{level + 1}"
    match = TOP_VIA_NAME.match(name)
    if match:
        level = int(match.group(1))
        return ("Metal5", "TopMetal1") if level == 1 else ("TopMetal1", "TopMetal2")
    return None


class Wiring:
    """Centre lines, vias and patches of one net, in DEF units."""

    def __init__(self):
        self.segments = []
        self.vias = []
        self.rects = []


def coordinate(token, previous, net, statement):
    if token == "*":
        if previous is None:
            fail(f"net {net}: '*' without a previous point in {statement}")
        return previous
    if not re.fullmatch(r"-?\d+", token):
        fail(f"net {net}: bad coordinate {token!r} in {statement}")
    return int(token)


def parse_point(tokens, index, last, net):
    """Reads ( x y [ext] ) at index, returns the point and the next index."""
    end = index + 1
    while end < len(tokens) and tokens[end] != ")":
        end += 1
    fields = tokens[index + 1:end]
    if end >= len(tokens) or len(fields) not in (2, 3):
        fail(f"net {net}: bad point {' '.join(tokens[index:end + 1])}")
    x = coordinate(fields[0], last[0] if last else None, net, " ".join(tokens[index:end + 1]))
    y = coordinate(fields[1], last[1] if last else None, net, " ".join(tokens[index:end + 1]))
    if len(fields) == 3:
        coordinate(fields[2], 0, net, " ".join(tokens[index:end + 1]))
    return (x, y), end + 1


def parse_wiring(tokens, index, net, vias, wiring, special):
    """Reads one wiring statement from its ROUTED (or FIXED, COVER, NOSHIELD)
    keyword to the next '+' or ';'."""
    index += 1
    at_path_start = True
    layer = None
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("+", ";"):
            if special and token == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
                continue
            break
        if at_path_start:
            layer = token
            index += 1
            if special:
                coordinate(tokens[index], 0, net, f"width of {layer}")
                index += 1
            while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "+"):
                if tokens[index] == "TAPER":
                    index += 1
                elif tokens[index] == "+" and special and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                elif tokens[index] == "+":
                    break
                else:
                    index += 2
            if index >= len(tokens) or tokens[index] != "(":
                fail(f"net {net}: a {layer} path does not start with a point")
            last, index = parse_point(tokens, index, None, net)
            at_path_start = False
            continue
        if token == "NEW":
            at_path_start = True
            last = None
            index += 1
            continue
        if token == "MASK":
            index += 2
            continue
        if token == "(":
            point, index = parse_point(tokens, index, last, net)
            if point[0] != last[0] and point[1] != last[1]:
                fail(f"net {net}: diagonal {layer} wire from {last} to {point}")
            wiring.segments.append((layer, last[0], last[1], point[0], point[1]))
            last = point
            continue
        if token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                fail(f"net {net}: bad RECT {' '.join(tokens[index:index + 7])}")
            offsets = [coordinate(value, 0, net, "RECT") for value in tokens[index + 2:index + 6]]
            wiring.rects.append((layer, last[0] + offsets[0], last[1] + offsets[1],
                                 last[0] + offsets[2], last[1] + offsets[3]))
            index += 7
            continue
        if token == "VIRTUAL":
            last, index = parse_point(tokens, index + 1, last, net)
            continue
        if token == "DO" and special:
            if tokens[index + 2] != "BY" or tokens[index + 4] != "STEP":
                fail(f"net {net}: bad via array {' '.join(tokens[index:index + 7])}")
            index += 7
            continue

        # Via at the last point. A path that goes on continues on the via's other layer.
        pair = vias.get(token) or via_layers_by_name(token)
        if pair is None:
            fail(f"net {net}: cannot read {token!r} after {layer} {last} (not a known via)")
        if layer not in pair:
            fail(f"net {net}: via {token} does not land on {layer}")
        wiring.vias.append((last[0], last[1], pair[0], pair[1]))
        layer = pair[1] if layer == pair[0] else pair[0]
        index += 1
        if index < len(tokens) and tokens[index] in ORIENTS:
            index += 1
    if at_path_start:
        fail(f"net {net}: empty wiring statement")
    return index


def parse_net(tokens, vias, special):
    """Name, connected instances and wiring of one NETS or SPECIALNETS statement."""
    try:
        return read_net(tokens, vias, special)
    except (IndexError, ValueError):
        fail(f"net {tokens[1] if len(tokens) > 1 else '?'}: statement ends early or is cut: {' '.join(tokens[:12])} ...")


def read_net(tokens, vias, special):
    if tokens[0] != "-" or len(tokens) < 3:
        fail(f"cannot read net statement {' '.join(tokens[:6])}")
    net = tokens[1]
    instances = []
    wiring = Wiring()
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        if end - index < 3:
            fail(f"net {net}: bad connection {' '.join(tokens[index:end + 1])}")
        instances.append(tokens[index + 1])
        index = end + 1
    if index < len(tokens) and tokens[index] == "MUSTJOIN":
        fail(f"net {net}: MUSTJOIN nets are not read")
    while index < len(tokens) and tokens[index] != ";":
        if tokens[index] != "+":
            fail(f"net {net}: cannot read {tokens[index]!r}")
        keyword = tokens[index + 1]
        if keyword in WIRING:
            index = parse_wiring(tokens, index + 1, net, vias, wiring, special)
        elif keyword in NET_OPTIONS or (special and keyword in SPECIAL_OPTIONS):
            index += 2
            while index < len(tokens) and tokens[index] not in ("+", ";"):
                index += 1
        else:
            fail(f"net {net}: cannot read net statement '+ {keyword}'")
    return net, instances, wiring


# ----------------------------------------------------------------------------
# Slots
# ----------------------------------------------------------------------------

class Slot:
    def __init__(self, name, x1, x2, y1, y2, flanked):
        self.name = name
        self.x1, self.x2, self.y1, self.y2 = x1, x2, y1, y2
        self.flanked = flanked
        self.nets = {}
        self.vertical = defaultdict(list)
        self.special = defaultdict(lambda: defaultdict(int))

    def holds_x(self, x):
        return self.x1 < x < self.x2

    def holds_y(self, y):
        return self.y1 <= y <= self.y2

    def in_stretch(self, y):
        return any(low <= y <= high for low, high in self.flanked)


def macro_box(name, components, sizes, units):
    master, x, y, orient = components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + int(round(width * units)), y + int(round(height * units))


def make_slot(west_name, east_name, components, sizes, units):
    west = macro_box(west_name, components, sizes, units)
    east = macro_box(east_name, components, sizes, units)
    if west[0] > east[0]:
        west_name, east_name, west, east = east_name, west_name, east, west
    if west[2] > east[0]:
        fail(f"{west_name} and {east_name} overlap in x, there is no slot between them")
    low, high = max(west[1], east[1]), min(west[3], east[3])
    if high <= low:
        fail(f"{west_name} and {east_name} share no y range "
             f"({micron(west[1], units)}-{micron(west[3], units)} and {micron(east[1], units)}-{micron(east[3], units)} um)")
    return Slot(f"{west_name} | {east_name}", west[2], east[0], low, high, [(low, high)])


def make_span(slots):
    x1 = max(slot.x1 for slot in slots)
    x2 = min(slot.x2 for slot in slots)
    if x2 <= x1:
        fail("the slots given do not overlap in x, so they make no column")
    flanked = sorted((slot.y1, slot.y2) for slot in slots)
    for (_, lower_top), (upper_bottom, _) in zip(flanked, flanked[1:]):
        if upper_bottom < lower_top:
            fail("two of the slots given overlap in y")
    return Slot("whole slot", x1, x2, flanked[0][0], flanked[-1][1], flanked)


# ----------------------------------------------------------------------------
# Wires in a slot
# ----------------------------------------------------------------------------

def classify(slot, net, instances, wiring):
    """Adds the net to the slot if any wire, via or patch lies inside it."""
    layers = set()
    sides = set()
    tops = set()
    bottoms = set()
    beside = False
    vertical = []
    for layer, xa, ya, xb, yb in wiring.segments:
        if xa == xb and ya != yb:
            low, high = min(ya, yb), max(ya, yb)
            if not slot.holds_x(xa) or min(high, slot.y2) <= max(low, slot.y1):
                continue
            layers.add(layer)
            vertical.append((layer, xa, max(low, slot.y1), min(high, slot.y2)))
            for stretch, (bottom, top) in enumerate(slot.flanked):
                if low < top < high:
                    sides.add("N")
                    tops.add(stretch)
                if low < bottom < high:
                    sides.add("S")
                    bottoms.add(stretch)
                if min(high, top) > max(low, bottom):
                    beside = True
        elif ya == yb and xa != xb:
            low, high = min(xa, xb), max(xa, xb)
            if not slot.holds_y(ya) or min(high, slot.x2) <= max(low, slot.x1):
                continue
            layers.add(layer)
            if slot.in_stretch(ya):
                beside = True
                if low < slot.x1 < high:
                    sides.add("W")
                if low < slot.x2 < high:
                    sides.add("E")
    for x, y, bottom, top in wiring.vias:
        if slot.holds_x(x) and slot.holds_y(y):
            layers.update((bottom, top))
            beside = beside or slot.in_stretch(y)
    for layer, xa, ya, xb, yb in wiring.rects:
        if min(xb, slot.x2) > max(xa, slot.x1) and min(yb, slot.y2) > max(ya, slot.y1):
            layers.add(layer)
            beside = beside or any(min(yb, top) > max(ya, bottom) for bottom, top in slot.flanked)
    if not layers:
        return
    for layer, x, low, high in vertical:
        slot.vertical[layer].append((net, low, high))
    shapes = [shape[1:] for shape in wiring.segments + wiring.rects] + [(x, y, x, y) for x, y, _, _ in wiring.vias]
    xs = [x for shape in shapes for x in (shape[0], shape[2])]
    ys = [y for shape in shapes for y in (shape[1], shape[3])]
    slot.nets[net] = {
        "layers": layers,
        "sides": sides,
        "along": bool(sides & {"N", "S"}),
        "across": {"W", "E"} <= sides,
        "passes": len(tops & bottoms),
        "vertical": (max(high for _, _, _, high in vertical) - min(low for _, _, low, _ in vertical)) if vertical else 0,
        "gap_only": not beside,
        "units": units_of(instances),
        "box": (min(xs), min(ys), max(xs), max(ys)),
    }


def classify_special(slot, net, wiring):
    for layer, xa, ya, xb, yb in wiring.segments:
        low_x, high_x = min(xa, xb), max(xa, xb)
        low_y, high_y = min(ya, yb), max(ya, yb)
        if ya == yb and slot.holds_y(ya) and low_x <= slot.x1 and high_x >= slot.x2:
            slot.special[net][f"{layer} across"] += 1
        elif xa == xb and slot.holds_x(xa) and min(high_y, slot.y2) > max(low_y, slot.y1):
            slot.special[net][f"{layer} along"] += 1
    for x, y, bottom, top in wiring.vias:
        if slot.holds_x(x) and slot.holds_y(y):
            slot.special[net][f"via {bottom}-{top}"] += 1


def unit_of(name):
    if name == "PIN":
        return "port"
    parts = re.split(r"[./]", name, maxsplit=1)
    return parts[0] if len(parts) > 1 else "top"


def units_of(instances):
    return {unit_of(name) for name in instances}


def units_behind(net, net_instances, instance_nets, stages=4, fanout=32):
    """Nearest named units reached through top-level cells of the net.

    Synthesis flattens most logic into top-level cells (_012345_, netNNNN
    buffers), so the pin list alone often names no unit. Nets of more than
    fanout pins (clocks, resets, scan enable) are not followed."""
    seen_nets = {net}
    seen_cells = set()
    frontier = [name for name in net_instances[net] if unit_of(name) == "top"]
    for stage in range(1, stages + 1):
        found = set()
        following = []
        for cell in frontier:
            if cell in seen_cells:
                continue
            seen_cells.add(cell)
            for other in instance_nets.get(cell, ()):
                if other in seen_nets:
                    continue
                seen_nets.add(other)
                pins = net_instances[other]
                if len(pins) > fanout:
                    continue
                if unit_of(other) not in ("top", "port"):
                    found.add(unit_of(other))
                for name in pins:
                    unit = unit_of(name)
                    if unit == "top":
                        following.append(name)
                    elif unit != "port":
                        found.add(unit)
        if found:
            return found, stage
        frontier = following
    return set(), None


def peak_tracks(slot, layers):
    """Most nets with a vertical wire on the layers at any horizontal cut
    beside the macros."""
    segments = [segment for layer in layers for segment in slot.vertical.get(layer, [])]
    best, where = 0, None
    for y in range(slot.y1 + 210, slot.y2, 420):
        if not slot.in_stretch(y):
            continue
        used = {net for net, low, high in segments if low <= y <= high}
        if len(used) > best:
            best, where = len(used), y
    return best, where


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def layer_key(layer):
    match = re.match(r"([A-Za-z]+)(\d+)", layer)
    return (match.group(1) != "Metal", int(match.group(2))) if match else (True, 99)


def layer_row(layer, direction, count, along, across, available, on_grid, peak, where, units):
    return [layer, direction, count, along, across,
            f"{available:.1f}" if available is not None else "-",
            on_grid if on_grid is not None else "-",
            peak if peak else "-",
            f"{peak / on_grid:.0%}" if peak and on_grid else "-",
            micron(where, units) if where is not None else "-"]


def report_slot(slot, tracks, directions, units):
    width = slot.x2 - slot.x1
    lines = [
        slot.name,
        "-" * len(slot.name),
        "",
        f"x {micron(slot.x1, units)} to {micron(slot.x2, units)} um ({micron(width, units)} um wide), "
        f"y {micron(slot.y1, units)} to {micron(slot.y2, units)} um ({micron(slot.y2 - slot.y1, units)} um long).",
    ]
    if len(slot.flanked) > 1:
        parts = ", ".join(f"{micron(low, units)}-{micron(high, units)}" for low, high in slot.flanked)
        lines.append(f"Flanked by macros at y = {parts} um, the rest is channel or back-to-back gap.")
    nets = slot.nets
    counted = {name: info for name, info in nets.items() if not info["gap_only"]}
    along = [name for name, info in counted.items() if info["along"]]
    through = [name for name, info in counted.items() if info["passes"]]
    across = [name for name, info in counted.items() if info["across"]]
    local = [name for name, info in counted.items() if not info["along"] and not info["across"]]
    lines += [
        "",
        f"Signal nets: {len(counted)} in the slot, {len(along)} lengthwise ({len(through)} of them along the full length "
        f"of a macro pair), {len(across)} across ({len([n for n in along if nets[n]['across']])} "
        f"both), {len(local)} neither.",
    ]
    if len(counted) != len(nets):
        lines.append(f"A further {len(nets) - len(counted)} nets touch only the gaps between the macros and are left out.")

    # Per layer
    lines += [
        "",
        "Per layer. Tracks is the slot width over the layer's x pitch, on grid the tracks inside the slot,",
        "and peak the most nets with a vertical wire on the layer at one horizontal cut beside the macros:",
        "",
    ]
    rows = []
    layers = sorted({layer for info in counted.values() for layer in info["layers"]}, key=layer_key)
    vertical_layers = [layer for layer in layers if directions.get(layer) == "vertical"]
    total_available = 0.0
    total_on_grid = 0
    for layer in layers:
        on_layer = [name for name, info in counted.items() if layer in info["layers"]]
        if layer in tracks:
            start, count, step = tracks[layer]
            on_grid = sum(1 for k in range(count) if slot.x1 < start + k * step < slot.x2)
            available = width / step
            if layer in vertical_layers:
                total_available += available
                total_on_grid += on_grid
        else:
            on_grid, available = None, None
        peak, where = peak_tracks(slot, [layer])
        rows.append(layer_row(layer, directions.get(layer, "-"), len(on_layer),
                              len([n for n in on_layer if nets[n]["along"]]),
                              len([n for n in on_layer if nets[n]["across"]]),
                              available, on_grid, peak, where, units))
    if len(vertical_layers) > 1:
        peak, where = peak_tracks(slot, vertical_layers)
        on_any = [name for name, info in counted.items() if info["layers"] & set(vertical_layers)]
        rows.append(layer_row("+".join(vertical_layers), "vertical", len(on_any),
                              len([n for n in on_any if nets[n]["along"]]),
                              len([n for n in on_any if nets[n]["across"]]),
                              total_available, total_on_grid, peak, where, units))
    lines += table(rows, ["Layer", "Direction", "Nets", "Lengthwise", "Across", "Tracks", "On grid",
                          "Peak", "Used", "At y (um)"])

    # Per unit
    unit_nets = defaultdict(lambda: [0, 0, 0, 0])
    for name, info in counted.items():
        for unit in info["units"]:
            unit_nets[unit][0] += 1
            unit_nets[unit][1] += info["along"]
            unit_nets[unit][2] += info["across"]
        for unit in info["behind"]:
            unit_nets[unit][3] += 1
    lines += [
        "",
        "Units on the nets' pins (top: cells at the top level, port: block pins), and the units",
        f"that nets with top-level cells reach first through those cells (up to {BEHIND_STAGES} stages):",
        "",
    ]
    rows = [[unit, *counts] for unit, counts in sorted(unit_nets.items(), key=lambda item: (-item[1][0], item[0]))]
    lines += table(rows, ["Unit", "Nets", "Lengthwise", "Across", "Reached"])

    # Special nets
    if slot.special:
        lines += ["", "Supply nets, not counted above (shapes in the slot):", ""]
        rows = [[net, kind, count] for net in sorted(slot.special) for kind, count in sorted(slot.special[net].items())]
        lines += table(rows, ["Net", "Shape", "Count"])

    # Per net
    lines += ["", "Nets:", ""]
    rows = []
    for name in sorted(counted, key=lambda n: (-nets[n]["passes"], not nets[n]["along"], not nets[n]["across"], n)):
        info = nets[name]
        x1, y1, x2, y2 = info["box"]
        behind = " ".join(sorted(info["behind"])) or "-"
        if info["behind"]:
            behind += f" ({info['stage']})"
        rows.append([name, " ".join(sorted(info["layers"], key=layer_key)),
                     "yes" if info["along"] else "no", "yes" if info["across"] else "no",
                     " ".join(side for side in "NSWE" if side in info["sides"]) or "-",
                     info["passes"], micron(info["vertical"], units),
                     f"{micron(x1, units)}-{micron(x2, units)}", f"{micron(y1, units)}-{micron(y2, units)}",
                     " ".join(sorted(info["units"])), behind])
    lines += table(rows, ["Net", "Layers", "Lengthwise", "Across", "Enters", "Passes", "Vertical (um)",
                          "Wiring x (um)", "Wiring y (um)",
                          "Units", "Reached (stages)"])
    return lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Nets routed through the slot between two macros.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--between", nargs=2, action="append", required=True, metavar=("MACRO_A", "MACRO_B"),
                        help="two horizontally adjacent macros")
    parser.add_argument("--span", action="store_true",
                        help="also report the whole column from the highest slot to the lowest, gaps included")
    parser.add_argument("--lef", action="append", help="macro LEF, for the sizes (default: the kit's SRAMs)")
    parser.add_argument("-o", "--output")
    args = parser.parse_args()

    if not os.path.isfile(args.def_file):
        fail(f"{args.def_file}: no such file")
    sizes = read_sizes(args.lef or default_lefs())
    wanted = {name for pair in args.between for name in pair}

    units = None
    tracks = {}
    vias = {}
    components = {}
    slots = []
    counts = {"NETS": 0, "SPECIALNETS": 0}
    net_instances = {}
    instance_nets = defaultdict(list)
    lengths = defaultdict(lambda: [0, 0])
    with open(args.def_file) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "UNITS":
                units = int(fields[3])
            elif keyword == "TRACKS" and fields[1] == "X":
                for layer in fields[8:fields.index(";")]:
                    tracks[layer] = (int(fields[2]), int(fields[4]), int(fields[6]))
            elif keyword == "VIAS":
                for tokens in statements(handle, args.def_file):
                    if "LAYERS" in tokens:
                        place = tokens.index("LAYERS")
                        vias[tokens[1]] = (tokens[place + 1], tokens[place + 3])
                    else:
                        layers = [tokens[i + 1] for i, token in enumerate(tokens) if token in ("RECT", "POLYGON")]
                        metals = sorted({layer for layer in layers if "Metal" in layer}, key=layer_key)
                        if len(metals) == 2:
                            vias[tokens[1]] = tuple(metals)
            elif keyword == "COMPONENTS":
                for tokens in statements(handle, args.def_file):
                    if tokens[1] not in wanted:
                        continue
                    for place, token in enumerate(tokens):
                        if token in ("PLACED", "FIXED", "COVER"):
                            components[tokens[1]] = (tokens[2], int(tokens[place + 2]), int(tokens[place + 3]),
                                                     tokens[place + 5])
                            break
                    else:
                        fail(f"{tokens[1]} is not placed in {args.def_file}")
            elif keyword in ("SPECIALNETS", "NETS"):
                if not slots:
                    if units is None:
                        fail(f"{args.def_file}: no UNITS line before the nets")
                    for name in sorted(wanted):
                        if name not in components:
                            fail(f"{name} is not a component of {args.def_file}")
                        if components[name][0] not in sizes:
                            fail(f"{name} is a {components[name][0]}, which no LEF given sizes")
                    slots = [make_slot(a, b, components, sizes, units) for a, b in args.between]
                    if args.span:
                        slots.append(make_span(slots))
                special = keyword == "SPECIALNETS"
                for tokens in statements(handle, args.def_file):
                    net, instances, wiring = parse_net(tokens, vias, special)
                    counts[keyword] += 1
                    if not special:
                        for layer, xa, ya, xb, yb in wiring.segments:
                            lengths[layer][0] += abs(yb - ya)
                            lengths[layer][1] += abs(xb - xa)
                        net_instances[net] = instances
                        for name in instances:
                            if unit_of(name) == "top":
                                instance_nets[name].append(net)
                    for slot in slots:
                        if special:
                            classify_special(slot, net, wiring)
                        else:
                            classify(slot, net, instances, wiring)
    if not counts["NETS"]:
        fail(f"{args.def_file}: no routed nets")

    directions = {layer: "vertical" if vertical > horizontal else "horizontal"
                  for layer, (vertical, horizontal) in lengths.items()}
    for slot in slots:
        for net, info in slot.nets.items():
            info["behind"], info["stage"] = units_behind(net, net_instances, instance_nets, BEHIND_STAGES)

    lines = [
        f"Generated by scripts/slot_nets.py from {args.def_file}. Do not edit.",
        "",
        f"{counts['NETS']} signal nets read. Supply nets ({counts['SPECIALNETS']}) are listed apart and not counted.",
        "A net is lengthwise where a vertical wire in the slot crosses the north (N) or south (S) end of a",
        "stretch beside the macros, and across where its horizontal wires there cross both the west (W) and",
        "the east (E) edge. Passes counts the stretches that the net runs through from end to end, and",
        "vertical is the extent of its vertical wiring in the slot. Wiring x and y bound all of the net's wires.",
    ]
    for slot in slots:
        lines += [""] + report_slot(slot, tracks, directions, units)
    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    for slot in slots:
        counted = [info for info in slot.nets.values() if not info["gap_only"]]
        print(f"slot_nets: {slot.name}: {len(counted)} nets, "
              f"{sum(info['along'] for info in counted)} lengthwise, "
              f"{sum(info['across'] for info in counted)} across", file=sys.stderr)


if __name__ == "__main__":
    main()
