# ============================================================================
# xor_base_layers.py
# XOR of two GDS files below Metal1, contacts included
# ============================================================================

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL_STACK = re.compile(r"^(Metal\d|Via\d|TopMetal\d|TopVia\d)\.")
REQUIRED = ("Activ", "GatPoly", "Cont")


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--top", default="sfn_echo")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--lyp", default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2",
                                                  "libs.tech", "klayout", "tech", "sg13g2.lyp"))
arguments = parser.parse_args()

# ----------------------------------------------------------------------------
# Layer numbers
# ----------------------------------------------------------------------------

# Every layer number that the kit names for the metal stack is left out,
# with all of its purposes. All other numbers are compared, also those that
# the kit does not name.
if not os.path.isfile(arguments.lyp):
    fail(f"missing {arguments.lyp}")
stack = set()
names = {}
for properties in ElementTree.parse(arguments.lyp).getroot().iter("properties"):
    name = properties.findtext("name") or ""
    source = properties.findtext("source") or ""
    match = re.match(r"^(\d+)/(\d+)", source)
    if not match:
        continue
    number = int(match.group(1))
    names.setdefault(number, name.split(".")[0])
    if METAL_STACK.match(name):
        stack.add(number)
if not stack:
    fail(f"no metal layers found in {arguments.lyp}")
for required in REQUIRED:
    if required not in names.values():
        fail(f"{arguments.lyp} does not name {required}")

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------


def read(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"{path} has no cell {arguments.top}")
    return layout, top


before, before_top = read(arguments.before)
after, after_top = read(arguments.after)


def base_layers(layout):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in stack:
            found[(info.layer, info.datatype)] = index
    return found


before_layers = base_layers(before)
after_layers = base_layers(after)
layers = sorted(set(before_layers) | set(after_layers))
print(f"{len(layers)} layer and datatype pairs below Metal1, {len(stack)} metal stack numbers left out")

# ----------------------------------------------------------------------------
# Compare
# ----------------------------------------------------------------------------


def region(layout, top, found, key):
    if key not in found:
        return db.Region()
    shapes = db.Region(top.begin_shapes_rec(found[key]))
    shapes.merged_semantics = True
    return shapes


differing = 0
compared = {}
for key in layers:
    first = region(before, before_top, before_layers, key)
    second = region(after, after_top, after_layers, key)
    first.threads = arguments.threads
    difference = first ^ second
    name = f"{names.get(key[0], '?')} {key[0]}/{key[1]}"
    count = difference.count()
    compared[names.get(key[0])] = compared.get(names.get(key[0]), 0) + first.count()
    print(f"{name:28s} {first.count():10d} {second.count():10d} polygons, {count} differ")
    if count:
        box = difference.bbox()
        print(f"    first difference within ({box.left * before.dbu:.3f}, {box.bottom * before.dbu:.3f}) "
              f"({box.right * before.dbu:.3f}, {box.top * before.dbu:.3f}) um")
        differing += 1

# A comparison that found no shapes has proved nothing.
for required in REQUIRED:
    if not compared.get(required):
        fail(f"no {required} shapes in {arguments.before}")

if differing:
    fail(f"{differing} layers below Metal1 differ between {arguments.before} and {arguments.after}")
print(f"PASS: no difference below Metal1 between {arguments.before} and {arguments.after}")
