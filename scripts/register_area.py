#!/usr/bin/env python3
"""Area by unit and by register array"""
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]")


class NetlistError(Exception):
    pass


def fail(message):
    raise NetlistError(message)


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        properties = False
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                properties = words[0] != "END"
            elif properties:
                continue
            elif words[0] == "MACRO" and len(words) > 1:
                master = masters.setdefault(words[1], dict(area=None, outputs=set(), pins=set(), block=False))
                pin = None
            elif master is None:
                continue
            elif words[0] == "SIZE" and len(words) >= 4:
                master["area"] = float(words[1]) * float(words[3])
            elif words[0] == "CLASS" and len(words) > 1 and pin is None:
                master["block"] = words[1] == "BLOCK"
            elif words[0] == "PIN" and len(words) > 1:
                pin = re.sub(r"\[\d+\]$", "", words[1])
                master["pins"].add(pin)
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                master["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    for name, master in masters.items():
        if master["area"] is None:
            fail(f"LEF master {name} has no SIZE")
    return masters


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            fail(f"unexpected text in the netlist: {gap.strip()[:40]!r}")
        position = match.end()
        yield match.group(0)
    if text[position:].strip():
        fail(f"unexpected text at the end of the netlist: {text[position:].strip()[:40]!r}")


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path, masters):
        self.masters = masters
        self.widths = {}
        self.ports = {}
        self.cells = {}
        self.words = list(tokens(Path(path).read_text()))
        self.at = 0
        self.parse()

    def peek(self):
        if self.at >= len(self.words):
            fail("the netlist ends inside a statement (truncated file?)")
        return self.words[self.at]

    def take(self, expected=None):
        word = self.peek()
        if expected and word != expected:
            fail(f"expected {expected!r} but found {word!r} near token {self.at}")
        self.at += 1
        return word

    def parse(self):
        if not self.words or self.take() != "module":
            fail("the netlist does not begin with a module")
        self.module = name_of(self.take())
        while self.take() != ";":
            pass
        while self.peek() != "endmodule":
            word = self.take()
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                fail("assign statements are not handled")
            else:
                self.instance(word)
        self.at += 1
        if self.at != len(self.words):
            fail("more than one module in the netlist")

    def declaration(self, kind):
        width = None
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            width = (high, low)
        while True:
            name = name_of(self.take())
            self.widths[name] = width
            if kind != "wire":
                self.ports[name] = kind
            if self.take() == ";":
                return

    def bits(self, name, width):
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        word = self.take()
        if word == "{":
            nets = []
            while True:
                nets += self.expression()
                if self.take() == "}":
                    return nets
        if word == ")":
            self.at -= 1
            return []
        if "'" in word:
            return [None] * int(word.split("'")[0])
        name = name_of(word)
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take()
                low = int(self.take())
            self.take("]")
            return self.bits(name, (high, low)) if low != high else [f"{name}[{high}]"]
        if name not in self.widths:
            fail(f"net {name} is not declared")
        return self.bits(name, self.widths[name])

    def instance(self, master):
        name = name_of(self.take())
        if master not in self.masters:
            fail(f"instance {name} has master {master}, which no LEF defines")
        if name in self.cells:
            fail(f"instance {name} appears twice")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            nets = self.expression()
            self.take(")")
            if pin not in self.masters[master]["pins"]:
                fail(f"instance {name} connects pin {pin}, which {master} does not have")
            pins[pin] = nets
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        if not pins:
            fail(f"instance {name} ({master}) has no pins")
        self.cells[name] = (master, pins)

    def connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port, kind in self.ports.items():
            for net in self.bits(port, self.widths[port]):
                if kind == "input":
                    self.driver[net] = ("port", port)
                else:
                    self.loads[net].append(("port", port))
        for name, (master, pins) in self.cells.items():
            outputs = self.masters[master]["outputs"]
            for pin, nets in pins.items():
                for net in nets:
                    if net is None:
                        continue
                    if pin in outputs:
                        if net in self.driver:
                            fail(f"net {net} has two drivers, {self.driver[net][0]} and {name}")
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        undriven = [net for net in self.loads if net not in self.driver]
        if undriven:
            fail(f"{len(undriven)} nets have loads but no driver, such as {undriven[0]}")


def read_instances(rtl):
    modules = {}
    for path in sorted(Path(rtl).glob("*.sv")):
        text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for body in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            found = {}
            parameters = r"(?:#\s*\((?:[^()]|\((?:[^()]|\([^()]*\))*\))*\)\s*)?"
            for match in re.finditer(r"\b(\w+)\s*" + parameters + r"\b(\w+)\s*\(\s*\.", body.group(2)):
                found[match.group(2)] = match.group(1)
            modules[body.group(1)] = found
    return modules


def place(name, top, modules):
    """Split an instance name into its unit path, unit module and the name inside the unit."""
    parts = name.split(".")
    module = top
    unit_end = 0
    for index, part in enumerate(parts[:-1]):
        child = modules.get(module, {}).get(re.sub(r"\[\d+\]$", "", part))
        if child:
            module = child
            unit_end = index + 1
    unit = ".".join(parts[:unit_end])
    return unit, module, ".".join(parts[unit_end:])


