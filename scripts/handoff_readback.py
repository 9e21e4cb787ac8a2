#!/usr/bin/env python3
"""Read the hand-off views back with the open tools and compare them with the routed layouts."""
import argparse
import concurrent.futures
import json
import os
import re
import statistics
import subprocess
import sys
import time
from pathlib import Path

LEVELS = ("lane", "top")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift", "capture", "bist")
SCRIPTS = Path(__file__).resolve().parent
TIMEOUT = 1800

# what an installed tool's file looks like inside an SDC
INSTALLED = [
    (re.compile(r"(^|[\s\"{\[])/[A-Za-z_]"), "an absolute path"),
    (re.compile(r"\bsource\b"), "a source command"),
    (re.compile(r"\.(lib|lef|gz|tcl|db|v|spef)\b"), "a file name"),
    (re.compile(r"\$(::)?env\b|\bPDK_ROOT\b|\bFLOW_HOME\b|\bPLATFORM\b"), "an environment setting"),
]

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True, help="hand-off folder")
parser.add_argument("--work", required=True, help="folder for the read-back's logs")
parser.add_argument("--build", default="build", help="folder of the routed levels")
parser.add_argument("--top-build", help="folder of the top's routed level, build/top by default")
parser.add_argument("--stage", required=True, help="database stage that the views were written from")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--libs", nargs="+", required=True, help="slow-corner libraries of the kit's cells")
parser.add_argument("--lane-macro-libs", nargs="+", required=True)
parser.add_argument("--top-macro-libs", nargs="+", required=True)
parser.add_argument("--settings", required=True, help="flow settings with bump_pitch")
parser.add_argument("--klayout-python", required=True)
parser.add_argument("--threads", type=int, default=4, help="threads of the openroad session")
parser.add_argument("--jobs", type=int, default=4, help="timing sessions run side by side, one thread each")
parser.add_argument("--only", nargs="+", choices=("lef", "gds", "sdc", "netlist"), help="read only these views")
parser.add_argument("--levels", nargs="+", default=LEVELS, choices=LEVELS, help="levels whose constraints are timed")
parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES, help="modes whose constraints are timed")
parser.add_argument("--report", required=True)
args = parser.parse_args()


def level_folder(level):
    if level == "top" and args.top_build:
        return Path(args.top_build)
    return Path(args.build) / level


views = Path(args.dir)
work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)
parts = set(args.only or ("lef", "gds", "sdc", "netlist"))
lines = []
failures = []
unchecked = []


def note(text):
    print(text, flush=True)
    lines.append(text)


def fail(text):
    note(f"FAIL {text}")
    failures.append(text)


def run(command, log, env=None):
    """Run a tool with its output in a log; return the exit code and the output."""
    started = time.time()
    with open(log, "w") as out:
        try:
            code = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env={**os.environ, **(env or {})},
                                  timeout=TIMEOUT).returncode
        except FileNotFoundError:
            out.write(f"Error: no {command[0]} on the path\n")
            code = 127
        except subprocess.TimeoutExpired:
            out.write(f"\nError: stopped after {TIMEOUT} s\n")
            code = 124
    print(f"   {Path(log).name}: exit {code} in {time.time() - started:.0f} s", flush=True)
    return code, Path(log).read_text(errors="replace")


def bits(declarations):
    """Expand Verilog port declarations into bit names with their directions."""
    ports = {}
    for direction, msb, lsb, name in declarations:
        if msb is None:
            ports[name] = direction
        else:
            step = 1 if int(lsb) <= int(msb) else -1
            for index in range(int(lsb), int(msb) + step, step):
                ports[f"{name}[{index}]"] = direction
    return ports


def netlist_ports(path):
    declarations = []
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line)
            if match:
                declarations.append(match.groups())
            elif re.match(r"\s*(wire|assign|[A-Za-z]\w*\s+\\?\S+\s*\()", line) and declarations:
                break
    return bits(declarations)


