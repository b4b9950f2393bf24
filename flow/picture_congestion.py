# ============================================================================
# picture_congestion.py
# Global route congestion map with the fullest tiles
# ============================================================================

import argparse
import os

import klayout.db as db
import numpy

from picture_common import (Canvas, draw_outline, fail, layer_directions, legend_swatch, read_def, read_lef,
                            run_file_name)

# Lower bound of each colour band, as wires over free tracks
BANDS = (
    (0.0, 0xffffcc), (0.2, 0xffeda0), (0.4, 0xfed976), (0.5, 0xfeb24c), (0.6, 0xfd8d3c),
    (0.7, 0xfc4e2a), (0.8, 0xe31a1c), (0.9, 0xbd0026), (1.0, 0x800026), (1.1, 0x3f007d),
)
HOT_SPOTS = 10
HOT_THRESHOLD = 0.9

# A direction with fewer free tracks than this share of its capacity is not
# rated. Over a macro a few tracks stay free, and they fill up at once.
MIN_FREE = 0.25


def read_tiles(path):
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
    if header[:4] != ["x_min", "y_min", "x_max", "y_max"]:
        fail(f"{path} does not start with the tile corners")
    layers = [name[:-len("_usage")] for name in header if name.endswith("_usage")]
    for layer in layers:
        for column in ("capacity", "blocked"):
            if f"{layer}_{column}" not in header:
                fail(f"{path} has no column {layer}_{column}")
    if not layers:
        fail(f"{path} has no layer columns")
    values = numpy.loadtxt(path, delimiter="\t", skiprows=1, ndmin=2)
    if values.shape[0] == 0:
        fail(f"{path} holds no tiles")
    column = {name: values[:, index] for index, name in enumerate(header)}
    return column, layers


