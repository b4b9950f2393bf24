#!/usr/bin/env python3
# ============================================================================
# add_cells.py
# Netlist above the starting utilization limit
# ============================================================================

import argparse
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, type=Path)
parser.add_argument("--out", required=True, type=Path)
parser.add_argument("--cells", type=int, default=600)
args = parser.parse_args()

text = args.netlist.read_text()
end = text.rfind("endmodule")
if end < 0 or text.count("\nmodule ") + text.startswith("module ") > 1:
    sys.exit(f"add_cells: {args.netlist} is not one flat module")

# 600 buf_16 add 27,216 um2, 0.66 points of the 4,140,969 um2 core, so a
# netlist that starts at 52.3% starts at 52.9%. Their pins stay open, which
# the floorplan's area count does not mind.
added = "".join(f"  sg13g2_buf_16 floorplan_limit_{index} ();\n" for index in range(args.cells))
args.out.write_text(text[:end] + added + text[end:])
print(f"add_cells: {args.cells} sg13g2_buf_16 added, written to {args.out}")
