#!/usr/bin/env python3
"""Bump feed points of the top for the sign-off IR check"""

import argparse
import re
import sys
from pathlib import Path

STRIPE = re.compile(r"(?:\+ ROUTED|NEW) (M8|M9) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)")


def fail(message):
    print(f"bump sources: FAIL: {message}")
    sys.exit(1)


def read_floorplan(path):
    if not path.is_file():
        fail(f"no floorplan summary {path}")
    values = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] in ("die_um", "core_um"):
            values[fields[0]] = [float(value) for value in fields[1:]]
    if len(values.get("die_um", [])) != 2 or len(values.get("core_um", [])) != 4:
        fail(f"{path} gives no die_um and core_um lines")
    return values["die_um"], values["core_um"]


def read_setting(path, name):
    match = re.search(rf"^set {name} (\S+)$", path.read_text(), re.MULTILINE)
    if not match:
        fail(f"{path} does not set {name}")
    return float(match[1])


# Collect the M8 and M9 straps of VDD and VSS as rectangles in um.
def read_straps(path):
    if not path.is_file():
        fail(f"no DEF {path}")
    units = None
    net = None
    straps = []
    in_special = False
    with path.open() as def_file:
        for line in def_file:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                if line.lstrip().startswith("- "):
                    net = line.split()[1]
                if net not in ("VDD", "VSS"):
                    continue
                match = STRIPE.search(line)
                if not match:
                    continue
                layer, width, x1, y1, x2, y2 = match.groups()
                x1, y1 = int(x1), int(y1)
                x2 = x1 if x2 == "*" else int(x2)
                y2 = y1 if y2 == "*" else int(y2)
                half = int(width) / 2
                if x1 == x2:
                    box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                else:
                    box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                straps.append((net, layer, tuple(value / units for value in box)))
    if units is None or not in_special:
        fail(f"{path} has no units or no special nets")
    return straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, type=Path, help="floorplan.txt of the top")
    parser.add_argument("--def", dest="def_path", required=True, type=Path, help="DEF with the top's power grid")
    parser.add_argument("--settings", required=True, type=Path, help="flow settings with bump_pitch")
    parser.add_argument("--rows", type=int, default=2, help="bump rows over the core's height")
    parser.add_argument("--landing", type=float, default=25.0, help="side of a bump's square landing (um)")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    (die_width, die_height), (core_x1, core_y1, core_x2, core_y2) = read_floorplan(args.floorplan)
    pitch = read_setting(args.settings, "bump_pitch")
    straps = read_straps(args.def_path)
    print(f"bump sources: die {die_width:g} x {die_height:g} um, bump pitch {pitch:g} um, "
          f"{args.rows} rows, {args.landing:g} um landing")

    # place the bumps on the columns and rows of the bump plan
    half = args.landing / 2
    if args.landing > pitch / 2:
        fail(f"a {args.landing:g} um landing reaches past half the {pitch:g} um bump pitch, "
             f"into its neighbours' clearance")
    columns = 0
    while core_x1 + columns * pitch - half < core_x2:
        columns += 1
    centre_y = (core_y1 + core_y2) / 2
    rows = [centre_y + (row - (args.rows - 1) / 2) * pitch for row in range(args.rows)]

    # feed each bump at every M8 via site of its net under its landing
    sources = {"VDD": [], "VSS": []}
    lines = []
    for column in range(columns):
        x = core_x1 + column * pitch
        under = [(name, box) for name, layer, box in straps
                 if layer == "M9" and box[2] > x - half and box[0] < x + half]
        for row, y in enumerate(rows):
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            m9 = [box for name, box in under if name == net]
            points = []
            for box in m9:
                strap_x = (box[0] + box[2]) / 2
                for name, layer, bar in straps:
                    if name != net or layer != "M8":
                        continue
                    bar_y = (bar[1] + bar[3]) / 2
                    if abs(bar_y - y) <= half and bar[0] <= strap_x <= bar[2] and box[1] <= bar_y <= box[3]:
                        points.append((round(strap_x, 3), round(bar_y, 3)))
            points = sorted(set(points))
            if not points:
                fail(f"the {net} bump at column {column}, x {x:.3f}, y {y:.3f} um lands on no M9 strap "
                     f"crossing an M8 strap of its net")
            sources[net].extend(points)
            lines.append(f"column {column} {net} at ({x:.3f}, {y:.3f}) um: {len(points)} points "
                         f"on {len({point[0] for point in points})} straps")
    for line in lines:
        print(f"bump sources: {line}")

    # write the configuration part
    with args.out.open("w") as out:
        out.write("# Top IR feed points at the bumps\n")
        out.write(f"# Written by scripts/bump_sources.py (make bump-sources) from {args.floorplan} and "
                  f"{args.def_path}; do not edit by hand.\n")
        out.write(f"# Bumps at a {pitch:g} um pitch on columns from the core's west edge, {args.rows} rows centred\n")
        out.write(f"# on the core, each fed at the M8 to M9 vias of its net under a {args.landing:g} um square landing.\n")
        out.write("[power]\n")
        for net in ("VDD", "VSS"):
            out.write(f"sources.{net} = [\n")
            for x, y in sources[net]:
                out.write(f'  ["M9", {x:.3f}, {y:.3f}],\n')
            out.write("]\n")
    bumps = {net: sum(1 for line in lines if f" {net} " in line) for net in sources}
    print(f"bump sources: wrote {args.out}: VDD {bumps['VDD']} bumps, {len(sources['VDD'])} points; "
          f"VSS {bumps['VSS']} bumps, {len(sources['VSS'])} points")


if __name__ == "__main__":
    main()
