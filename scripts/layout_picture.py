#!/usr/bin/env python3
"""Layout picture of the routed top"""
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", default="eri_top")
parser.add_argument("--width", type=int, default=1400)
parser.add_argument("--out", required=True)
parser.add_argument("--def", dest="defs", action="append", default=[],
                    help="CELL=DEF: SRAM placements of a level, whose GDS cells are empty")
parser.add_argument("--lef", action="append", default=[], help="LEF of an SRAM, for its size")
args = parser.parse_args()

# read the merged GDS
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"layout picture: no cell {args.top} in {args.gds}")
print(f"layout picture: read {args.gds}, {layout.cells()} cells")

# Merge the top's M9 straps into their bands on the bump columns. Drawn one by one, 2 um straps
# 4 um apart cover the picture, while the bands show where the power comes in.
m9 = layout.layer(90, 0)
gap = round(2.1 / layout.dbu)
bands = db.Region(top.begin_shapes_rec(m9)).sized(gap).merged().sized(-gap)
band_layer = layout.layer(1000, 0)
top.shapes(band_layer).insert(bands)
print(f"layout picture: {bands.count()} M9 bands")

# Mark the lanes and the SRAMs by their outlines. The SRAMs' GDS cells are empty, so take their
# places from the levels' DEF and their sizes from their LEF.
sizes = {}
for path in args.lef:
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))


def placed_memories(path):
    units = 1000.0
    boxes = []
    for line in open(path):
        words = line.split()
        if words[:1] == ["UNITS"]:
            units = float(words[3])
        elif len(words) > 9 and words[0] == "-" and words[2] in sizes and words[4] in ("FIXED", "PLACED"):
            width, height = sizes[words[2]]
            x, y = float(words[6]) / units, float(words[7]) / units
            if words[9] in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append(db.DBox(x, y, x + width, y + height))
    if not boxes:
        sys.exit(f"layout picture: no SRAM placed in {path}")
    return boxes


level_memories = {}
for entry in args.defs:
    cell, path = entry.split("=", 1)
    level_memories[cell] = placed_memories(path)
lanes = db.Region()
memories = db.Region()
for box in level_memories.get(args.top, []):
    memories.insert(box.to_itype(layout.dbu))
for instance in top.each_inst():
    if instance.cell.name == "eri_lane":
        lanes.insert(instance.bbox())
        for box in level_memories.get("eri_lane", []):
            memories.insert(box.to_itype(layout.dbu).transformed(instance.trans))
lane_layer = layout.layer(1001, 0)
memory_layer = layout.layer(1002, 0)
top.shapes(lane_layer).insert(lanes)
top.shapes(memory_layer).insert(memories)
print(f"layout picture: {lanes.count()} lanes, {memories.count()} SRAMs")

# colour M2 to M4 of every level; M1 and M5 to M8 stay hidden, being mostly power straps
colours = {(20, 0): 0x9fc5e8, (30, 0): 0x3d85c6, (40, 0): 0xb6d7a8, (1002, 0): 0x808080}
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.cellview(index).cell = top
view.max_hier()
for (number, datatype), colour in colours.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/{datatype}@{index + 1}"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

# frame the lanes
node = lay.LayerPropertiesNode()
node.source = f"1001/0@{index + 1}"
node.frame_color = 0xcc0000
node.dither_pattern = 1
node.width = 3
view.insert_layer(view.end_layers(), node)

# draw the bands as hatched outlines over the rest
node = lay.LayerPropertiesNode()
node.source = f"1000/0@{index + 1}"
node.fill_color = 0x202020
node.frame_color = 0x000000
node.dither_pattern = 9
node.width = 2
node.transparent = True
view.insert_layer(view.end_layers(), node)

# zoom to the die and save
box = top.dbbox()
view.zoom_box(box)
height = max(1, round(args.width * box.height() / box.width()))
view.save_image(args.out, args.width, height)
print(f"layout picture: {args.out}, {args.width} x {height} pixels of {box.width():.1f} x {box.height():.1f} um")
