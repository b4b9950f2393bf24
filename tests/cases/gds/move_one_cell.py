# ============================================================================
# move_one_cell.py
# Copy of a GDS with one cell instance moved
# ============================================================================

# A bad input for the base-layer XOR of the two revisions: the instance is
# moved by one placement site, so its diffusion and poly no longer match.

import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--top", default="sfn_echo")
parser.add_argument("--instance", default="sg13g2_nand2_1")
parser.add_argument("--dx", type=float, default=0.48)
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.source)
top = layout.cell(arguments.top)
for instance in top.each_inst():
    if instance.cell.name == arguments.instance:
        box = instance.bbox()
        instance.transform(db.DCplxTrans(arguments.dx, 0.0).to_itrans(layout.dbu))
        print(f"moved one {arguments.instance} at {box.left * layout.dbu:.2f} "
              f"{box.bottom * layout.dbu:.2f} um by {arguments.dx} um")
        break
else:
    raise SystemExit(f"no instance of {arguments.instance} in {arguments.top}")
layout.write(arguments.target)
