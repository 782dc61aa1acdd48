#!/usr/bin/env python3
# fails when the GDS holds any shape above M7: V7 (75), M8 (80), V8 (85), M9 (90), V9 (95)
import argparse
import sys

import klayout.db as db

ABOVE_M7 = {75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9"}

parser = argparse.ArgumentParser()
parser.add_argument("gds")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
if top is None:
    sys.exit(f"gds layers: no top cell in {arguments.gds}")

found = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in ABOVE_M7:
        continue
    shapes = sum(1 for _ in top.begin_shapes_rec(index))
    if shapes:
        found.append(f"{ABOVE_M7[info.layer]} ({info.layer}/{info.datatype}): {shapes} shapes")

for line in found:
    print(f"fail {line}")
print(f"gds layers: {'fail' if found else 'pass'}, top cell {top.name}, {layout.layers()} layers read")
sys.exit(1 if found else 0)
