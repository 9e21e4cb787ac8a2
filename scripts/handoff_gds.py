"""Summary of a hand-off GDS: top cells, cell count, outline and placed blocks."""
import argparse
import json
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--cells", nargs="*", default=[], help="cells whose placements and outline are reported")
args = parser.parse_args()

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    print(f"read-back: {args.gds} does not read: {error}", file=sys.stderr)
    sys.exit(1)

# outline of every top cell in microns
tops = []
for cell in layout.top_cells():
    box = cell.dbbox()
    tops.append({"name": cell.name, "bbox": [box.left, box.bottom, box.right, box.top]})

# placements of the named cells under the first top cell, and whether each has shapes of its own
placed = {}
if tops:
    top = layout.cell(tops[0]["name"])
    for name in args.cells:
        cell = layout.cell(name)
        if cell is None:
            placed[name] = {"count": 0}
            continue
        count = sum(1 for _ in top.each_inst() if _.cell_index == cell.cell_index())
        box = cell.dbbox()
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        outline = None if box.empty() else [box.left, box.bottom, box.right, box.top]
        placed[name] = {"count": count, "bbox": outline,
                        "own_shapes": shapes, "children": cell.child_cells()}

print(json.dumps({"gds": args.gds, "dbu": layout.dbu, "cells": layout.cells(), "tops": tops, "placed": placed}))