def def_layout(path):
    """Die, core origin and pin shapes of a routed DEF, read up to the end of its pins."""
    units = None
    die = None
    core_x = None
    pins = {}
    current = None
    ports = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(words[i]) / units for i in (2, 3, 6, 7)]
            elif words[0] == "ROW" and core_x is None:
                core_x = int(words[3]) / units
            elif words[0] == "PINS":
                current = "pins"
            elif words[:2] == ["END", "PINS"]:
                break
            elif current == "pins":
                if words[0] == "-":
                    name = words[1].replace("\\", "")
                    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
                    pins[name] = {"use": use, "shapes": []}
                    ports = []
                    pin = pins[name]
                elif words[:2] == ["+", "PORT"]:
                    ports = []
                elif words[:2] == ["+", "LAYER"]:
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    ports.append((words[2], numbers[:4]))
                elif words[0] == "+" and words[1] in ("PLACED", "FIXED"):
                    x, y, orient = int(words[3]), int(words[4]), words[6]
                    if orient != "N":
                        raise ValueError(f"{path}: pin {name} is placed {orient}, which the read-back does not turn")
                    for layer, (x0, y0, x1, y1) in ports:
                        pin["shapes"].append((layer, round((x + x0) / units, 3), round((y + y0) / units, 3),
                                              round((x + x1) / units, 3), round((y + y1) / units, 3)))
                    ports = []
    if units is None or die is None or core_x is None:
        raise ValueError(f"{path}: no units, die area or row before the pins")
    return {"die": die, "core_x": core_x, "pins": pins}


