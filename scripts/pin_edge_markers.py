#!/usr/bin/env python3
# Router markers at macro pin edges

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(description="Count the router's markers beside the pin edges of one macro master.")
parser.add_argument("--def", dest="def_file", required=True, help="DEF with the placed macros")
parser.add_argument("--lef", required=True, help="LEF of the macro master")
parser.add_argument("--report", nargs="+", required=True, help="marker reports of the detailed router")
parser.add_argument("--outside", type=float, default=5.5, help="um beyond the pin edge")
parser.add_argument("--inside", type=float, default=0.5, help="um inside the macro")
args = parser.parse_args()

# read the master's size and the side its pins are on
lef = open(args.lef).read()
if not re.search(r"^MACRO \S+", lef, re.M):
    sys.exit(f"pin_edge_markers: {args.lef} holds no macro")
master = re.search(r"^MACRO (\S+)", lef, re.M).group(1)
width, height = (float(v) for v in re.search(r"SIZE (\S+) BY (\S+) ;", lef).groups())
pin_x = []
for name, body in re.findall(r"PIN (\S+)(.*?)END \1", lef, re.S):
    if "USE SIGNAL" in body:
        for box in re.findall(r"RECT (\S+) (\S+) (\S+) (\S+) ;", body):
            pin_x.append((float(box[0]) + float(box[2])) / 2)
if not pin_x:
    sys.exit(f"pin_edge_markers: {args.lef} has no signal pins")
pins_west = max(pin_x) < width / 2
print(f"{master}: {width} x {height} um, {len(pin_x)} pin shapes on its {'west' if pins_west else 'east'} edge")

# find the instances and their pin edges
text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
edges = []
for inst, x, y, orient in re.findall(rf"- (\S+) {master} \+ \w+ \( (\d+) (\d+) \) (\w+)", text):
    x, y = int(x) / units, int(y) / units
    mirrored = orient in ("FN", "S")
    west = pins_west != mirrored
    edges.append((inst, "west" if west else "east", x if west else x + width, y))
    print(f"{inst}: {orient} at ({x:.3f}, {y:.3f}), pin edge {edges[-1][1]} at x = {edges[-1][2]:.3f}")
if not edges:
    sys.exit(f"pin_edge_markers: no instance of {master} in {args.def_file}")

# count the markers beside each pin edge
marker = re.compile(r"violation type: (.*?)\n\s*srcs: .*?\n\s*bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)")
for report in args.report:
    found = marker.findall(open(report).read())
    counts = collections.Counter()
    kinds = collections.Counter()
    for kind, x0, y0, x1, y1, layer in found:
        x, y = (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2
        for inst, side, edge, base in edges:
            depth = x - edge if side == "west" else edge - x
            if -args.outside <= depth <= args.inside and base - 1 <= y <= base + height + 1:
                counts[inst] += 1
                kinds[(layer, kind)] += 1
    near = sum(counts.values())
    print(f"{report}: {len(found)} markers, {near} at the pin edges "
          + ", ".join(f"{inst} {counts[inst]}" for inst, *_ in edges))
    for (layer, kind), count in kinds.most_common(6):
        print(f"    {count:5d} {kind} on {layer}")