def hot_spots(corners, ratio, wires, count, threshold):
    """The fullest tile of each group of touching tiles at threshold or above.

    Groups are ranked by their fullest tile, and of two tiles equally full
    the one with more wires comes first.
    """
    columns = numpy.unique(corners[:, 0], return_inverse=True)[1]
    rows = numpy.unique(corners[:, 1], return_inverse=True)[1]
    at = {(column, row): index for index, (column, row) in enumerate(zip(columns, rows))}
    order = numpy.lexsort((-wires, -numpy.nan_to_num(ratio, nan=-1.0)))
    seen = set()
    chosen = []
    for index in order:
        if len(chosen) == count or not ratio[index] >= threshold:
            break
        if index in seen:
            continue
        chosen.append(index)
        stack = [index]
        seen.add(index)
        while stack:
            tile = stack.pop()
            for step_column, step_row in ((1, 0), (-1, 0), (0, 1), (0, -1)):
                neighbour = at.get((columns[tile] + step_column, rows[tile] + step_row))
                if neighbour is not None and neighbour not in seen and ratio[neighbour] >= threshold:
                    seen.add(neighbour)
                    stack.append(neighbour)
    return chosen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True,
                        help="DEF of the stage that was routed, for die and macros")
    parser.add_argument("--tiles", required=True, help="tile table of congestion_dump.tcl")
    parser.add_argument("--run", required=True, help="run name for the title and file name")
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--width", type=int, default=1400, help="picture width in pixels")
    arguments = parser.parse_args()
    picture = os.path.join(arguments.out_dir, run_file_name("congestion", arguments.run))

    design = read_def(arguments.def_file, read_lef())
    column, layers = read_tiles(arguments.tiles)

    # Wires over free tracks in each direction, and the fuller direction of
    # each tile. The router's congestion report counts its tiles the same way.
    directions = layer_directions()
    missing = [layer for layer in layers if layer not in directions]
    if missing:
        fail(f"the technology LEF gives no direction for {' '.join(missing)}")
    tiles = len(column["x_min"])
    wires = numpy.zeros(tiles)
    free = numpy.zeros(tiles)
    ratio = numpy.full(tiles, numpy.nan)
    fuller = numpy.full(tiles, "-", dtype=object)
    for direction in sorted({directions[layer] for layer in layers}):
        group = [layer for layer in layers if directions[layer] == direction]
        group_wires = sum(numpy.maximum(column[f"{layer}_usage"] - column[f"{layer}_blocked"], 0) for layer in group)
        group_free = sum(numpy.maximum(column[f"{layer}_capacity"] - column[f"{layer}_blocked"], 0) for layer in group)
        group_capacity = sum(column[f"{layer}_capacity"] for layer in group)
        group_ratio = numpy.full(tiles, numpy.nan)
        numpy.divide(group_wires, group_free, out=group_ratio,
                     where=(group_free > 0) & (group_free >= MIN_FREE * group_capacity))
        take = numpy.isfinite(group_ratio) & ~(numpy.nan_to_num(ratio, nan=-1.0) >= group_ratio)
        ratio[take] = group_ratio[take]
        wires[take] = group_wires[take]
        free[take] = group_free[take]
        fuller[take] = direction[0]
    by_direction = ", ".join(f"{name} {directions[name][0]}" for name in layers)
    corners = numpy.stack([column["x_min"], column["y_min"], column["x_max"], column["y_max"]], axis=1)
    centres = (corners[:, :2] + corners[:, 2:]) / 2
    over = int(numpy.sum(ratio > 1.0))
    print(f"tiles: {len(ratio)}, {over} over 100%, fullest {numpy.nanmax(ratio):.0%}, "
          f"median {numpy.nanmedian(ratio):.0%}")

    # Frame: map on the left, scale and table on the right
    die = design.die
    die_px = arguments.width - 460
    um_per_px = die.width() / die_px
    margin = 14 * um_per_px
    frame = db.DBox(die.left - margin, die.bottom - margin,
                    die.left - margin + arguments.width * um_per_px, die.top + margin + 40 * um_per_px)
    canvas = Canvas(frame, arguments.width)

    # Heat map
    band_of = numpy.searchsorted([low for low, _ in BANDS], numpy.nan_to_num(ratio, nan=-1.0), side="right") - 1
    for index, (low, colour) in enumerate(BANDS):
        canvas.style(f"band{index}", colour)
        canvas.region(f"band{index}", [db.DBox(*corners[tile]) for tile in numpy.flatnonzero(band_of == index)])
    canvas.style("blocked", 0xffffff, 0x909090, pattern=5)
    canvas.region("blocked", [db.DBox(*corners[tile]) for tile in numpy.flatnonzero(~numpy.isfinite(ratio))])
    draw_outline(canvas, design, filled=False)

    # Fullest tiles
    canvas.style("hot", 0xffffff, 0x00c0ff, pattern=1, line=2)
    hot = hot_spots(corners, ratio, wires, HOT_SPOTS, HOT_THRESHOLD)
    mark = canvas.px(7)
    for rank, tile in enumerate(hot, 1):
        x, y = centres[tile]
        canvas.box("hot", db.DBox(x - mark, y - mark, x + mark, y + mark))
        canvas.text(x + mark + canvas.px(3), y + mark, str(rank))

    # Title, scale and table
    canvas.text(die.left, die.top + canvas.px(24),
                f"sfn_echo run {arguments.run}: global route congestion of "
                f"{os.path.splitext(os.path.basename(arguments.def_file))[0]}, "
                f"{layers[0]} to {layers[-1]} ({by_direction})")
    left = die.right + canvas.px(30)
    top = die.top
    line = canvas.px(18)
    notes = [
        "Wires over free tracks per tile",
        f"({corners[0][2] - corners[0][0]:.1f} um) in its fuller direction,",
        "horizontal (H) or vertical (V).",
        "Tracks under macros and straps and",
        "those that the layer adjustments",
        "hold back are left out.",
    ]
    for index, text in enumerate(notes):
        canvas.text(left, top - index * line, text)
    top -= (len(notes) + 0.5) * line
    for index, (low, _) in enumerate(BANDS):
        high = BANDS[index + 1][0] if index + 1 < len(BANDS) else None
        count = int(numpy.sum(band_of == index))
        text = f"{low:4.0%} to {high:4.0%}" if high is not None else f"{low:4.0%} and over"
        tiles_text = "tile" if count == 1 else "tiles"
        legend_swatch(canvas, f"band{index}", left, top - (index + 1) * line, f"{text}  ({count:,} {tiles_text})")
    top -= (len(BANDS) + 1) * line
    legend_swatch(canvas, "blocked", left, top - line,
                  f"under {MIN_FREE:.0%} free  ({int(numpy.sum(~numpy.isfinite(ratio))):,})")
    top -= 2.5 * line

    canvas.text(left, top, f"Fullest tile of each spot at {HOT_THRESHOLD:.0%} or over")
    canvas.text(left, top - line, f"{'#':>3}  {'centre (um)':16}  {'full':>6}  wires/free")
    for rank, tile in enumerate(hot, 1):
        x, y = centres[tile]
        canvas.text(left, top - (rank + 1) * line,
                    f"{rank:3d}  ({x:6.1f}, {y:6.1f})  {fuller[tile]} {ratio[tile]:4.0%}  "
                    f"{wires[tile]:3.0f}/{free[tile]:.0f}")

    canvas.save(picture)


if __name__ == "__main__":
    main()
