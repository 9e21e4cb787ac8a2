#!/usr/bin/env python3
"""Picture of a routed level with its spare cells marked, and the wires of chosen nets."""
import argparse
import re
import struct
import zlib
from pathlib import Path

import numpy as np

MACRO = (70, 70, 80)
CELLS = (200, 200, 200)
SPARE = (30, 110, 230)
REGION_COLOURS = {"west": (0, 150, 60), "hub": (30, 110, 230), "channel": (220, 140, 0)}
USED = (230, 40, 30)
WIRE = (230, 40, 30)
EMPTY = (255, 255, 255)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, net_patterns):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    wires = []
    if net_patterns:
        section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
        for statement in section.split(";"):
            name = re.match(r"\s*-\s+(\S+)", statement)
            if not name or not any(re.fullmatch(p, name.group(1).replace("\\", "")) for p in net_patterns):
                continue
            for segment in re.split(r"\bNEW\b|\+ ROUTED", statement)[1:]:
                points = []
                last = [None, None]
                for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment):
                    px = last[0] if x == "*" else int(x) / units
                    py = last[1] if y == "*" else int(y) / units
                    last = [px, py]
                    points.append((px, py))
                if len(points) >= 2:
                    wires.append(points)
    return die, components, wires


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    data += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(data)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--used", action="append", default=[], help="spare cells drawn as used")
    parser.add_argument("--nets", action="append", default=[], help="regular expressions of nets whose wires are drawn")
    parser.add_argument("--regions", help="list of spare clusters and their regions, which colour the spares")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    regions = {}
    if args.regions:
        for line in Path(args.regions).read_text().splitlines():
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 4 or words[1] not in REGION_COLOURS:
                raise SystemExit(f"layout marks: unread line in {args.regions}: {line}")
            regions[words[0]] = words[1]
        if not regions:
            raise SystemExit(f"layout marks: no cluster in {args.regions}")
    die, components, wires = read_def(args.def_file, args.nets)
    scale = args.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = np.full((height, args.width, 3), EMPTY, dtype=np.int32)

    def box(x0, y0, x1, y1, colour, grow=0):
        left = max(0, int((x0 - die[0]) * scale) - grow)
        right = min(args.width, max(left + 1, int((x1 - die[0]) * scale) + grow))
        top = max(0, height - int((y1 - die[1]) * scale) - grow)
        bottom = min(height, max(top + 1, height - int((y0 - die[1]) * scale) + grow))
        image[top:bottom, left:right] = colour

    def line(points, colour):
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            steps = int(max(abs(x1 - x0), abs(y1 - y0)) * scale) + 1
            for step in range(steps + 1):
                x = x0 + (x1 - x0) * step / steps
                y = y0 + (y1 - y0) * step / steps
                box(x, y, x, y, colour, grow=1)

    spares = []
    used = set(args.used)
    for name, master, x, y, orient in components:
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        width, tall = sizes.get(master, (0, 0))
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        if width > 5 or tall > 5:
            box(x, y, x + width, y + tall, MACRO)
        elif name.startswith("spare_"):
            spares.append((name, x, y, width, tall))
        else:
            box(x, y, x + width, y + tall, CELLS)
    for points in wires:
        line(points, WIRE)
    grow = max(1, int(round(0.6 * scale)))
    counts = {}
    for name, x, y, width, tall in spares:
        colour = SPARE
        if regions:
            cluster = name.split("_")[1]
            if cluster not in regions:
                raise SystemExit(f"layout marks: spare {name} has no cluster in {args.regions}")
            colour = REGION_COLOURS[regions[cluster]]
            counts[regions[cluster]] = counts.get(regions[cluster], 0) + 1
        box(x, y, x + width, y + tall, USED if name in used else colour, grow=grow + (1 if name in used else 0))
    for region, count in sorted(counts.items()):
        print(f"{region}: {count} spare cells, drawn in RGB {REGION_COLOURS[region]}")
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = MACRO
    write_png(args.out, image)
    print(f"wrote {args.out}: {args.width} x {height}, {len(spares)} spare cells ({len(used)} used), "
          f"{len(wires)} wire segments")


if __name__ == "__main__":
    main()
