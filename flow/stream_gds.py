# ============================================================================
# stream_gds.py
# Routed DEF merged with the cell and SRAM layouts
# ============================================================================

import os
import re
import sys
from collections import Counter

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
def_file = os.path.abspath(os.environ["STREAM_DEF"])
gds_file = os.path.abspath(os.environ["STREAM_GDS"])
srams = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist"]


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

# Every path is absolute. Relative LEF paths would be taken from the DEF's
# folder, and a missing technology LEF drops the vias with a warning only.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(kit, "sg13g2_sram", "lef", f"{sram}.lef") for sram in srams]
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.macro_resolution_mode = 0
lefdef.macro_layout_files = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + [
    os.path.join(kit, "sg13g2_sram", "gds", f"{sram}.gds") for sram in srams
]
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
for path in lefdef.lef_files + lefdef.macro_layout_files + [lefdef.map_file]:
    if not os.path.isfile(path):
        fail(f"missing {path}")
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None or top.name != "sfn_echo":
    fail(f"top cell is {top.name if top else 'missing'}, not sfn_echo")

# ----------------------------------------------------------------------------
# Masters
# ----------------------------------------------------------------------------

# Each placed master must come from its GDS, not stand as an empty cell.
masters = {}
for instance in top.each_inst():
    cell = instance.cell
    if not cell.name.startswith("VIA_"):
        masters[cell.name] = cell
empty = sorted(name for name, cell in masters.items() if cell.is_ghost_cell() or cell.bbox().empty())
if empty:
    fail(f"{len(empty)} masters have no layout: {', '.join(empty[:8])}")
missing = [sram for sram in srams if sram not in masters]
if missing:
    fail(f"no instance of {', '.join(missing)}")
print(f"masters: {len(masters)}, all with layout")

# ----------------------------------------------------------------------------
# Vias
# ----------------------------------------------------------------------------

# Cuts in the routing, outside the cells and macros, must cover at least every
# via that the DEF's signal nets name.
named = Counter()
with open(def_file) as stream:
    in_nets = False
    for line in stream:
        if line.startswith("NETS"):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets:
            for via in re.findall(r"\) (Via\d)_\w+", line):
                named[via] += 1

cut_layers = {"Via1": (19, 0), "Via2": (29, 0), "Via3": (49, 0), "Via4": (66, 0), "TopVia1": (125, 0)}
library = [cell.cell_index() for cell in masters.values()]
for name, (number, datatype) in cut_layers.items():
    index = layout.find_layer(number, datatype)
    cuts = 0
    if index is not None:
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells(library)
        while not shapes.at_end():
            cuts += 1
            shapes.next()
    print(f"{name:8s} {cuts:8d} cuts in the routing, {named[name]:8d} signal vias in the DEF")
    if cuts == 0 or cuts < named[name]:
        fail(f"{name} has lost cuts")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Port labels go on the text purpose (25) of their metal, over a pin shape on
# the pin purpose (2), as the extraction for LVS reads them.
with open(def_file) as stream:
    text = stream.read()
pins_section = text[text.index("\nPINS "):text.index("\nEND PINS")]
ports = set(re.findall(r"^\s+- (\S+) \+ NET", pins_section, re.M))
ports = {port.replace("\\", "") for port in ports}

labelled = set()
metals = {8, 10, 30, 50, 67, 126}
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.layer not in metals or info.datatype != 25:
        continue
    pin_index = layout.find_layer(info.layer, 2)
    pin_region = db.Region(top.begin_shapes_rec(pin_index)) if pin_index is not None else db.Region()
    for shape in top.shapes(layer_index).each(db.Shapes.STexts):
        point = shape.text.trans.disp
        box = db.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1)
        if not pin_region.interacting(db.Region(box)).is_empty():
            labelled.add(shape.text.string)
unlabelled = sorted(ports - labelled)
if unlabelled:
    fail(f"{len(unlabelled)} of {len(ports)} ports have no label on a pin shape: {', '.join(unlabelled[:8])}")
print(f"pins: {len(ports)} ports labelled on their pin shapes")

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_max_cellname_length = 255
layout.write(gds_file, save)
print(f"wrote {gds_file}")
