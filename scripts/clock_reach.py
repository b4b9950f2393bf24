#!/usr/bin/env python3
# ============================================================================
# clock_reach.py
# Free-running clock tree power by what it reaches
# ============================================================================

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict
from fnmatch import fnmatchcase

from clock_tree import Library, Netlist, default_liberty, table, trace
from power_breakdown import FLOP, SRAM, mw, read_power

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NETLIST = "build/layout/6_final.v"
DEF = "build/layout/6_final.def"
POWER = "build/signoff/sfn_echo/power/instances.tsv"
SETTINGS = "flow/settings.tcl"

FUNCTIONAL = "functional flip-flop"
SRAM_PIN = "SRAM clock pin"
GATE_INPUT = "clock gate input"
OTHER = "other"
TOLERANCE = 0.01

SETTING = re.compile(r"^\s*set\s+::spares\((\w+)\)\s+(\S+)\s*$")
DEF_ESCAPE = re.compile(r"\\(.)")
DEF_POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
DEF_RECT = re.compile(r"RECT\s*\([^)]*\)")
DEF_PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def fail(message):
    print(f"clock_reach: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_spare_settings(path):
    """Prefix, radius and leaf module of the spare cells."""
    values = {}
    with open(path) as handle:
        for line in handle:
            match = SETTING.match(line)
            if match:
                values[match.group(1)] = match.group(2)
    missing = [key for key in ("prefix", "radius", "leaf_module") if key not in values]
    if missing:
        raise ValueError(f"{path}: no ::spares({missing[0]})")
    try:
        radius = float(values["radius"])
    except ValueError:
        raise ValueError(f"{path}: ::spares(radius) is not a number")
    return values["prefix"], radius, values["leaf_module"]


def def_statements(handle, path, section):
    """Statements of one DEF section, each joined onto one line."""
    statement = []
    for line in handle:
        line = line.strip()
        if line.startswith(f"END {section}"):
            if statement:
                raise ValueError(f"{path}: {section} ends inside a statement")
            return
        if not line:
            continue
        statement.append(line)
        if line.endswith(";"):
            yield " ".join(statement)
            statement = []
    raise ValueError(f"{path}: file ends inside {section}")


def check_ending(path):
    """A netlist cut at a statement boundary still parses, so its last word is checked."""
    with open(path, "rb") as handle:
        handle.seek(max(0, os.path.getsize(path) - 256))
        words = handle.read().split()
    if not words or words[-1] != b"endmodule":
        raise ValueError(f"{path}: does not end with endmodule, the file may be cut short")


def route_length(statement):
    """Manhattan length of the routed wire of one DEF net, in DEF units."""
    length = 0
    for part in re.split(r"\+\s*ROUTED|\bNEW\b", statement)[1:]:
        previous = None
        for match in DEF_POINT.finditer(DEF_RECT.sub("", part)):
            x, y = match.groups()
            if previous:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                length += abs(x - previous[0]) + abs(y - previous[1])
            elif "*" in (x, y):
                raise ValueError(f"net {statement.split()[1]}: route starts with '*'")
            previous = (int(x), int(y))
    return length


class Layout:
    """Placement origins, port pins and the routed length of chosen nets."""

    def __init__(self, path, nets):
        self.units = None
        self.origins = {}
        self.pins = {}
        self.lengths = {}
        sections = set()
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "UNITS":
                    if len(fields) < 4 or not fields[3].isdigit():
                        raise ValueError(f"{path}: UNITS not understood")
                    self.units = int(fields[3])
                elif fields[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = fields[0]
                    sections.add(section)
                    for statement in def_statements(handle, path, section):
                        self.add(path, section, statement, nets)
        missing = {"COMPONENTS", "PINS", "NETS"} - sections
        if missing or not self.units:
            raise ValueError(f"{path}: no {', '.join(sorted(missing)) or 'UNITS'} section")

    def add(self, path, section, statement, nets):
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            raise ValueError(f"{path}: {section} statement not understood: {statement[:80]}")
        name = DEF_ESCAPE.sub(r"\1", fields[1])
        if section == "NETS":
            if name in nets:
                self.lengths[name] = route_length(statement)
            return
        placement = DEF_PLACEMENT.search(statement)
        if placement:
            point = (int(placement.group(1)), int(placement.group(2)))
            (self.origins if section == "COMPONENTS" else self.pins)[name] = point
        elif section == "COMPONENTS":
            raise ValueError(f"{path}: component {name} is not placed")

    def microns(self, point):
        return (point[0] / self.units, point[1] / self.units)


def spares_near(layout, prefix, radius, module):
    """Spare flops within radius of any instance of module, as the spare flow picks them."""
    reach = radius * layout.units
    anchors = [point for name, point in layout.origins.items() if name.startswith(module + ".")]
    if not anchors:
        raise ValueError(f"no instance of {module} in the layout")
    near = set()
    for name, (x, y) in layout.origins.items():
        if fnmatchcase(name, f"{prefix}*_flop"):
            if any(math.hypot(x - ax, y - ay) <= reach for ax, ay in anchors):
                near.add(name)
    return near


# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

class Node:
    def __init__(self, name, net, depth):
        self.name = name
        self.net = net
        self.depth = depth
        self.children = []
        self.sinks = []
        self.reach = Counter()


def alias_closure(netlist, net):
    nets, pending = [], [net]
    while pending:
        net = pending.pop()
        if net not in nets:
            nets.append(net)
            pending += netlist.aliases.get(net, [])
    return nets


def free_running_tree(netlist, library, port, kind_of):
    """Repeaters below a port down to clock gates, registers and macros."""
    top = Node(port, port, 0)
    order = []
    pending = [top]
    seen = set()
    while pending:
        node = pending.pop()
        order.append(node)
        for net in alias_closure(netlist, node.net):
            if net in seen:
                raise ValueError(f"clock net {net} is reached twice below {port}")
            seen.add(net)
            for instance, pin in netlist.loads.get(net, []):
                cell = netlist.cells[instance][0]
                if library.is_output(cell, pin):
                    continue
                if cell in library.repeaters and library.repeaters[cell][0] == pin:
                    child = Node(instance, netlist.driven_net(instance, library.repeaters[cell][1]),
                                 node.depth + 1)
                    node.children.append(child)
                    if child.net is not None:
                        pending.append(child)
                    else:
                        order.append(child)
                else:
                    node.sinks.append((instance, pin, kind_of(instance, cell, pin), node.depth))

    for node in reversed(order):
        node.reach.update(kind for _, _, kind, _ in node.sinks)
        for child in node.children:
            node.reach.update(child.reach)
    return top, order[1:]


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def levels(depths):
    if not depths:
        return "-"
    return f"{min(depths)}/{sum(depths) / len(depths):.1f}/{max(depths)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=os.path.join(ROOT, NETLIST))
    parser.add_argument("--def", dest="layout", default=os.path.join(ROOT, DEF))
    parser.add_argument("--power", default=os.path.join(ROOT, POWER))
    parser.add_argument("--settings", default=os.path.join(ROOT, SETTINGS))
    parser.add_argument("--liberty")
    parser.add_argument("--port", default="clk")
    parser.add_argument("-o", "--output")
    args = parser.parse_args()

    try:
        prefix, radius, module = read_spare_settings(args.settings)
        power = read_power(args.power)
        library = Library(args.liberty or default_liberty())
        netlist = Netlist(args.netlist)
        check_ending(args.netlist)
        missing = [name for name in netlist.cells if name not in power]
        if missing:
            raise ValueError(f"{len(missing):,} instances of {args.netlist} are not in {args.power} "
                             f"(first {missing[0]})")
        domains = trace(netlist, library, args.port)
        gates = [domain for domain in domains if domain.gate]

        # Ungated nets first, so the layout pass keeps only their lengths
        wanted = set()
        pending = [args.port]
        while pending:
            for net in alias_closure(netlist, pending.pop()):
                wanted.add(net)
                for instance, pin in netlist.loads.get(net, []):
                    cell = netlist.cells[instance][0]
                    if cell in library.repeaters and library.repeaters[cell][0] == pin:
                        below = netlist.driven_net(instance, library.repeaters[cell][1])
                        if below is not None and below not in wanted:
                            pending.append(below)
        layout = Layout(args.layout, wanted)
        unplaced = [name for name in netlist.cells if name not in layout.origins]
        if unplaced:
            raise ValueError(f"{len(unplaced):,} instances of {args.netlist} are not in {args.layout} "
                             f"(first {unplaced[0]})")
        if args.port not in layout.pins:
            raise ValueError(f"{args.layout}: no placed pin {args.port}")
        near = spares_near(layout, prefix, radius, module)
    except OSError as error:
        fail(f"{error.filename}: {error.strerror}")
    except ValueError as error:
        fail(error)

    near_kind = f"spare flip-flop near {module}"
    far_kind = "spare flip-flop elsewhere"
    kinds = [FUNCTIONAL, near_kind, far_kind, SRAM_PIN, GATE_INPUT, OTHER]

    def kind_of(instance, cell, pin):
        if cell in library.gates and library.gates[cell][0] == pin:
            return GATE_INPUT
        if cell not in library.pins:
            return SRAM_PIN if SRAM.match(cell) else OTHER
        if FLOP.match(cell) and library.is_clock(cell, pin):
            if fnmatchcase(instance, f"{prefix}*_flop"):
                return near_kind if instance in near else far_kind
            return FUNCTIONAL
        return OTHER

    try:
        top, buffers = free_running_tree(netlist, library, args.port, kind_of)
    except ValueError as error:
        fail(error)

    # Same buffers and power as power_breakdown.py's row for the port
    root = domains[0]
    if {node.name for node in buffers} != set(root.buffers):
        fail(f"the tree below {args.port} has {len(buffers)} buffers, clock_tree.py finds {len(root.buffers)}")
    reference = sum(power[name][1] for name in root.buffers)

    # Buffer power by kind
    exclusive = defaultdict(float)
    exclusive_count = Counter()
    shared = defaultdict(float)
    shared_count = 0
    shared_watts = 0.0
    lengths = defaultdict(list)
    for node in buffers:
        watts = power[node.name][1]
        reach = node.reach or Counter({OTHER: 1})
        if len(reach) == 1:
            kind = next(iter(reach))
            exclusive[kind] += watts
            exclusive_count[kind] += 1
            if node.net in layout.lengths:
                lengths[kind].append(layout.lengths[node.net])
        else:
            shared_count += 1
            shared_watts += watts
            for kind, count in reach.items():
                shared[kind] += watts * count / sum(reach.values())
    attributed = sum(exclusive.values()) + sum(shared.values())
    if abs(attributed - reference) > TOLERANCE * reference:
        fail(f"buffer power by kind adds up to {mw(attributed)} mW, "
             f"the {args.port} domain's buffers to {mw(reference)} mW")

    # Sinks by kind
    sinks = [sink for node in [top] + buffers for sink in node.sinks]
    depths = defaultdict(list)
    cells = defaultdict(set)
    for instance, _, kind, depth in sinks:
        depths[kind].append(depth)
        cells[kind].add(instance)

    def micron_length(values):
        return f"{sum(values) / len(values) / layout.units:,.0f}" if values else "-"

    rows = []
    for kind in kinds:
        rows.append([kind, f"{len(depths[kind]):,}", f"{len(cells[kind]):,}", f"{exclusive_count[kind]:,}",
                     mw(exclusive[kind]), mw(shared[kind]), mw(exclusive[kind] + shared[kind]),
                     levels(depths[kind]), micron_length(lengths[kind]),
                     mw(sum(power[name][1] for name in cells[kind]))])
    every_length = [layout.lengths[node.net] for node in buffers if node.net in layout.lengths]
    total = ["Total", f"{len(sinks):,}", f"{sum(len(names) for names in cells.values()):,}",
             f"{sum(exclusive_count.values()):,}", mw(sum(exclusive.values())), mw(sum(shared.values())),
             mw(attributed), levels([depth for _, _, _, depth in sinks]), micron_length(every_length),
             mw(sum(power[name][1] for names in cells.values() for name in names))]

    lines = ["=" * 78, "Free-running clock tree by reach, written by scripts/clock_reach.py",
             f"Netlist   {args.netlist}", f"Layout    {args.layout}", f"Power     {args.power}", "=" * 78, ""]
    lines += [f"1. Buffers of the ungated {args.port} tree by the kind of sink they reach", ""]
    lines += table(["Kind", "Sinks", "Cells", "Exclusive buffers", "Exclusive (mW)", "Shared (mW)",
                    "Buffer (mW)", "Levels min/mean/max", "Exclusive net (um)", "Sink cells (mW)"],
                   rows, total)
    lines += [
        f"Shared buffers: {shared_count:,} of {len(buffers):,}, {mw(shared_watts)} mW, split above by sink count.",
        f"The {args.port} domain's buffers draw {mw(reference)} mW in power_breakdown.py's terms, "
        f"{mw(attributed)} mW are attributed here.",
        "Levels count the buffers between the port and each sink. Exclusive net is the mean routed",
        "length of the nets driven by the kind's exclusive buffers, and in the total row of every",
        "buffer's output net.",
        "Sink cells is the whole power of the reached cells. The clock pin's internal power of a",
        "flip-flop or SRAM is part of its internal_w and is not split out.",
        f"Spares near {module} lie within {radius:g} um of one of its instances, origin to origin.",
    ]

    # Buffers that would leave the tree
    lines += ["", "2. Buffers exclusive to a set of kinds (estimate of what a reconnection removes)", ""]
    rows = []
    for label, chosen in [("(a) " + far_kind, {far_kind}), ("(b) " + SRAM_PIN, {SRAM_PIN}),
                          ("(c) both", {far_kind, SRAM_PIN})]:
        leaving = [node for node in buffers if node.reach and set(node.reach) <= chosen]
        watts = sum(power[node.name][1] for node in leaving)
        rows.append([label, f"{len(leaving):,}", mw(watts), f"{100 * watts / reference:.1f}"])
    lines += table(["Sinks moved", "Buffers", "Power (mW)", "Share of tree (%)"], rows)
    lines.append("Shared buffers stay, and the gated trees that take the sinks over grow by an unknown amount.")

    # Clock gates
    port_x, port_y = layout.microns(layout.pins[args.port])
    depth_of = {instance: depth for instance, _, kind, depth in sinks if kind == GATE_INPUT}
    rows = []
    for domain in gates:
        x, y = layout.microns(layout.origins[domain.name])
        below = [instance for instance, _ in domain.clock_pins + domain.macro_pins + domain.other_pins]
        points = [layout.microns(layout.origins[name]) for name in below]
        if points:
            cx = sum(point[0] for point in points) / len(points)
            cy = sum(point[1] for point in points) / len(points)
            centroid, spread = f"{cx:,.1f}, {cy:,.1f}", f"{abs(cx - x) + abs(cy - y):,.1f}"
        else:
            centroid, spread = "-", "-"
        rows.append([domain.name, f"{x:,.1f}, {y:,.1f}", f"{len(below):,}", centroid, spread,
                     f"{abs(x - port_x) + abs(y - port_y):,.1f}",
                     str(depth_of[domain.name]) if domain.name in depth_of else "-"])
    lines += ["", f"3. Clock gates fed by the ungated {args.port} tree", ""]
    lines += table(["Clock gate", "Origin (um)", "Sinks", "Sink centroid (um)", "Gate to centroid (um)",
                    f"From {args.port} pin (um)", "Levels above"], rows)
    lines.append(f"Distances are Manhattan, between placement origins and the {args.port} pin at "
                 f"{port_x:,.1f}, {port_y:,.1f}.")

    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
        print(f"clock_reach: {len(buffers):,} buffers, {mw(attributed)} mW, wrote {args.output}")
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
