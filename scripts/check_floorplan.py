#!/usr/bin/env python3
"""Hold a placed level's DEF and the flow's settings to the floorplan and scan targets."""
import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

TURNED = {"E", "W", "FE", "FW"}
NORTH_LANE = ["clk", "rst_n", "test_mode", "scan_en", "scan_in*", "feed_*", "bist_*", "fma_issue*"]
SOUTH_LANE = ["res_*", "scan_out*"]
WEST_TOP = ["rst_n", "ahb_*", "tck", "tms", "tdi", "tdo", "tdo_en", "trst_n", "test_mode", "scan_en",
            "scan_in*", "scan_out*"]


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            value = match.group(2).strip("{}")
            try:
                settings[match.group(1)] = float(value)
            except ValueError:
                settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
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


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components.append(dict(name=name.replace("\\", ""), master=master, status=status,
                                   x=int(x) / units, y=int(y) / units, orient=orient))
        elif re.search(r"-\s+\S+\s+\S+", statement):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", statement).groups()
            components.append(dict(name=name, master=master, status="UNPLACED", x=0, y=0, orient="N"))
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for statement in section.split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        if not name:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        pins.append(dict(name=name.group(1).replace("\\", ""), layer=layer.group(1) if layer else None,
                         x=int(place.group(1)) / units if place else None,
                         y=int(place.group(2)) / units if place else None,
                         use=use.group(1) if use else "SIGNAL"))
    return die, components, pins


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "chain":
            chains.append(int(words[4]))
    return chains


def read_chain_members(path):
    members = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("  "):
            members.append(line.split()[0].replace("\\", ""))
    return members


def layer_number(name):
    match = re.match(r"M(\d+)$", name or "")
    return int(match.group(1)) if match else 0


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("PASS " if passed else "FAIL ") + text)
        if not passed:
            self.failures += 1


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def edge_of(pin, die):
    distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                 "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
    return min(distances, key=distances.get)


def centre(component, sizes):
    width, height = sizes.get(component["master"], (0, 0))
    return component["x"] + width / 2, component["y"] + height / 2


def report_spare_regions(spares, cells, macros, lane_def):
    lanes = sorted((m for m in macros if m["master"] == "eri_lane"), key=lambda m: m["x"])
    if len(lanes) != 4:
        return
    clusters = {"west": set(), "hub": set(), "channels": set()}
    counts = {"west": 0, "hub": 0, "channels": 0}
    for spare in spares:
        if spare["x"] < lanes[0]["box"][0]:
            region = "west"
        elif lanes[1]["box"][2] < spare["x"] < lanes[2]["box"][0]:
            region = "hub"
        else:
            region = "channels"
        counts[region] += 1
        clusters[region].add(spare["name"].split("_")[1])
    for region, count in counts.items():
        print(f"spare cells, {region}: {count} in {len(clusters[region])} clusters, "
              f"{100 * count / max(1, len(cells)):.2f}% of the level's {len(cells)} placed cells")
    if lane_def:
        _die, lane_components, _pins = read_def(lane_def)
        lane_spares = sum(1 for c in lane_components if c["name"].startswith("spare_"))
        lane_cells = sum(1 for c in lane_components if not c["master"].startswith(("FILLER", "DECAP", "fakeram")))
        print(f"spare cells, lanes' own: {len(lanes)} x {lane_spares}, {100 * lane_spares / max(1, lane_cells):.2f}% "
              f"of each lane's {lane_cells} placed cells")


def read_nets(path):
    """Instance pins of every net, from a DEF's NETS section."""
    nets = {}
    with open(path) as handle:
        inside = collecting = False
        net = None
        for line in handle:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                words = text[2:].split(None, 1)
                net = words[0].replace("\\", "")
                nets[net] = []
                collecting = True
                text = words[1] if len(words) > 1 else ""
            if not collecting:
                continue
            head = re.split(r"[+;]", text, 1)
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
                if inst != "PIN":
                    nets[net].append((inst.replace("\\", ""), pin))
            collecting = len(head) == 1
    return nets


