"""Clock tree table"""
import argparse
import pathlib
import sys

LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
EXPECTED = {
    "lane": {"clk": ("flops", "srams", "registers")},
    "top": {"clk": ("flops", "latches", "srams", "lane_pins", "registers"), "tck": ("flops", "latches", "registers")},
    "flat": {"clk": ("flops", "latches", "srams", "registers") + tuple(f"{lane}_{kind}" for lane in LANES
                                                                     for kind in ("flops", "srams")),
             "tck": ("flops", "latches", "registers")},
}
NAMES = {"flops": "top flip-flops", "latches": "top latches", "srams": "top SRAMs", "lane_pins": "lane clock pins",
         "registers": "all registers"}
VIEWS = {"lane": "lane alone", "top": "top, lanes as views", "flat": "top with its lanes, flat"}


def read_figures(path, view, corner):
    rows = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 13 or words[0] != "clock" or words[5::2] != ["sinks", "min_ps", "max_ps", "skew_ps"]:
            raise ValueError(f"{path}: unparsed line: {line}")
        if words[1] != view or words[2] != corner:
            raise ValueError(f"{path}: figures of {words[1]} {words[2]}, not {view} {corner}")
        rows[(words[3], words[4])] = (int(words[6]), float(words[8]), float(words[10]), float(words[12]))
    return rows


def name_of(view, kind):
    if view == "lane":
        return {"flops": "flip-flops", "srams": "banks", "registers": "all registers"}.get(kind, kind)
    if kind.startswith("u_lane"):
        lane, part = kind[:7], kind[8:]
        return f"{lane} {'flip-flops' if part == 'flops' else 'banks'}"
    return NAMES.get(kind, kind)


parser = argparse.ArgumentParser()
parser.add_argument("--views", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--folder", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

lines = ["Clock tree insertion delay at each sink kind, functional mode, midway between early and late arrival",
         "with the on-chip derates off; skew is the largest less the smallest insertion delay of the kind.", ""]
lines.append(f"{'level':<26} {'corner':<6} {'clock':<5} {'sinks':<18} {'count':>6} {'min (ps)':>9} "
             f"{'max (ps)':>9} {'skew (ps)':>9}")
try:
    for view in args.views:
        if view not in EXPECTED:
            raise ValueError(f"unknown view {view}")
        for corner in args.corners:
            path = pathlib.Path(args.folder) / f"{view}_{corner}.clocks"
            if not path.is_file():
                raise ValueError(f"no figures {path}")
            rows = read_figures(path, view, corner)
            for clock, kinds in EXPECTED[view].items():
                for kind in kinds:
                    if (clock, kind) not in rows:
                        raise ValueError(f"{path} has no {clock} figures for {kind}")
            clocks = {clock for clock, _ in rows}
            if view == "lane" and "tck" in clocks:
                raise ValueError(f"{path}: the lane has tck sinks")
            for clock in sorted(clocks):
                kinds = [kind for owner, kind in rows if owner == clock]
                kinds.sort(key=lambda kind: (kind == "registers", kind.startswith("u_lane"), kind))
                for kind in kinds:
                    count, least, most, skew = rows[(clock, kind)]
                    lines.append(f"{VIEWS[view]:<26} {corner:<6} {clock:<5} {name_of(view, kind):<18} {count:>6} "
                                 f"{least:>9.1f} {most:>9.1f} {skew:>9.1f}")
            if view == "lane":
                lines.append(f"{VIEWS[view]:<26} {corner:<6} {'tck':<5} {'(no tck port)':<18}")
            lines.append("")
except (OSError, ValueError) as error:
    print(f"FAIL clock figures: {error}")
    sys.exit(1)

out = pathlib.Path(args.out)
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text("\n".join(lines))
print("\n".join(lines))
print(f"clock figures written to {out}")