def strip_indices(text):
    return re.sub(r"\[\d+\]", "[]", text)


def register_of(leaf):
    return strip_indices(leaf.split("$")[0])


def is_flop(master):
    return master.startswith(("DFF", "SDF"))


def base_module(module):
    return re.sub(r"(\$\d+|__[0-9a-f]{8})$", "", module)


def read_units(path):
    units = Counter()
    for line in Path(path).read_text().splitlines()[1:]:
        words = line.split()
        if len(words) == 5 and not words[0] == "total":
            units[base_module(words[0])] += int(words[1])
    return units


def die_area(path):
    scale = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(words[3])
            elif words and words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.match(r"-?\d+(\.\d+)?$", word)]
                if scale is None or len(numbers) != 4:
                    fail(f"{path}: cannot read DIEAREA")
                return (numbers[2] - numbers[0]) / scale, (numbers[3] - numbers[1]) / scale
            elif words and words[0] == "COMPONENTS":
                break
    fail(f"{path}: no DIEAREA before COMPONENTS")


def number(value):
    return f"{value:,}" if isinstance(value, int) else f"{value:,.1f}"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            text = number(cell) if isinstance(cell, (int, float)) else str(cell)
            lines.append(("   * - " if index == 0 else "     - ") + text if text else ("   * -" if index == 0 else "     -"))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--units", help="cells by unit from the synthesis summary")
    parser.add_argument("--def", dest="def_file", help="layout whose DIEAREA gives the die")
    parser.add_argument("--expect-cells", type=int, help="standard cells that the netlist must hold")
    parser.add_argument("--arrays", type=int, default=15)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    print(f"read {len(masters)} masters from {len(args.lef)} LEF files")
    netlist = Netlist(args.netlist, masters)
    netlist.connect()
    top = netlist.module
    print(f"read {args.netlist}: module {top}, {len(netlist.cells)} instances, {len(netlist.driver)} driven nets")
    modules = read_instances(args.rtl)
    if top not in modules:
        fail(f"module {top} is not in {args.rtl}")

    # sort instances into units and registers
    units = {}
    registers = {}
    macros = Counter()
    standard = 0
    for name, (master, pins) in netlist.cells.items():
        lef = masters[master]
        unit, module, leaf = place(name, top, modules)
        if lef["block"]:
            macros[master] += 1
            continue
        standard += 1
        key = strip_indices(unit) or "(own logic)"
        row = units.setdefault(key, dict(module=module, paths=set(), cells=0, area=0.0, flops=0, flop_area=0.0,
                                         muxes=0, mux_area=0.0, inverters=0, inverter_area=0.0))
        row["paths"].add(unit)
        row["cells"] += 1
        row["area"] += lef["area"]
        if is_flop(master):
            row["flops"] += 1
            row["flop_area"] += lef["area"]
            register = registers.setdefault((key, register_of(leaf)), dict(flops=0, flop_area=0.0, muxes=0,
                                                                           mux_area=0.0, inverters=0, inverter_area=0.0))
            register["flops"] += 1
            register["flop_area"] += lef["area"]
    if args.expect_cells is not None and standard != args.expect_cells:
        fail(f"the netlist holds {standard} standard cells, not {args.expect_cells}")
    print(f"sorted {standard} standard cells into {len(units)} units and {len(registers)} registers, "
          f"{sum(macros.values())} macros")

    def unit_row(name):
        return units[strip_indices(place(name, top, modules)[0]) or "(own logic)"]

    # trace the enable multiplexer and the output inverter of each flop
    feeders = Counter()
    counted = set()
    held = 0
    shared_inverters = 0
    for name, (master, pins) in netlist.cells.items():
        if not is_flop(master):
            continue
        unit, module, leaf = place(name, top, modules)
        key = strip_indices(unit) or "(own logic)"
        register = registers[(key, register_of(leaf))]
        data = pins.get("D", [None])[0]
        source = netlist.driver.get(data)
        feeder = netlist.cells[source[0]][0] if source and source[0] != "port" else "port or constant"
        feeders[re.sub(r"_ASAP7_75t_\w+$", "", feeder)] += 1
        output = pins.get("QN", [None])[0]
        loads = netlist.loads.get(output, []) if output else []
        inverted = {netlist.cells[load][1]["Y"][0] for load, pin in loads
                    if load != "port" and netlist.cells[load][0].startswith("INV")}
        if feeder.startswith("AO32x1_") and source[0] not in counted:
            counted.add(source[0])
            inputs = {net for pin, nets in netlist.cells[source[0]][1].items() if pin != "Y" for net in nets}
            held += bool(inputs & (inverted | {output}))
            area = masters[feeder]["area"]
            for group in (register, unit_row(source[0])):
                group["muxes"] += 1
                group["mux_area"] += area
        if len(loads) > 1:
            shared_inverters += len(inverted)
        if len(loads) == 1 and loads[0][0] != "port":
            load = netlist.cells[loads[0][0]][0]
            if load.startswith("INVx1_") and loads[0][0] not in counted:
                counted.add(loads[0][0])
                area = masters[load]["area"]
                for group in (register, unit_row(loads[0][0])):
                    group["inverters"] += 1
                    group["inverter_area"] += area

    total = {field: sum(row[field] for row in units.values())
             for field in ("cells", "area", "flops", "flop_area", "muxes", "mux_area", "inverters", "inverter_area")}
    print(f"{total['flops']} flops, {total['muxes']} AO32x1 into their D, {total['inverters']} INVx1 alone on their QN")
    print(f"{held} of the AO32x1 take their own flop's QN or its inverse, {shared_inverters} inverters "
          f"share a QN net with other loads and are not counted")
    print("drivers of flop D pins: " + ", ".join(f"{cell} {count}" for cell, count in feeders.most_common(8)))

    die = die_area(args.def_file) if args.def_file else None
    report = Counter(read_units(args.units)) if args.units else None

    # write the tables
    out = []
    rows = []
    for key, row in sorted(units.items(), key=lambda item: -item[1]["area"]):
        rows.append([key, row["module"], len(row["paths"]), row["cells"], row["flops"], row["area"],
                     row["flop_area"]] + ([f"{100 * row['area'] / (die[0] * die[1]):.1f}%"] if die else []))
    rows.append(["total", "", "", total["cells"], total["flops"], total["area"], total["flop_area"]]
                + ([f"{100 * total['area'] / (die[0] * die[1]):.1f}%"] if die else []))
    if die:
        for master, count in sorted(macros.items()):
            area = count * masters[master]["area"]
            rows.append([f"macro {master}", "", count, "", "", area, "", f"{100 * area / (die[0] * die[1]):.1f}%"])
    header = ["Unit (instance)", "Module", "Copies", "Cells", "Flops", "Cell area (um2)", "Flop area (um2)"]
    if die:
        header.append(f"Share of die ({die[0]:.3f} x {die[1]:.3f} um)")
    out.append(list_table(f"{top}: standard cells by unit, counted over the flat netlist by instance name",
                          header, rows))

    if report is not None:
        flat = Counter()
        for row in units.values():
            flat[base_module(row["module"])] += row["cells"]
        rows = [[module, report[module], flat[module], flat[module] - report[module]]
                for module in sorted(set(report) | set(flat)) if report[module] != flat[module]]
        rows.append(["total", sum(report.values()), sum(flat.values()), sum(flat.values()) - sum(report.values())])
        out.append(list_table(f"{top}: modules whose cells differ between the per-module report and the flat netlist",
                              ["Module", "Per-module report", "Flat netlist", "Difference"], rows))
        print(f"per-module report {sum(report.values())} cells, flat netlist {sum(flat.values())}")

    rows = []
    for (key, name), register in sorted(registers.items(), key=lambda item: -item[1]["flops"])[:args.arrays]:
        around = register["flop_area"] + register["mux_area"] + register["inverter_area"]
        rows.append([name, key, register["flops"], register["flop_area"], register["muxes"], register["inverters"],
                     around, f"{100 * around / total['area']:.1f}%"])
    out.append(list_table(f"{top}: the {args.arrays} largest register arrays",
                          ["Register", "Unit", "Flops", "Flop area (um2)", "Enable muxes", "QN inverters",
                           "Area of the three (um2)", f"Share of the {top} cell area"], rows))

    rows = []
    for key, row in sorted(units.items(), key=lambda item: -item[1]["area"]):
        around = row["flop_area"] + row["mux_area"] + row["inverter_area"]
        rows.append([key, row["cells"], row["flops"], row["muxes"], row["inverters"],
                     f"{100 * (row['flops'] + row['muxes'] + row['inverters']) / row['cells']:.0f}%",
                     f"{100 * around / row['area']:.0f}%"])
    around = total["flop_area"] + total["mux_area"] + total["inverter_area"]
    share = total["flops"] + total["muxes"] + total["inverters"]
    rows.append(["total", total["cells"], total["flops"], total["muxes"], total["inverters"],
                 f"{100 * share / total['cells']:.0f}%", f"{100 * around / total['area']:.0f}%"])
    out.append(list_table(f"{top}: flops, AO32x1 enable multiplexers into a D and INVx1 alone on a QN, by the unit they sit in",
                          ["Unit", "Cells", "Flops", "Enable muxes", "QN inverters", "Share of cells",
                           "Share of cell area"], rows))
    print(f"flops, enable muxes and QN inverters: {share} of {total['cells']} cells "
          f"({100 * share / total['cells']:.1f}%), {around:.1f} of {total['area']:.1f} um2 "
          f"({100 * around / total['area']:.1f}%): flops {total['flop_area']:.1f}, muxes {total['mux_area']:.1f}, "
          f"inverters {total['inverter_area']:.1f} um2")

    Path(args.out).write_text("\n".join(out))
    print(f"wrote {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (NetlistError, OSError, ValueError) as error:
        print(f"FAIL register area: {error}")
        sys.exit(1)
