# ============================================================================
# antenna_plate.py
# Inverter with a large Metal1 plate on its input
# ============================================================================

# A bad input for the antenna rules without diode credit: the plate gives the
# inverter's gate an antenna ratio far above 200, and no diode or driver
# shares the net. With --no-plate the same cell stands alone and passes.

import argparse
import os

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("target")
parser.add_argument("--plate-um", type=float, default=40.0)
parser.add_argument("--no-plate", action="store_true")
arguments = parser.parse_args()

library = db.Layout()
library.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
inverter = library.cell("sg13g2_inv_1")

# Input pin from the cell's own label
pin = None
for layer in library.layer_indexes():
    for shape in inverter.shapes(layer).each():
        if shape.is_text() and shape.text.string == "A":
            pin = (shape.text.x * library.dbu, shape.text.y * library.dbu)
if pin is None:
    raise SystemExit("antenna_plate: no label A in sg13g2_inv_1")

layout = db.Layout()
layout.dbu = library.dbu
top = layout.create_cell("antenna_case")
copy = layout.create_cell("sg13g2_inv_1")
copy.copy_tree(inverter)
top.insert(db.DCellInstArray(copy.cell_index(), db.DTrans(0.0, 0.0)))

# Plate to the left, joined to the pin by a Metal1 strap
if not arguments.no_plate:
    metal1 = layout.layer(8, 0)
    side = arguments.plate_um
    top.shapes(metal1).insert(db.DBox(-side - 2.0, pin[1] - side / 2, -2.0, pin[1] + side / 2))
    top.shapes(metal1).insert(db.DBox(-2.5, pin[1] - 0.13, pin[0] + 0.1, pin[1] + 0.13))

layout.write(arguments.target)
print(f"antenna case {'without' if arguments.no_plate else 'with'} a plate in {arguments.target}")