def matching(demands, options):
    """Distinct units for as many demands as augmenting paths find."""
    owner = {}

    def assign(demand, seen):
        for unit in options[demand]:
            if unit in seen:
                continue
            seen.add(unit)
            if unit not in owner or assign(owner[unit], seen):
                owner[unit] = demand
                return True
        return False

    for demand in demands:
        assign(demand, set())
    return {demand: unit for unit, demand in owner.items()}


# The fix of the revision 2 review's M3 size: a gate on the D input of every flop of a register,
# and one added register loaded by a gate on the source registers' outputs. Reach is measured as
# the ECO measures it, from a spare's centre to the nearest cell on a net, spares aside.
def check_fix_reach(checker, def_file, spares, cells, sizes, spare_settings):
    register = spare_settings["fix_register"]
    reach = spare_settings["spare_reach"]
    sources = spare_settings["fix_source"].split()
    forms = spare_settings["fix_gate_forms"].split()
    source_forms = forms + spare_settings["fix_source_forms"].split()
    where = {c["name"]: centre(c, sizes) for c in cells}
    nets = read_nets(def_file)
    pin_net = {pin: net for net, pins in nets.items() for pin in pins}

    def distance(spare, net):
        points = [where[inst] for inst, _pin in nets.get(net, []) if inst in where and not inst.startswith("spare_")]
        x, y = where[spare]
        return min((abs(x - px) + abs(y - py) for px, py in points), default=float("inf"))

    def gap(first, second):
        return abs(where[first][0] - where[second][0]) + abs(where[first][1] - where[second][1])

    # free spares, every input but the clock still on its cluster's tie net
    spare_inputs = {}
    for (inst, pin), net in pin_net.items():
        if inst.startswith("spare_") and pin not in ("Y", "QN", "GCLK", "L", "CLK"):
            spare_inputs.setdefault(inst, []).append(net)
    free = {s["name"] for s in spares if all(net.endswith("_tie_lo") for net in spare_inputs.get(s["name"], []))}
    clusters = {}
    for spare in spares:
        if spare["name"] in free:
            clusters.setdefault(spare["name"].split("_")[1], []).append(spare)

    def kind(spare):
        return spare["master"].split("_")[0]

    # the register's flops with their present D nets, and the source registers' own output nets
    pattern = re.compile(re.escape(register) + r"\[(\d+)\]")
    flops = sorted(((int(m.group(1)), c["name"]) for c in cells
                    for m in [pattern.match(c["name"])] if m and "DF" in c["master"]))
    fix_nets = [(f"{register}[{bit}] D", name, pin_net.get((name, "D"))) for bit, name in flops]
    source_nets = []
    for source in sources:
        flop = next((c["name"] for c in cells if c["name"].split("$")[0] == source and "DF" in c["master"]), None)
        net = flop and (pin_net.get((flop, "QN")) or pin_net.get((flop, "Q")))
        source_nets.append((source, net))
    if not flops or any(net is None for _l, _f, net in fix_nets) or any(net is None for _s, net in source_nets):
        checker.check(False, f"the fix's nets are found: {len(flops)} flops of {register}, sources "
                             f"{' '.join(s for s, net in source_nets if net)} of {' '.join(sources)}")
        return

    # Gates take one-cell forms alone, since a NAND2 with an inverter behind it adds a second
    # cell's delay to paths that have little in hand.
    gate_spares = [(kind(spare), spare["name"]) for members in clusters.values() for spare in members
                   if kind(spare) in source_forms]

    def near(name, targets):
        return all(gap(name, target) <= reach for target in targets)

    # flops behind a clock gate that a free inverter of the same cluster can enable
    usable = []
    for cluster, members in clusters.items():
        gate = next((s["name"] for s in members if kind(s).startswith("ICG")), None)
        inverter = next((s["name"] for s in members if kind(s).startswith("INV")), None)
        for spare in members:
            if kind(spare).startswith("DFF") and gate and inverter \
                    and pin_net.get((spare["name"], "CLK")) == pin_net.get((gate, "GCLK")):
                usable.append((spare["name"], inverter))
    targets = [name for _bit, name in flops]
    candidates = [(flop, inverter) for flop, inverter in usable if all(gap(flop, t) <= reach for t in targets)]

    # per-net counts of free gate spares within reach
    counts = []
    for label, flop, net in fix_nets:
        counts.append((sum(1 for form, name in gate_spares if form in forms and distance(name, net) <= reach),
                       f"{label} ({net})"))
        counts.append((sum(1 for form, name in gate_spares if form in forms and near(name, [flop])), f"{label} new net"))
    for source, net in source_nets:
        counts.append((sum(1 for form, name in gate_spares if distance(name, net) <= reach), f"{source} ({net})"))
    counts.append((len(candidates), f"spare flops within {reach:.0f} um of all {len(targets)} flops"))
    counts.sort()
    print(f"spare fix at {register}: free gate spares within {reach:.0f} um of each of the fix's {len(counts)} nets, "
          f"min {counts[0][0]}; worst: " + ", ".join(f"{label} {count}" for count, label in counts[:5]))

    # assign distinct spares to every gate and the flop
    best = {}
    best_flop = None
    for flop, _inverter in sorted(candidates, key=lambda c: max(gap(c[0], t) for t in targets)):
        options = {label: [name for form, name in gate_spares if form in forms and near(name, [target])
                           and distance(name, net) <= reach] for label, target, net in fix_nets}
        options["source"] = [name for form, name in gate_spares if near(name, targets + [flop])
                             and all(distance(name, net) <= reach for _s, net in source_nets)]
        mapped = matching(list(options), options)
        if len(mapped) > len(best) or best_flop is None:
            best, best_flop = mapped, flop
        if len(mapped) == len(options):
            break
    needed = len(fix_nets) + 1
    unplaced = [label for count, label in counts if count == 0]
    print(f"spare fix at {register}: {len(best)} of {needed} gates assigned distinct spares"
          + (f" with flop {best_flop}, in clusters {' '.join(sorted({n.split('_')[1] for n in best.values()}))}"
             if best_flop else ", no spare flop in reach"))
    checker.check(not unplaced and best_flop is not None and len(best) == needed,
                  f"spares for a fix at {register} within {reach:.0f} um of its nets: {len(best)} of {needed} gates and "
                  f"{1 if best_flop else 0} of 1 flop assigned, {len(unplaced)} nets without a spare "
                  f"({', '.join(unplaced[:5])})")

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--lane-def", help="the lane's DEF, to judge the SLVT share of the whole chip")
    parser.add_argument("--spare-settings", help="the top's spare stage, for the reach of a fix at its register")
    args = parser.parse_args()

    platform = Path(__import__("os").environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef + [str(platform / f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")])
    limits = tomllib.loads(Path(f"signoff/eri_{args.level}.limits.toml").read_text())
    die, components, pins = read_def(args.def_file)
    margin = settings["lane_core_margin"]
    core = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]
    checker = Checker()
    print(f"checking {args.level}: {args.def_file}, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")

    unknown = sorted({c["master"] for c in components if c["master"] not in sizes})
    checker.check(not unknown, f"every master has a size ({', '.join(unknown[:5])})")
    unplaced = [c["name"] for c in components if c["status"] == "UNPLACED"]
    checker.check(not unplaced, f"every instance is placed ({len(unplaced)} unplaced)")

    # Filler cells of a routed level fill the rows and count neither as logic nor as area used.
    components = [c for c in components if not c["master"].startswith(("FILLER", "DECAP"))]
    macros = [c for c in components if c["master"].startswith(("fakeram", "fakeregfile", "eri_lane"))]
    cells = [c for c in components if c not in macros]
    for macro in macros:
        width, height = sizes.get(macro["master"], (0, 0))
        macro["box"] = (macro["x"], macro["y"], macro["x"] + width, macro["y"] + height)

    # macro orientation and keep-outs
    turned = [m["name"] for m in macros if m["orient"] in TURNED]
    checker.check(not turned, f"no macro is turned by 90 degrees ({' '.join(turned)})")
    inside = [m["name"] for m in macros if not (m["box"][0] >= core[0] - 1e-3 and m["box"][1] >= core[1] - 1e-3
                                               and m["box"][2] <= core[2] + 1e-3 and m["box"][3] <= core[3] + 1e-3)]
    checker.check(not inside, f"every macro lies inside the core ({' '.join(inside)})")
    halo = settings["macro_halo"] - 0.01
    intruders = 0
    for cell in cells:
        width, height = sizes.get(cell["master"], (0, 0))
        for macro in macros:
            box = macro["box"]
            if (cell["x"] < box[2] + halo and cell["x"] + width > box[0] - halo
                    and cell["y"] < box[3] + halo and cell["y"] + height > box[1] - halo):
                intruders += 1
                break
    checker.check(intruders == 0, f"no cell within the {settings['macro_halo']} um halo of a macro ({intruders} cells)")

    # threshold flavours
    slvt = sum(1 for c in cells if c["master"].endswith("_SL"))
    share = slvt / max(1, len(cells))
    checker.check(share <= settings["slvt_share_max"],
                  f"SLVT cells {100 * share:.1f}% of the level's cells (at most {100 * settings['slvt_share_max']:.0f}%)")

    # threshold flavours of the whole chip, each lane instance counted
    if args.level == "top" and args.lane_def:
        _die, lane_components, _pins = read_def(args.lane_def)
        lane_cells = [c for c in lane_components
                      if not c["master"].startswith(("FILLER", "DECAP", "fakeram"))]
        lane_count = sum(1 for m in macros if m["master"] == "eri_lane")
        lane_slvt = sum(1 for c in lane_cells if c["master"].endswith("_SL"))
        chip_share = (slvt + lane_count * lane_slvt) / max(1, len(cells) + lane_count * len(lane_cells))
        checker.check(chip_share <= settings["slvt_share_max"] and lane_count == 4,
                      f"SLVT cells {100 * chip_share:.1f}% of the chip's {len(cells) + lane_count * len(lane_cells)} "
                      f"cells, {lane_count} lanes counted (at most {100 * settings['slvt_share_max']:.0f}%)")

    # spare cells: placed by the flow among the logic, outside every chain
    def area(items):
        return sum(sizes[i["master"]][0] * sizes[i["master"]][1] for i in items if i["master"] in sizes)

    spares = [c for c in cells if c["name"].startswith("spare_")]
    spare_flops = [c for c in spares if c["master"].startswith("DFF")]
    print(f"spare cells: {len(spares)} of the level's {len(cells)} placed cells, taps included ({100 * len(spares) / max(1, len(cells)):.2f}%), "
          f"{area(spares):.2f} um2, {len(spare_flops)} flops")
    if args.level == "top":
        report_spare_regions(spares, cells, macros, args.lane_def)
        if args.spare_settings:
            check_fix_reach(checker, args.def_file, spares, cells, sizes, read_settings(args.spare_settings))

    # The hub's macro columns set the top's own width, so its figure may sit further below
    low = settings["util_target"] - settings["util_tolerance" if args.level == "lane" else "util_tolerance_top"]
    high = settings["util_target"] + settings["util_growth"]
    if args.level == "lane":
        region = (core[2] - core[0]) * (core[3] - core[1])
        utilization = (area(cells) + area(macros)) / region
    else:
        lanes = sorted((m for m in macros if m["master"] == "eri_lane"), key=lambda m: m["x"])
        gap = settings["channel_between"]
        spans = [(core[0], lanes[0]["box"][0] - gap), (lanes[1]["box"][2] + gap, lanes[2]["box"][0] - gap)]
        own = [i for i in components if i["master"] != "eri_lane" and any(a <= i["x"] < b for a, b in spans)]
        region = sum(b - a for a, b in spans) * (core[3] - core[1])
        utilization = area(own) / region
    own_spares = spares if args.level == "lane" else [i for i in spares if any(a <= i["x"] < b for a, b in spans)]
    checker.check(low <= utilization <= high,
                  f"utilization {100 * utilization:.1f}% within {100 * low:.0f}% to {100 * high:.0f}% "
                  f"(target {100 * settings['util_target']:.0f}%, taps, repair buffers and spares included; "
                  f"{100 * (utilization - area(own_spares) / region):.1f}% without the spares)")

    # pins by interface edge, and layers
    signal_pins = [p for p in pins if p["use"] not in ("POWER", "GROUND") and p["x"] is not None]
    top_layer = layer_number(limits["routing"]["top_layer"])
    supply_layer = layer_number(limits["routing"]["top_supply_layer"])
    high_pins = [p["name"] for p in signal_pins if layer_number(p["layer"]) > top_layer]
    checker.check(not high_pins, f"signal pins at or below {limits['routing']['top_layer']} ({len(high_pins)} above)")
    supply_pins = [p for p in pins if p["use"] in ("POWER", "GROUND")]
    high_supply = [p["name"] for p in supply_pins if layer_number(p["layer"]) > supply_layer]
    checker.check(not high_supply, f"supply pins at or below {limits['routing']['top_supply_layer']}")
    level_layer = settings["lane_top_layer"] if args.level == "lane" else settings["top_signal_layer"]
    checker.check(level_layer == limits["routing"]["top_layer"],
                  f"flow's top signal layer {level_layer} is the limits' {limits['routing']['top_layer']}")

    wrong = []
    if args.level == "lane":
        for pin in signal_pins:
            side = "north" if matches(pin["name"], NORTH_LANE) else "south" if matches(pin["name"], SOUTH_LANE) else None
            if side and edge_of(pin, die) != side:
                wrong.append(f"{pin['name']}:{edge_of(pin, die)}")
        checker.check(not wrong, f"feed, control and scan-in pins north, results and scan-out south ({' '.join(wrong[:5])})")
        banks = sorted((m for m in macros if m["master"] == settings["lane_bank_master"]), key=lambda m: m["x"])
        row = len(banks) == 8 and len({round(m["y"], 3) for m in banks}) == 1
        # The bank row stands on the 2.16 um macro grid, so it may lie up to one step below the edge
        row = row and all(abs(m["box"][3] - core[3]) < 2.17 for m in banks)
        checker.check(row, "eight banks in one row along the north edge of the core")
        pairs = all(banks[2 * k]["orient"] == "N" and banks[2 * k + 1]["orient"] == "FN"
                    and abs(banks[2 * k]["box"][2] - banks[2 * k + 1]["box"][0]) < 1e-3 for k in range(len(banks) // 2))
        checker.check(pairs, "banks in back-to-back pairs with their pins outwards")
        channels = [banks[2 * k + 2]["box"][0] - banks[2 * k + 1]["box"][2] for k in range(len(banks) // 2 - 1)]
        checker.check(len(channels) == 3 and min(channels) >= settings["lane_bank_channel_min"],
                      f"three pin channels of {' '.join(f'{c:.1f}' for c in channels)} um")
    else:
        lanes = sorted((m for m in macros if m["master"] == "eri_lane"), key=lambda m: m["x"])
        grids = [m for m in macros if m["master"] == settings["top_grid_master"]]
        column = (max(m["box"][2] for m in grids), lanes[2]["box"][0])
        for pin in signal_pins:
            edge = edge_of(pin, die)
            if pin["name"] == "clk":
                if edge != "north" or abs(pin["x"] - (die[0] + die[2]) / 2) > 5.0:
                    wrong.append("clk")
            elif pin["name"].startswith("rec_"):
                if edge != "north" or not column[0] <= pin["x"] <= column[1]:
                    wrong.append(pin["name"])
            elif pin["name"].startswith("out_"):
                if edge != "south" or not column[0] <= pin["x"] <= column[1]:
                    wrong.append(pin["name"])
            elif matches(pin["name"], WEST_TOP) and edge != "west":
                wrong.append(pin["name"])
        checker.check(not wrong, f"records north and integrals south of the dispatcher column, clk north centre, the rest west ({' '.join(wrong[:5])})")
        order = [m["name"] for m in lanes]
        checker.check(order == ["u_lane0", "u_lane1", "u_lane2", "u_lane3"] and lanes[1]["box"][2] < lanes[2]["box"][0],
                      f"lanes west to east with the hub between lanes 1 and 2 ({' '.join(order)})")
        hub = (lanes[1]["box"][2], lanes[2]["box"][0])
        gaps = [lanes[k + 1]["box"][0] - lanes[k]["box"][2] for k in (0, 2)]
        checker.check(all(g <= 10.0 + 1e-3 for g in gaps), f"channels between lanes at most 10 um ({' '.join(f'{g:.1f}' for g in gaps)})")
        height = die[3] - die[1]
        fifos = [m for m in macros if m["master"] == settings["top_fifo_master"]]
        column = all(hub[0] <= m["box"][0] and m["box"][2] <= hub[1] for m in grids + fifos)
        checker.check(column and len({round(m["y"], 3) for m in grids}) == 1,
                      "grid SRAMs side by side in the hub, FIFO SRAMs in the hub")
        checker.check(all(m["y"] < die[1] + height / 2 for m in fifos), "FIFO SRAMs in the south of the hub")
        aspect = (die[2] - die[0]) / height
        checker.check(abs(aspect - settings["strip_aspect"]) <= 0.5, f"strip aspect {aspect:.2f} near {settings['strip_aspect']:.0f}:1")
        lane_h = lanes[0]["box"][3] - lanes[0]["box"][1]
        checker.check(abs(height - lane_h - settings["channel_north"] - settings["channel_south"]) < 0.5,
                      "strip height is the lane's height plus the north and south channels")

    # scan chains
    lengths = read_chains(args.chains)
    expected = sum(1 for p in pins if re.match(r"scan_in\[\d+\]$", p["name"]))
    checker.check(len(lengths) == expected, f"{len(lengths)} chains for {expected} scan inputs")
    if lengths:
        spread = (max(lengths) - min(lengths)) / min(lengths)
        checker.check(spread <= settings["chain_balance"],
                      f"chains of {min(lengths)} to {max(lengths)} flops, spread {100 * spread:.2f}% "
                      f"(at most {100 * settings['chain_balance']:.0f}%)")
        checker.check(max(lengths) <= settings["chain_max_length"],
                      f"longest chain {max(lengths)} flops (at most {settings['chain_max_length']:.0f})")
        if max(lengths) > settings["chain_max_length"]:
            needed = -(-sum(lengths) // int(settings["chain_max_length"]))
            lanes = 4 if args.level == "top" else 1
            print(f"note: {sum(lengths)} flops need {needed} chains at this level, "
                  f"LANE_CHAINS {-(-needed // lanes)} or more")

    # Every scan flop is in exactly one chain, and no spare is.
    members = read_chain_members(args.chains)
    flop_names = {c["name"] for c in cells if c["master"].startswith("SDF")}
    listed = [m for m in members if not (args.level == "top" and m.startswith("u_lane"))]
    missing = sorted(flop_names - set(listed))
    unknown_members = sorted(set(listed) - flop_names)
    twice = len(listed) - len(set(listed))
    checker.check(not missing and not unknown_members and twice == 0,
                  f"each of the {len(flop_names)} scan flops in exactly one chain ({len(missing)} missing, "
                  f"{len(unknown_members)} listed but no scan flop, {twice} listed twice)")
    spare_names = {c["name"] for c in spares}
    in_chains = sorted(spare_names & set(members))
    checker.check(not in_chains, f"no spare cell in a chain ({len(spare_flops)} spare flops stay out; "
                                 f"{' '.join(in_chains[:3])})")

    print(f"{args.level}: {checker.failures} failed")
    sys.exit(1 if checker.failures else 0)


if __name__ == "__main__":
    main()
