#!/usr/bin/env python3
"""Write the hand-off GDS with the layout's own cells named after the block.

The router makes a via cell for each via size that it uses and names it after
the size's rule, so two blocks can hold cells of one name and different shape.
Every cell that is neither the top nor a cell of the kit's libraries takes the
prefix, so that one chip database can hold several blocks."""
import argparse
import glob
import os
import re
import shutil
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="GDS of the layout")
parser.add_argument("output", help="hand-off GDS")
parser.add_argument("--top", required=True)
parser.add_argument("--prefix", default="", help="prefix of the layout's own cells; none keeps every name")
parser.add_argument("--platform", required=True, help="platform folder with gds/ and lef/")
args = parser.parse_args()

kit = set()
for path in glob.glob(os.path.join(args.platform, "gds", "*.gds")):
    library = db.Layout()
    library.read(path)
    kit.update(cell.name for cell in library.each_cell())
for path in glob.glob(os.path.join(args.platform, "lef", "*.lef")):
    with open(path) as handle:
        kit.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))
if not kit:
    sys.exit(f"handoff gds: no kit cells found under {args.platform}")

layout = db.Layout()
layout.read(args.layout)
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    sys.exit(f"handoff gds: top cells {tops}, expected {args.top}")

renamed = 0
for cell in list(layout.each_cell()):
    if cell.name == args.top or cell.name in kit:
        continue
    if args.prefix:
        cell.name = args.prefix + cell.name
        renamed += 1
own = [cell.name for cell in layout.each_cell() if cell.name != args.top and cell.name not in kit]
if args.prefix and any(not name.startswith(args.prefix) for name in own):
    sys.exit("handoff gds: a cell of the layout kept its name")
# without a prefix the layout's GDS is handed over byte for byte
if args.prefix:
    layout.write(args.output)
else:
    shutil.copyfile(args.layout, args.output)
print(f"handoff gds: {layout.cells()} cells, {len(own)} of the layout's own, {renamed} renamed with '{args.prefix}'")
