# ============================================================================
# picture_clock.py
# Clock tree of one port, coloured by level
# ============================================================================

import argparse
import collections
import os
import re

import klayout.db as db

from picture_common import Canvas, draw_outline, fail, legend_swatch, read_def, read_lef, run_file_name

TREE_CELL = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv|lgcp|slgcp)_")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")

# From the port (level 0) to the leaves. The deep levels hold most nets and
# are drawn light, so that the trunk stays visible.
LEVEL_COLOURS = (
    0x000000, 0x4b0082, 0x1f3fbf, 0x008b8b, 0x2ca02c, 0x8db600, 0xd4a000,
    0xff7f0e, 0xd62728, 0xf4a582, 0xc9a0dc, 0x9ecae1, 0xc7c7c7, 0xd9d9d9,
    0xe8e8e8,
)



def level_colours(count):
    """One colour a level. A deeper tree than the table stretches it, so that
    the trunk keeps the dark colours and the leaves the light ones."""
    if count <= len(LEVEL_COLOURS):
        return LEVEL_COLOURS[:count]
    colours = []
    for level in range(count):
        position = level * (len(LEVEL_COLOURS) - 1) / (count - 1)
        low = int(position)
        high = min(low + 1, len(LEVEL_COLOURS) - 1)
        share = position - low
        colour = 0
        for shift in (16, 8, 0):
            start = (LEVEL_COLOURS[low] >> shift) & 0xff
            end = (LEVEL_COLOURS[high] >> shift) & 0xff
            colour |= round(start + (end - start) * share) << shift
        colours.append(colour)
    return tuple(colours)


# Levels with this many nets or more are drawn one pixel wide.
THIN_LEVEL = 100


def trace(design, port):
    """Levels of the nets and tree cells under a port, and the sinks.

    A buffer, inverter or clock gate on a tree net is a tree cell one level
    below the net, and its output net takes that level. Any other pin is a sink.
    """
    net_at = {}
    for net in design.nets.values():
        for pin in net.pins:
            net_at[pin] = net
    if ("PIN", port) not in net_at:
        fail(f"no net reaches port {port}")

    start = net_at[("PIN", port)]
    net_level = {start.name: 0}
    cell_level = {}
    sinks = []
    queue = collections.deque([start])
    while queue:
        net = queue.popleft()
        level = net_level[net.name]
        for cell, pin in net.pins:
            if cell == "PIN":
                continue
            component = design.components[cell]
            master = design.masters[component.master]
            if master.directions.get(pin) == "OUTPUT":
                continue
            if not TREE_CELL.match(component.master):
                sinks.append((cell, pin))
                continue
            cell_level[cell] = level + 1
            for output, direction in master.directions.items():
                following = net_at.get((cell, output))
                if direction == "OUTPUT" and following and following.name not in net_level:
                    net_level[following.name] = level + 1
                    queue.append(following)
    return net_level, cell_level, sinks


