# ============================================================================
# picture_units.py
# Placed cells coloured by unit, macros labelled
# ============================================================================

import argparse
import collections
import os
import re

import klayout.db as db

from picture_common import Canvas, draw_outline, legend_swatch, read_def, read_lef, run_file_name

UNIT_COLOURS = (
    0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2,
    0x17becf, 0xbcbd22, 0x393b79, 0xff00ff, 0x637939, 0x7b4173, 0xe7ba52,
)

# The ring's node, bridge and reset are drawn as one unit.
UNIT_GROUPS = ((re.compile(r"^u_ring_"), "u_ring_*"),)

# Cells that belong to no unit, by name, in drawing order
CLASSES = (
    ("fill and antenna", 0xeeeeee, r"^(FILLER_|ANTENNA_|FILLER_ANT)"),
    ("repair and hold", 0xb4b4b4,
     r"^(rebuffer|remap|hold|fanout|max_cap|load_slew|split|wire|input\d|output\d|scan_(in|out)_buffer)"),
    ("clock tree and gates", 0x303030, r"^(clkbuf_|clkload|clkinv|u_cg_)"),
    ("spare cells", 0x787878, r"^spare_"),
)

# Nets that reach most units would join them, so labels do not cross these.
LARGE_NET = 32
SKIPPED_USES = {"CLOCK", "POWER", "GROUND", "RESET", "SCAN", "TIEOFF"}


def unit_of(name):
    match = re.match(r"^(u_[A-Za-z0-9_]+)[./]", name)
    if not match:
        return None
    for pattern, group in UNIT_GROUPS:
        if pattern.match(match.group(1)):
            return group
    return match.group(1)


def classify(design):
    """Unit or grey class of every cell, and how many cells took a unit from their nets."""
    patterns = [(label, re.compile(pattern)) for label, _, pattern in CLASSES]
    grey = {}
    unit = {}
    for name in design.components:
        for label, pattern in patterns:
            if pattern.match(name):
                grey[name] = label
                break
        else:
            unit[name] = unit_of(name)

    # Cells that synthesis named by number take the unit of the nearest
    # named cell in the netlist. Repair buffers pass a unit on, spares do not.
    nets_of = collections.defaultdict(list)
    members = []
    for net in design.nets.values():
        if net.use in SKIPPED_USES or len(net.pins) > LARGE_NET:
            continue
        cells = [cell for cell, _ in net.pins if cell != "PIN" and cell in design.components]
        members.append(cells)
        for cell in cells:
            nets_of[cell].append(len(members) - 1)

    open_cells = {name for name, label in unit.items() if label is None}
    open_cells |= {name for name, label in grey.items() if label == "repair and hold"}
    reached = {name: label for name, label in unit.items() if label}
    frontier = sorted(reached)
    while frontier:
        following = []
        for cell in frontier:
            for index in nets_of[cell]:
                for other in members[index]:
                    if other in reached or other not in open_cells:
                        continue
                    reached[other] = reached[cell]
                    following.append(other)
        frontier = following

    propagated = 0
    for name in unit:
        if unit[name] is None and name in reached:
            unit[name] = reached[name]
            propagated += 1
    return unit, grey, propagated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF")
    parser.add_argument("--run", required=True, help="run name for the title and file name")
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    arguments = parser.parse_args()
    picture = os.path.join(arguments.out_dir, run_file_name("placement_units", arguments.run))

    design = read_def(arguments.def_file, read_lef(), nets=True)
    unit, grey, propagated = classify(design)

    # Unit colours
    macros = {name for name, component in design.components.items() if design.masters[component.master].block}
    cells = collections.Counter(label for name, label in unit.items() if name not in macros)
    unlabelled = cells.pop(None, 0)
    units = sorted(cells, key=lambda label: -cells[label])
    if len(units) > len(UNIT_COLOURS):
        small = units[len(UNIT_COLOURS) - 1:]
        units = units[:len(UNIT_COLOURS) - 1]
        for name, label in unit.items():
            if label in small:
                unit[name] = "other units"
        cells["other units"] = sum(cells.pop(label) for label in small)
        units.append("other units")
    print(f"cells: {len(design.components)}, {propagated} took their unit from the netlist, {unlabelled} have none")

    # Frame: title above the die, legend below it
    die = design.die
    margin = die.width() * 12 / (arguments.width - 24)
    legend_columns = 3
    legend_entries = len(units) + len(CLASSES) + (1 if unlabelled else 0)
    legend_rows = -(-legend_entries // legend_columns)
    row = margin * 18 / 12
    frame = db.DBox(die.left - margin, die.bottom - margin - row * (legend_rows + 0.5),
                    die.right + margin, die.top + margin + row * 2)
    canvas = Canvas(frame, arguments.width)

    # Cells
    boxes = collections.defaultdict(list)
    for name, component in design.components.items():
        if name in macros:
            continue
        key = grey.get(name) or unit[name] or "no unit"
        boxes[key].append(design.box(component))
    label, colour, _ = CLASSES[0]
    canvas.style(label, colour)
    canvas.region(label, boxes[label])
    for index, label in enumerate(units):
        canvas.style(label, UNIT_COLOURS[index])
        canvas.region(label, boxes[label])
    canvas.style("no unit", 0xffffff, 0x808080, pattern=1)
    canvas.region("no unit", boxes["no unit"])
    for label, colour, _ in CLASSES[1:]:
        canvas.style(label, colour)
        canvas.region(label, boxes[label])
    draw_outline(canvas, design)

    # Title and legend
    title = (f"sfn_echo run {arguments.run}: placed cells by unit "
             f"({os.path.basename(arguments.def_file)})")
    canvas.text(die.left, die.top + row * 1.1, title)
    entries = [(label, f"{label} ({cells[label]:,})") for label in units]
    if unlabelled:
        entries.append(("no unit", f"no unit found ({unlabelled:,})"))
    class_counts = collections.Counter(grey.values())
    entries += [(label, f"{label} ({class_counts[label]:,})") for label, _, _ in CLASSES]
    column_width = die.width() / legend_columns
    for index, (style, text) in enumerate(entries):
        column, line = divmod(index, legend_rows)
        legend_swatch(canvas, style, die.left + column * column_width, die.bottom - margin - row * (line + 1), text)

    canvas.save(picture)


if __name__ == "__main__":
    main()
