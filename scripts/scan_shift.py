#!/usr/bin/env python3
"""Scan shift simulation of a level's chains"""

import argparse
import hashlib
import json
import math
import random
import re
import sys
from pathlib import Path

LEVEL_TOPS = {"lane": "eri_lane", "top": "eri_top"}
LANE_ENTRY = re.compile(r"^(u_lane\d+):chain(\d+)$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
HELD_HIGH = {"test_mode", "scan_en", "rst_n", "trst_n"}
CLOCKS = ("clk", "tck")
PERIOD_NS = 10.0
RANDOM_MARGIN = 40
FLUSH_MARGIN = 8
PEEKS = 16


class CheckError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# ---------------------------------------------------------------- chain files

def read_chains(path):
    """Return chains as dicts with index, scan_in, scan_out, length, inversions and entries."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no chain file {path}")
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "chain":
            if len(fields) != 6 or not all(re.fullmatch(r"\d+", f) for f in (fields[1], fields[4], fields[5])):
                raise CheckError(f"{path}:{number}: cannot parse chain line: {line}")
            chains.append({"index": int(fields[1]), "scan_in": fields[2], "scan_out": fields[3],
                           "length": int(fields[4]), "inversions": int(fields[5]), "entries": []})
        elif line.startswith(" ") and len(fields) == 1 and chains:
            chains[-1]["entries"].append(unescape(fields[0]))
        else:
            raise CheckError(f"{path}:{number}: cannot parse line: {line}")
    if not chains:
        raise CheckError(f"{path}: no chain")
    for chain in chains:
        if not chain["entries"]:
            raise CheckError(f"{path}: chain {chain['index']} lists no flop")
    indices = [chain["index"] for chain in chains]
    if sorted(indices) != list(range(len(chains))):
        raise CheckError(f"{path}: chain indices are not 0 to {len(chains) - 1}")
    return chains


def port_bit(text):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", text)
    return (match.group(1), int(match.group(2))) if match else (text, None)


# ---------------------------------------------------------------- netlists

def normalize_net(text):
    text = text.strip()
    if text.startswith("\\"):
        match = re.match(r"\\(\S+)\s*(\[\d+\])?$", text)
        if not match:
            raise CheckError(f"cannot parse net {text!r}")
        return match.group(1) + (match.group(2) or "")
    return text


def split_concat(text):
    text = text.strip()
    if text.startswith("{"):
        return [normalize_net(part) for part in text[1:-1].split(",")]
    return [normalize_net(text)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.aliases = {}

    def input_bits(self):
        bits = set()
        for name, (direction, width) in self.ports.items():
            if direction != "input":
                continue
            if width is None:
                bits.add(name)
            else:
                bits.update(f"{name}[{bit}]" for bit in range(width[1], width[0] + 1))
        return bits


def read_netlist(path, modules):
    """Add the file's modules; return their names and the sha256 of the bytes read."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no netlist {path}")
    data = path.read_bytes()
    text = data.decode()
    found = set()
    for body in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.S | re.M):
        module = Module(body.group(1))
        statements = body.group(2).split(";")
        for statement in statements[1:]:
            statement = statement.strip()
            if not statement:
                continue
            match = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)$", statement)
            if match:
                width = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
                module.ports[unescape(match.group(4).lstrip("\\"))] = (match.group(1), width)
                continue
            if statement.startswith("wire "):
                continue
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if match:
                module.aliases[normalize_net(match.group(1))] = normalize_net(match.group(2))
                continue
            match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise CheckError(f"{path}: cannot parse statement: {statement[:120]}")
            pins = {pin: net for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3))}
            name = match.group(2).lstrip("\\")
            module.instances[name] = (match.group(1), pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net.strip() and not net.strip().startswith("{"):
                    module.drivers[normalize_net(net)] = (name, pin)
        modules[module.name] = module
        found.add(module.name)
    if not found:
        raise CheckError(f"{path}: no module")
    return found, hashlib.sha256(data).hexdigest()


def netlist_role(path, defined):
    """The level whose top module a netlist file holds."""
    roles = [level for level, top in LEVEL_TOPS.items() if top in defined]
    if len(roles) != 1:
        raise CheckError(f"{path}: holds {' and '.join(roles) or 'neither level'}, expected one of eri_lane and eri_top")
    return roles[0]


def master_kind(master):
    if re.match(r"(BUF|HB\d|CKBUF)", master):
        return "buffer"
    if re.match(r"(INV|CKINV)", master):
        return "inverter"
    if master.startswith("ICG"):
        return "gate"
    if re.match(r"D(LL|HL)", master):
        return "latch"
    return "other"


def trace_clock(module, net):
    """Follow a clock net back to a port of the module: (port, inversions, gated)."""
    inversions = 0
    gated = False
    for _ in range(256):
        if net in module.ports and module.ports[net][0] == "input":
            return net, inversions, gated
        if net in module.aliases:
            net = module.aliases[net]
            continue
        if net not in module.drivers:
            raise CheckError(f"{module.name}: clock net {net} has no driver that can be traced")
        name, _pin = module.drivers[net]
        master, pins = module.instances[name]
        kind = master_kind(master)
        if kind == "buffer":
            net = normalize_net(pins["A"])
        elif kind == "inverter":
            net = normalize_net(pins["A"])
            inversions += 1
        elif kind == "gate":
            net = normalize_net(pins["CLK"])
            gated = True
        else:
            raise CheckError(f"{module.name}: clock net {net} is driven by {name} ({master})")
    raise CheckError(f"{module.name}: clock trace from {net} does not end")


def trace_latch(module, net):
    """Follow a scan net back through buffers: the lockup latch that drives it, or None."""
    for _ in range(256):
        if net in module.aliases:
            net = module.aliases[net]
            continue
        if net not in module.drivers:
            return None
        name, _pin = module.drivers[net]
        master, pins = module.instances[name]
        kind = master_kind(master)
        if kind == "buffer":
            net = normalize_net(pins["A"])
        elif kind == "latch":
            clock, inversions, _gated = trace_clock(module, normalize_net(pins["CLK"]))
            open_low = master.startswith("DLL") != (inversions % 2 == 1)
            return {"name": name, "master": master, "clock": clock, "open_low": open_low}
        else:
            return None
    return None


def lane_pin_bits(instance_pins, pin, width):
    if pin not in instance_pins:
        raise CheckError(f"lane instance has no {pin} connection")
    bits = split_concat(instance_pins[pin])
    if len(bits) != width:
        raise CheckError(f"lane pin {pin} has {len(bits)} bits, expected {width}")
    return list(reversed(bits))


# ---------------------------------------------------------------- chain model

def flop_element(module, name, partition, prefix):
    if name not in module.instances:
        raise CheckError(f"{module.name}: chain flop {name} is not in the netlist")
    master, pins = module.instances[name]
    if not master.startswith(("SDFH", "SDFL")):
        raise CheckError(f"{module.name}: chain flop {name} is a {master}, not a scan flop")
    clock, inversions, gated = trace_clock(module, normalize_net(pins["CLK"]))
    falling = master.startswith("SDFL") != (inversions % 2 == 1)
    return {"name": name, "path": prefix + [name], "master": master, "clock": clock, "partition": partition,
            "edge": "fall" if falling else "rise", "gated": gated, "si": normalize_net(pins["SI"])}


def build_elements(level, chains, lane_chains, modules):
    top = modules[LEVEL_TOPS[level]]
    lane_module = modules.get("eri_lane")
    for chain in chains:
        elements = []
        for entry in chain["entries"]:
            match = LANE_ENTRY.match(entry)
            if level == "lane" or not match:
                elements.append(flop_element(top, entry, level, []))
                continue
            instance, lane_index = match.group(1), int(match.group(2))
            if lane_chains is None or lane_module is None:
                raise CheckError("a top chain runs through a lane, but the lane's chains or netlist are missing")
            if instance not in top.instances:
                raise CheckError(f"{top.name}: no lane instance {instance}")
            lane_chain = lane_chains[lane_index]
            _master, lane_pins = top.instances[instance]
            clock_net = normalize_net(lane_pins["clk"])
            clock, inversions, _gated = trace_clock(top, clock_net)
            if inversions % 2:
                raise CheckError(f"{instance}: clk arrives inverted")
            for position, name in enumerate(lane_chain["entries"]):
                element = flop_element(lane_module, name, instance, [instance])
                if element["clock"] != "clk":
                    raise CheckError(f"{instance}: lane flop {name} is clocked from {element['clock']}")
                element["clock"] = clock
                if position == 0:
                    element["lane_entry"] = (instance, lane_chain)
                elements.append(element)
            elements[-1]["lane_exit"] = (instance, lane_chain)
        chain["elements"] = elements
        file_length = chain["length"]
        if len(elements) != file_length:
            raise CheckError(f"chain {chain['index']}: the file gives {file_length} flops but lists {len(elements)}")


def capture_times(elements):
    """Capture time of bit 0 at each element, with rising edges at k + 1/4 and falling at k + 3/4."""
    times = []
    now = 0.0
    for element in elements:
        phase = 0.25 if element["edge"] == "rise" else 0.75
        time = math.floor(now) + phase
        if time <= now:
            time += 1.0
        times.append(time)
        now = time
    return times


def crossings(level, chain, modules):
    """Every clock or partition crossing of a chain, with the latch in front of its far side."""
    if level != "top":
        return []
    top = modules["eri_top"]
    lane_module = modules.get("eri_lane")
    found = []
    elements = chain["elements"]
    for position in range(1, len(elements) + 1):
        before = elements[position - 1]
        if position == len(elements):
            if before["partition"] == "top":
                continue
            latch = trace_latch(top, chain["scan_out"])
            found.append({"from": f"{before['partition']} {before['clock']}", "to": f"{chain['scan_out']} pin",
                          "clock": before["clock"], "latch": latch})
            continue
        after = elements[position]
        if before["clock"] == after["clock"] and before["partition"] == after["partition"]:
            continue
        if "lane_entry" in after:
            instance, lane_chain = after["lane_entry"]
            _master, pins = top.instances[instance]
            width = top_lane_width(lane_module)
            _name, bit = port_bit(lane_chain["scan_in"])
            net = lane_pin_bits(pins, "scan_in", width)[bit]
            latch = trace_latch(top, net)
        else:
            module = top if after["partition"] == "top" else lane_module
            latch = trace_latch(module, after["si"])
        found.append({"from": f"{before['partition']} {before['clock']}",
                      "to": f"{after['partition']} {after['clock']}", "clock": before["clock"], "latch": latch})
    return found


def top_lane_width(lane_module):
    _direction, width = lane_module.ports["scan_in"]
    return width[0] - width[1] + 1


# ---------------------------------------------------------------- testbench

def stimulus(chain_count, length, seed):
    generator = random.Random(seed)
    return [[generator.randint(0, 1) for _ in range(length)] for _ in range(chain_count)]


def write_testbench(out, top, chains, plan):
    ports = top.ports
    lines = ["// Scan shift testbench, generated from the chain file", "", "`timescale 1ns/1ps", "",
             "module scan_shift_tb;", ""]
    lines.append(f"  localparam int CYCLES = {plan['cycles']};")
    lines.append(f"  localparam int PEEK_FIRST = {plan['peek_first']};")
    lines.append(f"  localparam int PEEK_LAST = {plan['peek_last']};")
    lines.append(f"  localparam real PERIOD = {PERIOD_NS};")
    lines.append("")
    connections = []
    scan_in_width = None
    for name, (direction, width) in sorted(ports.items()):
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        if direction == "input":
            value = "1'b1" if name in HELD_HIGH else ("'0" if width else "1'b0")
            lines.append(f"  logic {declared}{name} = {value};")
        else:
            lines.append(f"  wire {declared}{name};")
        connections.append(f"    .{name}({name})")
        if name == "scan_in":
            scan_in_width = width[0] - width[1] + 1
    for clock in CLOCKS:
        if clock in ports and ports[clock][0] != "input":
            raise CheckError(f"{top.name}: {clock} is not an input")
    if "clk" not in ports or "scan_in" not in ports or "scan_out" not in ports:
        raise CheckError(f"{top.name}: clk, scan_in or scan_out is missing")
    lines += ["", f"  logic [{scan_in_width - 1}:0] stimulus [0:CYCLES-1];", "  integer out_file;",
              "  integer state_file;", ""]
    lines.append(f"  {top.name} dut (")
    lines.append(",\n".join(connections))
    lines += ["  );", ""]

    # flop states, one line per chain in chain order
    lines.append("  task automatic dump_state(input int cycle);")
    lines.append('    $fdisplay(state_file, "cycle %0d", cycle);')
    for chain in chains:
        references = ", ".join("dut." + ".".join(verilog_name(part) for part in element["path"]) + ".QN"
                               for element in chain["elements"])
        lines.append(f'    $fdisplay(state_file, "%b", {{{references}}});')
    lines += ["  endtask", ""]

    lines += [
        "  initial begin",
        f'    $readmemb("{out}/stimulus.mem", stimulus);',
        f'    out_file = $fopen("{out}/scan_out.txt", "w");',
        f'    state_file = $fopen("{out}/state.txt", "w");',
        "    if (out_file == 0 || state_file == 0) $fatal(1, \"scan shift: cannot open the output files\");",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        '      $fdisplay(out_file, "%b", scan_out);',
        "      if (cycle >= PEEK_FIRST && cycle <= PEEK_LAST) dump_state(cycle);",
        "      scan_in = stimulus[cycle];",
        "      if (cycle % 100 == 0) $display(\"scan shift: cycle %0d of %0d\", cycle, CYCLES);",
        "      #(PERIOD / 4);",
        "      clk = 1'b1;" + (" tck = 1'b1;" if "tck" in ports else ""),
        "      #(PERIOD / 2);",
        "      clk = 1'b0;" + (" tck = 1'b0;" if "tck" in ports else ""),
        "      #(PERIOD / 4);",
        "    end",
        '    $fdisplay(out_file, "%b", scan_out);',
        "    $fclose(out_file);",
        "    $fclose(state_file);",
        '    $display("scan shift: %0d cycles shifted", CYCLES);',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    (out / "scan_shift_tb.sv").write_text("\n".join(lines) + "\n")
    return scan_in_width


def prepare(args):
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    modules = {}
    print(f"scan shift: reading {args.chains}")
    chains = read_chains(args.chains)
    lane_chains = read_chains(args.lane_chains) if args.level == "top" else None
    netlists = []
    for netlist in args.netlist:
        print(f"scan shift: reading {netlist}")
        defined, digest = read_netlist(netlist, modules)
        role = netlist_role(netlist, defined)
        if role in (entry["role"] for entry in netlists):
            raise CheckError(f"two {role} netlists given")
        netlists.append({"role": role, "path": netlist, "sha256": digest})
        print(f"scan shift: {role} netlist sha256 {digest}")
    top_name = LEVEL_TOPS[args.level]
    if top_name not in modules:
        raise CheckError(f"no module {top_name} in {' '.join(args.netlist)}")
    if args.level == "top" and "eri_lane" not in modules:
        raise CheckError("the top needs the lane netlist too")
    top = modules[top_name]
    direction, width = top.ports.get("scan_in", (None, None))
    if width is None or width[0] + 1 != len(chains):
        raise CheckError(f"{top_name} has {width[0] + 1 if width else 0} scan inputs, the chain file {len(chains)} chains")

    build_elements(args.level, chains, lane_chains, modules)

    # stimulus: a random load longer than every chain, then a 0011 flush
    longest = max(chain["length"] for chain in chains)
    random_cycles = longest + RANDOM_MARGIN
    flush_cycles = longest + FLUSH_MARGIN
    cycles = random_cycles + flush_cycles
    bits = stimulus(len(chains), random_cycles, args.seed)
    flush = [0, 0, 1, 1]
    plan = {"level": args.level, "netlists": netlists, "cycles": cycles, "random": random_cycles, "peek_first": random_cycles - PEEKS + 1,
            "peek_last": random_cycles, "chains": []}
    words = [[0] * (top.ports["scan_in"][1][0] + 1) for _ in range(cycles)]
    crossing_lines = []
    for chain in chains:
        pattern = bits[chain["index"]] + [flush[k % 4] for k in range(flush_cycles)]
        name, scan_in_bit = port_bit(chain["scan_in"])
        if name != "scan_in":
            raise CheckError(f"chain {chain['index']}: scan input {chain['scan_in']} is not a scan_in bit")
        for cycle in range(cycles):
            words[cycle][scan_in_bit] = pattern[cycle]
        times = capture_times(chain["elements"])
        shift = math.ceil(times[-1])
        found = crossings(args.level, chain, modules)
        # A lockup latch takes the launching clock and is open while it is low.
        for crossing in found:
            latch = crossing["latch"]
            if latch is None:
                text = "NO LATCH"
            else:
                text = (f"{latch['name']} ({latch['master']}, open while {latch['clock']} is "
                        f"{'low' if latch['open_low'] else 'high'})")
                if latch["clock"] != crossing["clock"] or not latch["open_low"]:
                    text += " WRONG CLOCK OR PHASE"
                    crossing["latch"] = None
            crossing_lines.append(f"chain {chain['index']}: {crossing['from']} -> {crossing['to']}: {text}")
        clocks = {}
        for element in chain["elements"]:
            key = f"{element['clock']} {element['edge']}"
            clocks[key] = clocks.get(key, 0) + 1
        plan["chains"].append({
            "index": chain["index"], "scan_in": chain["scan_in"], "scan_out": chain["scan_out"],
            "length": chain["length"], "inversions": chain["inversions"], "shift": shift,
            "pattern": pattern, "clocks": clocks,
            "crossings": [{"from": c["from"], "to": c["to"], "latch": c["latch"]["name"] if c["latch"] else None}
                          for c in found],
            "flops": [{"name": ".".join(e["path"]), "time": t, "master": e["master"], "clock": e["clock"],
                       "edge": e["edge"], "partition": e["partition"]} for e, t in zip(chain["elements"], times)],
        })

    write_testbench(out, top, chains, plan)
    with open(out / "stimulus.mem", "w") as memory:
        for word in words:
            memory.write("".join(str(bit) for bit in reversed(word)) + "\n")
    (out / "plan.json").write_text(json.dumps(plan))
    (out / "crossings.txt").write_text("\n".join(crossing_lines) + ("\n" if crossing_lines else ""))
    flops = sum(chain["length"] for chain in chains)
    edges = {}
    for entry in plan["chains"]:
        for key, count in entry["clocks"].items():
            edges[key] = edges.get(key, 0) + count
    print(f"scan shift: {len(chains)} chains, {flops} flops ({', '.join(f'{n} on {k}' for k, n in sorted(edges.items()))})")
    print(f"scan shift: {len(crossing_lines)} crossings, listed in {out / 'crossings.txt'}")
    print(f"scan shift: testbench {out / 'scan_shift_tb.sv'}, {cycles} cycles")


# ---------------------------------------------------------------- results

def read_lines(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no simulation output {path}")
    return [line.strip() for line in path.read_text().splitlines() if line.strip()]


def measure(samples, pattern, inverted):
    """Smallest delay at which the output shows the pattern, with the parity it shows it in."""
    for delay in range(len(samples)):
        overlap = len(samples) - delay
        if overlap < 16:
            break
        for parity in (inverted, 1 - inverted):
            expected = [str(bit ^ parity) for bit in pattern[:overlap]]
            if samples[delay:delay + overlap] == expected:
                return delay, parity
    return None, None


def check(args):
    out = Path(args.out)
    if not (out / "plan.json").is_file():
        raise CheckError(f"no {out / 'plan.json'}; run the prepare step first")
    plan = json.loads((out / "plan.json").read_text())
    samples = read_lines(out / "scan_out.txt")
    if len(samples) != plan["cycles"] + 1:
        raise CheckError(f"scan_out.txt has {len(samples)} samples, expected {plan['cycles'] + 1}")
    width = len(samples[0])

    # states at the peek cycles
    states = {}
    cycle = None
    for line in read_lines(out / "state.txt"):
        if line.startswith("cycle "):
            cycle = int(line.split()[1])
            states[cycle] = []
        elif cycle is not None:
            states[cycle].append(line)
    expected_peeks = list(range(plan["peek_first"], plan["peek_last"] + 1))
    if sorted(states) != expected_peeks:
        raise CheckError(f"state.txt holds cycles {sorted(states)}, expected {expected_peeks}")

    failures = 0
    report = []
    report.append(f"{'chain':>5} {'scan_in':>12} {'scan_out':>12} {'flops':>5} {'expected':>8} {'measured':>8} "
                  f"{'parity':>6} {'X':>4} {'states':>6}  result")
    for entry in plan["chains"]:
        _name, in_bit = port_bit(entry["scan_in"])
        _name, out_bit = port_bit(entry["scan_out"])
        column = [sample[width - 1 - out_bit] for sample in samples]
        pattern = entry["pattern"]
        inverted = entry["inversions"] % 2
        delay, parity = measure(column, pattern, inverted)
        unknown = sum(1 for value in column[entry["shift"]:] if value not in "01")

        # every flop against the pattern at each peek cycle
        wrong = []
        for peek in expected_peeks:
            row = states[peek][entry["index"]]
            if len(row) != len(entry["flops"]):
                raise CheckError(f"chain {entry['index']}: {len(row)} states at cycle {peek}, expected {len(entry['flops'])}")
            for position, flop in enumerate(entry["flops"]):
                bit = math.floor(peek - flop["time"])
                want = str(pattern[bit] ^ ((position + 1) % 2))
                if row[position] != want and flop["name"] not in wrong:
                    wrong.append(flop["name"])
        problems = []
        if delay is None:
            problems.append("pattern not found on scan_out")
        else:
            if delay != entry["shift"]:
                problems.append(f"shifts in {delay} cycles, expected {entry['shift']}")
            if parity != inverted:
                problems.append("inverted" if parity else "not inverted")
        if unknown:
            problems.append(f"{unknown} X samples after load")
        if wrong:
            problems.append(f"{len(wrong)} flops hold wrong data (first {wrong[0]})")
        if any(crossing["latch"] is None for crossing in entry["crossings"]):
            problems.append("crossing without a proper lockup latch")
        if problems:
            failures += 1
        report.append(f"{entry['index']:>5} {entry['scan_in']:>12} {entry['scan_out']:>12} {entry['length']:>5} "
                      f"{entry['shift']:>8} {delay if delay is not None else '-':>8} "
                      f"{'inv' if parity else ('-' if parity is None else 'pos'):>6} {unknown:>4} "
                      f"{len(wrong):>6}  {'FAIL: ' + '; '.join(problems) if problems else 'pass'}")
    (out / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    total = len(plan["chains"])
    print(f"scan shift: {total - failures} passed, {failures} failed")
    if failures == 0:
        write_handoff(out / "scan_chains.txt", plan)
    return failures == 0


def write_handoff(path, plan):
    """Chain definitions for pattern generation, written only once every chain has shifted."""
    lines = [f"# Scan chains of {LEVEL_TOPS[plan['level']]}, generated by the scan shift script from",
             f"# {' '.join(entry['path'] for entry in plan['netlists'])} after every chain shifted correctly in simulation."]
    lines += [f"# netlist {entry['role']} sha256 {entry['sha256']} {entry['path']}" for entry in plan["netlists"]]
    lines += ["# Shift with test_mode and scan_en high, clk and tck running in phase, rst_n and trst_n high.",
              "# Scan cells have only QN, so each cell inverts; 'shift' counts the cycles from scan_in to",
              "# scan_out. Lockup latches are listed after the cell that launches into them.",
              f"chains {len(plan['chains'])}"]
    for entry in plan["chains"]:
        latches = {crossing["latch"] for crossing in entry["crossings"]}
        lines.append(f"chain {entry['index']} scan_in {entry['scan_in']} scan_out {entry['scan_out']} "
                     f"cells {entry['length']} shift {entry['shift']} "
                     f"output {'inverted' if entry['inversions'] % 2 else 'true'} lockups {len(latches)}")
        crossing_at = {}
        for crossing in entry["crossings"]:
            crossing_at.setdefault(crossing["from"], []).append(crossing)
        previous = None
        for position, flop in enumerate(entry["flops"]):
            key = f"{flop['partition']} {flop['clock']}"
            if previous is not None and key != previous[0]:
                for crossing in crossing_at.get(previous[0], []):
                    if crossing["to"] == key and crossing["latch"]:
                        lines.append(f"  lockup {crossing['latch']}")
            lines.append(f"  {position} {flop['name']} {flop['master']} {flop['clock']} {flop['edge']}")
            previous = (key, flop)
        for crossing in entry["crossings"]:
            if crossing["to"].endswith(" pin") and crossing["latch"]:
                lines.append(f"  lockup {crossing['latch']}")
    path.write_text("\n".join(lines) + "\n")
    print(f"scan shift: chain definitions written to {path}")


# ---------------------------------------------------------------- faults for the self-test

def drop_flop(args):
    """Copy a chain file with one flop left out and the counts lowered to match."""
    lines = Path(args.chains).read_text().splitlines()
    chain_line = None
    seen = -1
    for number, line in enumerate(lines):
        if line.startswith("chain ") and int(line.split()[1]) == args.chain:
            chain_line = number
            seen = 0
        elif chain_line is not None and line.startswith(" ") and seen >= 0:
            if seen == args.position:
                fields = lines[chain_line].split()
                fields[4] = str(int(fields[4]) - 1)
                fields[5] = str(int(fields[5]) - 1)
                lines[chain_line] = " ".join(fields)
                print(f"scan shift fault: chain {args.chain} without {line.strip()}")
                del lines[number]
                Path(args.output).write_text("\n".join(lines) + "\n")
                return True
            seen += 1
        elif chain_line is not None and line.startswith("chain "):
            break
    raise CheckError(f"chain {args.chain} has no flop {args.position}")


def swap_flops(args):
    """Copy a netlist with two flops of one chain exchanging their instance names."""
    chains = read_chains(args.chains)
    entries = chains[args.chain]["entries"]
    first, second = entries[args.position], entries[args.position + args.distance]
    text = Path(args.netlist).read_text()
    names = [f" {verilog_name(first)} (", f" {verilog_name(second)} ("]
    for name in names:
        if text.count(name) != 1:
            raise CheckError(f"{args.netlist}: instance {name.strip()} found {text.count(name)} times")
    text = text.replace(names[0], " \0 (").replace(names[1], names[0]).replace(" \0 (", names[1])
    Path(args.output).write_text(text)
    print(f"scan shift fault: {first} and {second} of chain {args.chain} swapped")
    return True


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("--level", choices=sorted(LEVEL_TOPS), required=True)
    step.add_argument("--chains", required=True)
    step.add_argument("--lane-chains")
    step.add_argument("--netlist", action="append", required=True)
    step.add_argument("--seed", type=int, default=1)
    step.add_argument("--out", required=True)
    step = commands.add_parser("check")
    step.add_argument("--out", required=True)
    step = commands.add_parser("drop-flop")
    step.add_argument("--chains", required=True)
    step.add_argument("--chain", type=int, required=True)
    step.add_argument("--position", type=int, required=True)
    step.add_argument("--output", required=True)
    step = commands.add_parser("swap-flops")
    step.add_argument("--chains", required=True)
    step.add_argument("--netlist", required=True)
    step.add_argument("--chain", type=int, required=True)
    step.add_argument("--position", type=int, required=True)
    step.add_argument("--distance", type=int, default=1)
    step.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        if args.command == "prepare":
            if args.level == "top" and not args.lane_chains:
                raise CheckError("the top needs --lane-chains")
            prepare(args)
            ok = True
        elif args.command == "check":
            ok = check(args)
        elif args.command == "drop-flop":
            ok = drop_flop(args)
        else:
            ok = swap_flops(args)
    except CheckError as error:
        print(f"scan shift: FAIL: {error}")
        sys.exit(1)
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