def star(design, net):
    """Lines from the driver of an unrouted net to each of its loads."""
    def point(cell, pin):
        if cell == "PIN":
            return design.ports[pin]
        return design.pin_point(design.components[cell], pin)

    def drives(cell, pin):
        if cell == "PIN":
            return True
        return design.masters[design.components[cell].master].directions.get(pin) == "OUTPUT"

    driver = next((pin for pin in net.pins if drives(*pin)), None)
    if driver is None:
        return []
    start = point(*driver)
    lines = []
    for pin in net.pins:
        if pin != driver:
            end = point(*pin)
            lines.append(((start.x, start.y), (end.x, end.y)))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the clock tree, routed or not")
    parser.add_argument("--run", required=True, help="run name for the title and file name")
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--clock", default="clk", help="clock port")
    parser.add_argument("--width", type=int, default=1400, help="picture width in pixels")
    arguments = parser.parse_args()
    picture = os.path.join(arguments.out_dir, run_file_name("clock_tree", arguments.run))

    design = read_def(arguments.def_file, read_lef(), nets=True, routed=lambda name, use: use == "CLOCK")
    net_level, cell_level, sinks = trace(design, arguments.clock)
    depth = max(net_level.values())
    if depth == 0:
        fail(f"port {arguments.clock} drives no tree cell")
    colours = level_colours(depth + 1)
    gates = sorted(cell for cell in cell_level if CLOCK_GATE.match(design.components[cell].master))
    macro_sinks = [(cell, pin) for cell, pin in sinks if design.masters[design.components[cell].master].block]
    unrouted = [name for name in net_level if not design.nets[name].segments]
    print(f"{arguments.clock}: {depth + 1} net levels, {len(cell_level)} tree cells ({len(gates)} clock gates), "
          f"{len(sinks)} sinks ({len(macro_sinks)} on macros), {len(unrouted)} nets drawn as stars")

    # Frame: tree on the left, legend on the right
    die = design.die
    die_px = arguments.width - 400
    um_per_px = die.width() / die_px
    margin = 14 * um_per_px
    frame = db.DBox(die.left - margin, die.bottom - margin,
                    die.left - margin + arguments.width * um_per_px, die.top + margin + 40 * um_per_px)
    canvas = Canvas(frame, arguments.width)
    draw_outline(canvas, design)

    # Sinks
    canvas.style("sink", 0x909090)
    dot = canvas.px(1)
    for cell, pin in sinks:
        point = design.pin_point(design.components[cell], pin)
        canvas.box("sink", db.DBox(point.x - dot, point.y - dot, point.x + dot, point.y + dot))

    # Nets, the leaves first so that the trunk lies on top
    nets_by_level = collections.defaultdict(list)
    for name, level in net_level.items():
        nets_by_level[level].append(design.nets[name])
    for level in range(depth, -1, -1):
        style = canvas.style(f"net{level}", colours[level])
        width = 3.0 if level <= 2 else 2.0 if len(nets_by_level[level]) < THIN_LEVEL else 1.0
        for net in nets_by_level[level]:
            lines = [((x1, y1), (x2, y2)) for _, x1, y1, x2, y2 in net.segments] or star(design, net)
            for points in lines:
                canvas.line(style, points, width)

    # Tree cells
    for level in range(1, depth + 1):
        canvas.style(f"cell{level}", colours[level], 0x000000)
    size = canvas.px(2.5)
    for cell, level in cell_level.items():
        if cell in gates:
            continue
        centre = design.box(design.components[cell]).center()
        canvas.box(f"cell{level}", db.DBox(centre.x - size, centre.y - size, centre.x + size, centre.y + size))
    canvas.style("gate", 0xffffff, 0x000000, pattern=1, line=2)
    size = canvas.px(7)
    for cell in gates:
        centre = design.box(design.components[cell]).center()
        canvas.box("gate", db.DBox(centre.x - size, centre.y - size, centre.x + size, centre.y + size))
        canvas.text(centre.x + size + canvas.px(3), centre.y + size, cell.split(".")[0])
    canvas.style("macro_pin", 0xffffff, 0x000000, pattern=1, line=2)
    size = canvas.px(4)
    for cell, pin in macro_sinks:
        point = design.pin_point(design.components[cell], pin)
        canvas.box("macro_pin", db.DBox(point.x - size, point.y - size, point.x + size, point.y + size))

    # Title and legend
    canvas.text(die.left, die.top + canvas.px(24),
                f"sfn_echo run {arguments.run}: {arguments.clock} tree of "
                f"{os.path.splitext(os.path.basename(arguments.def_file))[0]}, "
                f"{'routed wires' if not unrouted else 'wires and driver-to-sink lines'} by level")
    left = die.right + canvas.px(30)
    top = die.top
    line = canvas.px(18)
    canvas.text(left, top, "Level  tree cells  nets")
    cells_at = collections.Counter(cell_level.values())
    for level in range(depth + 1):
        text = f"{level:5d}  {cells_at[level]:10,d}  {len(nets_by_level[level]):4d}"
        if level == 0:
            text += f"  (port {arguments.clock})"
        legend_swatch(canvas, f"net{level}", left, top - (level + 1) * line - line / 2, text)
    top -= (depth + 2.5) * line
    legend_swatch(canvas, "gate", left, top - line, f"clock gate ({len(gates)})")
    legend_swatch(canvas, "macro_pin", left, top - 2 * line, f"SRAM clock pin ({len(macro_sinks)})")
    legend_swatch(canvas, "sink", left, top - 3 * line,
                  f"flip-flop and other sinks ({len(sinks) - len(macro_sinks):,})")
    port = design.ports.get(arguments.clock)
    if port is not None:
        canvas.text(left, top - 4.5 * line, f"Port {arguments.clock} at ({port.x:.1f}, {port.y:.1f}) um")

    canvas.save(picture)


if __name__ == "__main__":
    main()