def liberty_summary(path):
    text = Path(path).read_text()
    library = re.search(r"library\s*\(\s*\"?([\w]+)\"?\s*\)", text)
    cell = re.search(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
    pins = {}
    for match in re.finditer(r"\n\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{\s*\n\s*direction\s*:\s*(\w+)", text):
        pins[match.group(1)] = match.group(2)
    arcs = {}
    clock_tree = []
    clock_to_output = []
    for chunk in re.split(r"\btiming\s*\(\s*\)", text)[1:]:
        kind = re.search(r"timing_type\s*:\s*(\w+)", chunk)
        kind = kind.group(1) if kind else "combinational"
        arcs[kind] = arcs.get(kind, 0) + 1
        rise = re.search(r"cell_rise\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([-\d.eE]+)", chunk)
        if rise and kind == "max_clock_tree_path":
            clock_tree.append(float(rise.group(1)))
        elif rise and kind == "rising_edge":
            clock_to_output.append(float(rise.group(1)))
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
    return {
        "library": library.group(1) if library else None,
        "cell": cell.group(1) if cell else None,
        "pins": pins,
        "arcs": arcs,
        "clock_tree": max(clock_tree) if clock_tree else None,
        "clock_to_output": statistics.mean(clock_to_output) if clock_to_output else None,
        "voltage": float(voltage.group(1)) if voltage else None,
        "temperature": float(temperature.group(1)) if temperature else None,
    }


def side(shape, width, height):
    _, x0, y0, x1, y1 = shape
    if x0 <= 0.0:
        return "west"
    if x1 >= width:
        return "east"
    if y0 <= 0.0:
        return "south"
    if y1 >= height:
        return "north"
    return "inside"


def settings_value(path, name):
    match = re.search(rf"^set {name} ([\d.]+)", Path(path).read_text(), re.M)
    if not match:
        raise ValueError(f"{path}: no {name}")
    return float(match.group(1))


# ------------------------------------------------------------------ files
expected = []
for level in LEVELS:
    name = f"eri_{level}"
    expected += [f"{name}.gds", f"{name}.lef", f"{name}.v", f"{name}.pg.v", f"{name}.spef"]
    expected += [f"{name}_{corner}.lib" for corner in CORNERS]
    expected += [f"{name}_{mode}.sdc" for mode in MODES]
for file in expected:
    path = views / file
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
if failures:
    note("read-back stopped: views are missing")

layouts = {}
for level in LEVELS:
    if failures:
        break
    try:
        layouts[level] = def_layout(level_folder(level) / f"{args.stage}.def")
    except (OSError, ValueError, StopIteration) as error:
        fail(f"routed layout of eri_{level} does not read: {error}")

ports = {}
for level in LEVELS:
    if failures:
        break
    ports[level] = netlist_ports(views / f"eri_{level}.v")
    if not ports[level]:
        fail(f"eri_{level}.v declares no port")

# ------------------------------------------------------------------ abstracts and models
lef_sizes = {}
if not failures and "lef" in parts:
    note("== abstracts and timing models, read into openroad")
    code, output = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
                        str(SCRIPTS / "handoff_read_views.tcl")], work / "views.log",
                       {"HANDOFF_DIR": str(views), "HANDOFF_TECH_LEF": args.tech_lef})
    errors = [line for line in output.splitlines() if re.search(r"\[ERROR|Error", line)]
    if code != 0 or errors:
        fail(f"openroad read the abstracts and models with exit {code}: " + "; ".join(errors[:3]))
    macros = {}
    lef_pins = {}
    obstructions = {}
    lib_pins = {}
    for line in output.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "macro":
            macros[words[1]] = (float(words[4]), float(words[5]))
        elif words[0] == "pin":
            lef_pins.setdefault(words[1], {}).setdefault(words[2], {"io": words[3], "use": words[4], "shapes": []})
            lef_pins[words[1]][words[2]]["shapes"].append(
                (words[5], *[round(float(value), 3) for value in words[6:10]]))
        elif words[0] == "obs":
            obstructions.setdefault(words[1], {})[words[2]] = [float(value) for value in words[3:7]]
        elif words[0] == "libpin":
            lib_pins.setdefault(words[1], {})[words[2]] = words[3]

    for level in LEVELS:
        name = f"eri_{level}"
        layout = layouts[level]
        if name not in macros:
            fail(f"{name}.lef holds no macro {name}")
            continue
        width, height = macros[name]
        lef_sizes[level] = (width, height)
        die = layout["die"]
        if abs(width - (die[2] - die[0])) > 0.0005 or abs(height - (die[3] - die[1])) > 0.0005:
            fail(f"{name}.lef outline {width} x {height} um differs from the die {die}")
        else:
            note(f"{name}.lef: outline {width} x {height} um equals the routed die")

        # every pin, signal and supply, has the routed layout's shapes
        pins = lef_pins.get(name, {})
        signal = {pin: entry for pin, entry in pins.items() if entry["use"] not in ("POWER", "GROUND")}
        supply = {pin: entry for pin, entry in pins.items() if entry["use"] in ("POWER", "GROUND")}
        moved = [pin for pin, entry in pins.items()
                 if sorted(entry["shapes"]) != sorted(layout["pins"].get(pin, {}).get("shapes", []))]
        missing = sorted(set(layout["pins"]) - set(pins))
        if moved or missing:
            fail(f"{name}.lef: {len(moved)} pins differ from the routed layout ({', '.join(moved[:4])}), "
                 f"{len(missing)} routed pins are absent ({', '.join(missing[:4])})")
        else:
            note(f"{name}.lef: {len(signal)} signal and {len(supply)} supply pins, every shape as routed")
        tally = {}
        for pin, entry in signal.items():
            for shape in entry["shapes"]:
                key = (side(shape, width, height), shape[0])
                tally[key] = tally.get(key, 0) + 1
        note(f"{name}.lef: signal pin shapes by side and layer: "
             + ", ".join(f"{where} {layer} {count}" for (where, layer), count in sorted(tally.items())))

        # pins against the netlist's ports
        directions = {pin: entry["io"] for pin, entry in signal.items()}
        lef_ports = {pin: {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}[io]
                     for pin, io in directions.items()}
        if lef_ports != ports[level]:
            only_lef = sorted(set(lef_ports) - set(ports[level]))
            only_netlist = sorted(set(ports[level]) - set(lef_ports))
            turned = sorted(pin for pin in set(lef_ports) & set(ports[level]) if lef_ports[pin] != ports[level][pin])
            fail(f"{name}.lef and {name}.v disagree: only in the abstract {only_lef[:4]}, only in the netlist "
                 f"{only_netlist[:4]}, direction {turned[:4]}")
        else:
            note(f"{name}.lef: signal pins and directions equal the netlist's {len(lef_ports)} ports")

        # supplies and obstructions
        supply_layers = sorted({shape[0] for entry in supply.values() for shape in entry["shapes"]})
        note(f"{name}.lef: supply pins {sorted(supply)} on {supply_layers}, "
             f"{sum(len(entry['shapes']) for entry in supply.values())} shapes")
        if set(supply) != {"VDD", "VSS"}:
            fail(f"{name}.lef: supply pins {sorted(supply)}, not VDD and VSS")
        blocked = sorted(layer for layer, box in obstructions.get(name, {}).items()
                         if box == [0.0, 0.0, width, height] and layer.startswith("M"))
        metals = sorted({shape[0] for entry in pins.values() for shape in entry["shapes"]})
        unblocked = [layer for layer in metals if layer not in blocked]
        if unblocked:
            fail(f"{name}.lef: pin layers {unblocked} have no obstruction over the outline")
        note(f"{name}.lef: obstructions over the whole outline on {blocked}")

        # the top's M9 straps of both nets under every bump column's landing
        if level == "top":
            pitch = settings_value(args.settings, "bump_pitch")
            origin = layout["core_x"]
            half = pitch / 4
            centres = {net: sorted((shape[1] + shape[3]) / 2 for shape in supply.get(net, {}).get("shapes", [])
                                   if shape[0] == "M9") for net in ("VDD", "VSS")}
            columns = [column for column in range(int((width - origin) // pitch) + 1)
                       if origin + column * pitch <= width - origin]
            faults = []
            for column in columns:
                x = origin + column * pitch
                for net in ("VDD", "VSS"):
                    if not any(abs(centre - x) <= half for centre in centres[net]):
                        faults.append(f"no {net} strap under the landing of bump column {column} (x {x:.2f} um)")
            if faults:
                fail(f"{name}.lef: M9 supply straps miss the {pitch:g} um bump plan: " + "; ".join(faults[:4]))
            else:
                note(f"{name}.lef: {len(centres['VDD'])} VDD and {len(centres['VSS'])} VSS M9 straps, both nets "
                     f"under every bump column's landing, columns 0 to {max(columns)} at {pitch:g} um from the "
                     f"core's edge at x = {origin} um")

    # lane abstract against the one that the top was laid out with
    used = Path(args.build) / "lane" / "abstract" / "eri_lane.lef"
    if used.is_file():
        strip = lambda text: [line for line in text.splitlines() if not line.startswith("#")]
        if strip(used.read_text()) == strip((views / "eri_lane.lef").read_text()):
            note("eri_lane.lef: equal to the abstract that the top was laid out with")
        else:
            fail("eri_lane.lef differs from the abstract that the top was laid out with")

    # timing models: the netlist's pins at every corner, delays in corner order
    for level in LEVELS:
        name = f"eri_{level}"
        summaries = {}
        for corner in CORNERS:
            library = f"{name}_{corner}"
            summary = liberty_summary(views / f"{library}.lib")
            summaries[corner] = summary
            if summary["library"] != library or summary["cell"] != name:
                fail(f"{library}.lib names library {summary['library']} and cell {summary['cell']}")
            read_pins = {pin: direction for pin, direction in lib_pins.get(library, {}).items()
                         if not any(other.startswith(pin + "[") for other in lib_pins[library])}
            if read_pins != ports[level] or summary["pins"] != ports[level]:
                fail(f"{library}.lib pins differ from the netlist's ports "
                     f"({len(read_pins)} read by openroad, {len(summary['pins'])} in the file, {len(ports[level])} ports)")
            if summary["clock_tree"] is None or summary["clock_to_output"] is None:
                fail(f"{library}.lib has no clock tree path or no clock-to-output arc")
                continue
            model_constraints = level_folder(level) / f"handoff_model_{corner}.sdc"
            if not model_constraints.is_file() or "set_driving_cell" in model_constraints.read_text():
                fail(f"{library}.lib: {model_constraints} is missing or sets an input driver")
            arcs = ", ".join(f"{count} {kind}" for kind, count in sorted(summary["arcs"].items()))
            note(f"{library}.lib: {summary['voltage']} V, {summary['temperature']:g} C, pins as the netlist; "
                 f"clock tree {summary['clock_tree']:.1f} ps, mean clock to output {summary['clock_to_output']:.1f} ps; "
                 f"arcs {arcs}")
        if len(summaries) == 3 and all(summary["clock_tree"] for summary in summaries.values()):
            for figure in ("clock_tree", "clock_to_output"):
                slow, typical, fast = (summaries[corner][figure] for corner in CORNERS)
                if not slow > typical > fast:
                    fail(f"{name}: {figure} is not ordered SS > TT > FF ({slow:.1f}, {typical:.1f}, {fast:.1f} ps), "
                         f"so a view may carry another corner's delays")
            voltages = [summaries[corner]["voltage"] for corner in CORNERS]
            if len(set(voltages)) != 3:
                fail(f"{name}: the three models give voltages {voltages}")
            else:
                note(f"{name}: clock tree and clock-to-output delays fall from SS to TT to FF, each model at its own "
                     f"voltage, and each written from constraints without set_driving_cell")

# ------------------------------------------------------------------ layouts
if not failures and "gds" in parts:
    note("== layouts, read into KLayout")
    expect = {"lane": {"fakeram7_256x32": 8}, "top": {"eri_lane": 4, "fakeram_256x128": 2, "fakeregfile_128x64": 2}}
    for level in LEVELS:
        name = f"eri_{level}"
        code, output = run([args.klayout_python, str(SCRIPTS / "handoff_gds.py"), str(views / f"{name}.gds"),
                            "--cells", *expect[level]], work / f"{name}_gds.log")
        try:
            summary = json.loads(output.strip().splitlines()[-1])
        except (ValueError, IndexError):
            fail(f"{name}.gds does not read in KLayout (exit {code}): {output.strip()[-200:]}")
            continue
        tops = summary["tops"]
        if code != 0 or len(tops) != 1 or tops[0]["name"] != name:
            fail(f"{name}.gds: top cells {[top['name'] for top in tops]}, exit {code}")
            continue
        box = tops[0]["bbox"]
        outline = lef_sizes.get(level) or tuple(layouts[level]["die"][2:])
        if any(abs(a - b) > 0.0005 for a, b in zip(box, (0.0, 0.0, *outline))):
            fail(f"{name}.gds: bounding box {box} differs from the outline {outline}")
        note(f"{name}.gds: top cell {name}, {summary['cells']} cells, bounding box "
             f"{box[0]:g} {box[1]:g} {box[2]:.3f} {box[3]:.3f} um, equal to the abstract's outline")
        for cell, count in expect[level].items():
            placed = summary["placed"][cell]
            if placed["count"] != count:
                fail(f"{name}.gds places {placed['count']} of {cell}, not {count}")
        if level == "top":
            lane = summary["placed"]["eri_lane"]
            lane_size = lef_sizes.get("lane") or tuple(layouts["lane"]["die"][2:])
            if not lane["bbox"] or any(abs(a - b) > 0.0005 for a, b in zip(lane["bbox"], (0.0, 0.0, *lane_size))) \
                    or lane["children"] == 0:
                fail(f"eri_top.gds: the lane cell is not the routed lane ({lane})")
            else:
                note(f"eri_top.gds: four eri_lane placements, merged with the lane's {lane['own_shapes']} shapes "
                     f"and {lane['children']} child cells on the lane's outline")
        empty = [cell for cell in expect[level] if cell.startswith("fake") and summary["placed"][cell]["bbox"] is None]
        if empty:
            note(f"{name}.gds: {', '.join(empty)} placed as empty cells, since the kit has no layout for them")

# ------------------------------------------------------------------ constraints with their netlists
def sta_session(level, mode, committed):
    name = f"eri_{level}"
    libs = args.libs + (args.lane_macro_libs if level == "lane" else
                        args.top_macro_libs + [str(views / "eri_lane_SS.lib")])
    sdc = f"constraints/{name}.sdc" if committed else str(views / f"{name}_{mode}.sdc")
    label = f"{name}_{mode}_{'committed' if committed else 'handoff'}"
    env = {"READ_LEVEL": level, "READ_MODE": mode, "READ_LIBS": " ".join(libs),
           "READ_NETLIST": str(views / f"{name}.v"), "READ_SPEF": str(views / f"{name}.spef"),
           "READ_SDC": sdc, "READ_COMMITTED": "1" if committed else "0",
           "READ_WRITE_SDC": str(work / f"{label}.written.sdc")}
    code, output = run(["sta", "-no_splash", "-exit", "-threads", "1", str(SCRIPTS / "handoff_read_sdc.tcl")],
                       work / f"{label}.log", env)
    return label, code, output


def session_facts(label, code, output):
    facts = {"label": label, "errors": [], "unconstrained": [], "detached": []}
    if code != 0:
        facts["errors"].append(f"exit {code}: {output.strip().splitlines()[-1] if output.strip() else ''}")
    inside = None
    section = None
    for line in output.splitlines():
        if line.startswith("constraints begin"):
            inside = "constraints"
        elif line.startswith("constraints end") or line.startswith("check_setup end"):
            inside = None
        elif line.startswith("check_setup begin"):
            inside = "check"
        elif line.startswith("detached "):
            facts["detached"].append(line.split()[1])
        elif line.startswith("result "):
            words = line.split()
            facts["setup"], facts["hold"] = float(words[4]), float(words[6])
        elif line.startswith("cells "):
            facts["cells"] = int(line.split()[1])
        elif line.startswith("clocks "):
            facts["clocks"] = line.split()[1:]
        elif line.startswith("Found") and "unannotated" in line and "partially" not in line:
            facts["unannotated"] = int(line.split()[1])
        elif inside == "constraints" and re.search(r"Warning|Error", line):
            facts["errors"].append(line.strip())
        elif inside == "check" and line.startswith("  ") and section == "unclocked":
            # Spare flops have their clocks tied low until a fix joins them to the tree.
            if not re.fullmatch(r"spare_\S+/CLK", line.strip()):
                facts["errors"].append(f"check_setup: unclocked {line.strip()}")
        elif inside == "check" and line.startswith("  "):
            facts["unconstrained"].append(line.strip())
        elif inside == "check" and re.match(r"Warning: There (is|are) \d+ unclocked register/latch pins", line):
            section = "unclocked"
        elif inside == "check" and line.strip() and not re.match(r"Warning: There (is|are) \d+ unconstrained", line):
            facts["errors"].append(f"check_setup: {line.strip()}")
        if inside == "check" and line.startswith("Warning") and "unclocked" not in line:
            section = None
    if "setup" not in facts:
        facts["errors"].append("no slack result")
    facts["unconstrained"] = [pin for pin in facts["unconstrained"] if pin not in facts["detached"]]
    return facts


def normalized(path):
    """Constraint lines with comments and reference pins taken out, and the pins apart."""
    text = Path(path).read_text()
    pins = sorted(set(re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", text)))
    body = re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]", "-reference_pin PIN", text)
    body = re.sub(r"\\\n\s*", " ", body)
    commands = sorted(line.strip() for line in body.splitlines() if line.strip() and not line.startswith("#"))
    return commands, pins


plain_cells = {}
if not failures and "sdc" in parts:
    note("== constraints, each read with its netlist and parasitics into sta")
    for level in args.levels:
        for mode in args.modes:
            path = views / f"eri_{level}_{mode}.sdc"
            text = path.read_text()
            found = [f"line {number}: {what}" for number, line in enumerate(text.splitlines(), 1)
                     for pattern, what in INSTALLED if pattern.search(line)]
            if found:
                fail(f"{path.name} names installed files: " + "; ".join(found[:4]))
    jobs = [(level, mode, committed) for level in args.levels for mode in args.modes for committed in (False, True)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: sta_session(*job), jobs))
    facts = {label: session_facts(label, code, output) for label, code, output in results}
    for level in args.levels:
        for mode in args.modes:
            name = f"eri_{level}"
            handoff = facts[f"{name}_{mode}_handoff"]
            committed = facts[f"{name}_{mode}_committed"]
            if handoff["errors"]:
                fail(f"{name}_{mode}.sdc does not read cleanly: " + "; ".join(handoff["errors"][:3]))
                continue
            if committed["errors"]:
                fail(f"the committed constraints of {name} in mode {mode} do not read cleanly: "
                     + "; ".join(committed["errors"][:3]))
                continue
            ours, ours_pins = normalized(work / f"{handoff['label']}.written.sdc")
            theirs, their_pins = normalized(work / f"{committed['label']}.written.sdc")
            differences = sorted(set(ours) ^ set(theirs))
            setup_gap = handoff["setup"] - committed["setup"]
            hold_gap = handoff["hold"] - committed["hold"]
            summary = (f"{name}_{mode}.sdc: reads cleanly; clocks {' '.join(handoff['clocks'])}; "
                       f"{len(handoff['unconstrained'])} unconstrained endpoints; setup {handoff['setup']:.1f} ps and "
                       f"hold {handoff['hold']:.1f} ps at SS, against {committed['setup']:.1f} and "
                       f"{committed['hold']:.1f} ps with the committed constraints; reference pins "
                       f"{len(ours_pins)} here, {len(their_pins)} there, {len(set(ours_pins) - set(their_pins))} different")
            note(summary)
            if handoff["unconstrained"]:
                fail(f"{name}_{mode}.sdc leaves endpoints unconstrained: {', '.join(handoff['unconstrained'][:4])}")
            if differences:
                fail(f"{name}_{mode}.sdc differs from the committed constraints in {len(differences)} commands "
                     f"beside the reference pins: {differences[:2]}")
            if abs(setup_gap) > 1.0 or abs(hold_gap) > 1.0:
                fail(f"{name}_{mode}.sdc moves setup by {setup_gap:.2f} ps and hold by {hold_gap:.2f} ps "
                     f"from the committed constraints, more than 1 ps")
            if handoff["unannotated"] != committed["unannotated"]:
                fail(f"{name}.spef annotated differently in the two sessions")
        sample = facts[f"eri_{level}_{args.modes[0]}_handoff"]
        plain_cells[level] = sample.get("cells")
        note(f"eri_{level}.v: {sample['cells']} cells linked; eri_{level}.spef: "
             f"{sample.get('unannotated', 'no count of')} unannotated drivers")
        if "unannotated" not in sample:
            fail(f"eri_{level}.spef: no annotation count")
    note("The hand-off constraints tie each port budget to the register clock pin that the router's timer "
         "found at the mean clock arrival, and sta picks its own pin for the committed constraints, so the two "
         "may differ by a few tenths of a picosecond. More than 1 ps, or any other difference in the "
         "constraints as sta writes them back, fails.")
    detached = sorted({pin for fact in facts.values() for pin in fact["detached"]})
    enables = [pin for pin in detached if pin.endswith("/ENA")]
    note(f"detached in every timing session: the test enables (SE) of {len(detached) - len(enables)} clock gates, "
         f"and the tied enables (ENA) of {', '.join(enables) or 'none'}")

# ------------------------------------------------------------------ netlists with power pins
if not failures and "netlist" in parts:
    note("== netlists with power pins, linked in sta")

    def link_session(level):
        name = f"eri_{level}"
        libs = args.libs + (args.lane_macro_libs if level == "lane" else
                            args.top_macro_libs + [str(views / "eri_lane_SS.lib")])
        return run(["sta", "-no_splash", "-exit", "-threads", "1", str(SCRIPTS / "handoff_read_netlist.tcl")],
                   work / f"{name}_pg.log", {"READ_LEVEL": level, "READ_LIBS": " ".join(libs),
                                             "READ_NETLIST": str(views / f"{name}.pg.v")})

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        linked = dict(zip(args.levels, pool.map(link_session, args.levels)))
    for level in args.levels:
        name = f"eri_{level}"
        code, output = linked[level]
        inside = False
        warnings = []
        supply_warnings = 0
        read_ports = {}
        cells = None
        for line in output.splitlines():
            if line.startswith("netlist begin"):
                inside = True
            elif line.startswith("netlist end"):
                inside = False
            elif inside and re.search(r"Warning|Error", line):
                if re.search(r"port (VDD|VSS) not found", line):
                    supply_warnings += 1
                elif re.search(r"module (FILLER|TAPCELL)\w* not found", line):
                    pass
                else:
                    warnings.append(line.strip())
            elif line.startswith("port "):
                read_ports[line.split()[1]] = line.split()[2]
            elif line.startswith("cells "):
                cells = int(line.split()[1])
        expected_ports = {**ports[level], "VDD": "inout", "VSS": "inout"}
        if code != 0 or warnings:
            fail(f"{name}.pg.v does not link cleanly (exit {code}): " + "; ".join(warnings[:3]))
        elif read_ports.keys() != expected_ports.keys():
            fail(f"{name}.pg.v ports differ from {name}.v with VDD and VSS")
        elif plain_cells.get(level) not in (None, cells):
            fail(f"{name}.pg.v links {cells} cells, {name}.v {plain_cells[level]}")
        else:
            note(f"{name}.pg.v: links with {cells} cells, the ports of {name}.v with VDD and VSS; "
                 f"{supply_warnings} supply pins of macros whose models have no supply pins")

# ------------------------------------------------------------------ report
unchecked += [
    "The netlists were neither simulated nor proved equal to the RTL by the read-back.",
    "The SPEF was read and its annotation counted, not compared with a second extraction.",
    "Timing in the read-back is at SS only, with the SRAMs' typical models, so its slacks are estimates.",
    "The clock gates' enable checks are left out of the timing sessions (see the detached pins above).",
    "The GDS was not checked for DRC or LVS here; the sign-off command runs both.",
    "The scan chain definitions and the whole-chip test results are listed in the manifest, not read back.",
]
with open(args.report, "w") as report:
    report.write(f"Hand-off read-back of {views}, views written from the {args.stage} stage\n\n")
    report.write("\n".join(lines) + "\n\n")
    if "sdc" in parts or "lef" in parts:
        report.write("Not checked:\n" + "\n".join(f"- {text}" for text in unchecked) + "\n\n")
    report.write(f"READBACK {'FAIL' if failures else 'PASS'}: {len(failures)} faults\n")
print(f"READBACK {'FAIL' if failures else 'PASS'}: {len(failures)} faults ({args.report})")
sys.exit(1 if failures else 0)
