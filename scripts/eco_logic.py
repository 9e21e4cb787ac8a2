#!/usr/bin/env python3
"""Find the nets of a metal-only patch in a routed netlist, and compare register inputs by simulation."""
import argparse
import gzip
import random
import re
import sys
from pathlib import Path

WIDTH = 16384
MASK = (1 << WIDTH) - 1


# cell functions from Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            sequential = bool(re.search(r"\n\s*(ff|latch|statetable)\s*\(", body))
            outputs = {}
            inputs = []
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "output":
                    outputs[pin_name] = function.group(1) if function else None
                elif direction and direction.group(1) == "input":
                    inputs.append(pin_name)
            cells[name] = dict(sequential=sequential, outputs=outputs, inputs=inputs)
    return cells


def python_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    if expression.strip() in ("0", "1"):
        return (lambda v: 0) if expression.strip() == "0" else (lambda v: MASK)
    return eval("lambda v: (" + expression + ") & MASK")


# structural Verilog
def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    body = module.group(3)
    ports = {}
    instances = []
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            rest = statement[len(head):].strip()
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
            names = [clean(n) for n in (width.group(3) if width else rest).split(",")]
            for name in names:
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = head
                else:
                    ports[name] = head
            continue
        if head in ("wire", "reg", "supply0", "supply1"):
            continue
        if head == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            assigns.append((clean(left), clean(right)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"eco_logic: FAIL cannot read the statement '{statement[:80]}'")
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", connections):
            net = net.strip()
            if net.startswith("{"):
                bits = [clean(bit) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = clean(net)
        instances.append(dict(master=master, name=clean(name), pins=pins))
    return ports, instances, assigns


def register_name(instance):
    return instance.split("$")[0]


class Netlist:
    def __init__(self, path, cells):
        self.ports, self.instances, self.assigns = read_netlist(path)
        self.cells = cells
        self.by_name = {inst["name"]: inst for inst in self.instances}
        self.registers = {}
        for inst in self.instances:
            cell = cells.get(inst["master"])
            if cell and cell["sequential"] and "D" in inst["pins"]:
                self.registers[register_name(inst["name"])] = inst

    def evaluate(self, variables):
        """Values of every net, from register values, ports and macro outputs."""
        values = {}
        constants = {"1'b0": 0, "1'b1": MASK, "1'h0": 0, "1'h1": MASK}
        for name, direction in self.ports.items():
            if direction == "input":
                values[name] = variables.get(("port", name), 0)
        # A macro pin is an output where no cell and no input port drives its net.
        driven = set(values)
        for inst in self.instances:
            cell = self.cells.get(inst["master"])
            if cell is not None:
                driven |= {net for pin, net in inst["pins"].items() if pin in cell["outputs"]}
        driven |= {left for left, right in self.assigns}
        for inst in self.instances:
            cell = self.cells.get(inst["master"])
            if cell is None or cell["sequential"]:
                register = register_name(inst["name"])
                for pin, net in inst["pins"].items():
                    if cell is None:
                        if pin not in ("VDD", "VSS") and net not in driven:
                            values.setdefault(net, variables.get(("macro", inst["name"], pin), 0))
                    elif pin in cell["outputs"]:
                        state = variables.get(("register", register), 0)
                        values[net] = (MASK ^ state) if pin.startswith("QN") or pin == "QN" else state
        pending = []
        for inst in self.instances:
            cell = self.cells.get(inst["master"])
            if cell is not None and not cell["sequential"]:
                pending.append(inst)
        functions = {}
        progress = True
        while pending and progress:
            progress = False
            waiting = []
            for inst in pending:
                cell = self.cells[inst["master"]]
                inputs = {}
                ready = True
                for pin in cell["inputs"]:
                    net = inst["pins"].get(pin)
                    if net is None:
                        inputs[pin] = 0
                    elif net in constants:
                        inputs[pin] = constants[net]
                    elif net in values:
                        inputs[pin] = values[net]
                    else:
                        ready = False
                        break
                if not ready:
                    waiting.append(inst)
                    continue
                for pin, function in cell["outputs"].items():
                    net = inst["pins"].get(pin)
                    if net is None or function is None:
                        continue
                    key = (inst["master"], pin)
                    if key not in functions:
                        functions[key] = python_function(function)
                    values[net] = functions[key](inputs)
                progress = True
            for left, right in self.assigns:
                if left not in values and (right in values or right in constants):
                    values[left] = constants.get(right, values.get(right))
            pending = waiting
        if pending:
            raise SystemExit(f"eco_logic: FAIL {len(pending)} cells lie on a loop or an undriven net, "
                             f"such as {pending[0]['name']}")
        return values

    def register_input(self, values, register):
        inst = self.registers[register]
        net = inst["pins"]["D"]
        return values[net] if net not in ("1'b0", "1'b1") else (0 if net == "1'b0" else MASK)


# terms: conjunctions of register values, written as in the patch file
def parse_term(text):
    literals = []
    for word in text.split("&"):
        word = word.strip()
        if not word:
            continue
        literals.append((word[1:].strip(), False) if word.startswith("!") else (word, True))
    return literals


def term_value(literals, variables):
    value = MASK
    for register, positive in literals:
        state = variables[("register", register)]
        value &= state if positive else (MASK ^ state)
    return value


def make_variables(netlists, terms, seed, added=()):
    rng = random.Random(seed)
    keys = {("register", name) for name in added}
    for netlist in netlists:
        keys |= {("register", name) for name in netlist.registers}
        keys |= {("port", name) for name, direction in netlist.ports.items() if direction == "input"}
        for inst in netlist.instances:
            if inst["master"] not in netlist.cells:
                keys |= {("macro", inst["name"], pin) for pin in inst["pins"] if pin not in ("VDD", "VSS")}
    variables = {key: rng.getrandbits(WIDTH) for key in sorted(keys, key=str)}

    # Give each term's cube a share of the vectors: met, and met but for one literal.
    unique = []
    for literals in terms:
        if literals not in unique:
            unique.append(literals)
    terms = unique
    share = WIDTH // (2 * max(1, len(terms)))
    for index, literals in enumerate(terms):
        start = index * share
        for offset in range(share):
            bit = 1 << (start + offset)
            flip = rng.randrange(len(literals) + 1) if offset >= share // 2 else len(literals)
            for position, (register, positive) in enumerate(literals):
                key = ("register", register)
                if key not in variables:
                    raise SystemExit(f"eco_logic: FAIL the term names {register}, which is no register of the netlist")
                want = positive if position != flip else not positive
                variables[key] = (variables[key] | bit) if want else (variables[key] & ~bit & MASK)
    return variables


def read_patch(path):
    changes = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split(None, 2)
        if len(words) != 3 or words[1] not in ("clear", "set", "new"):
            raise SystemExit(f"eco_logic: FAIL {path}:{number}: expected 'REGISTER|port:NAME clear|set|new TERM'")
        changes.append(dict(target=words[0], action=words[1], term=parse_term(words[2]), text=words[2]))
    return changes


def find_pair(values, drivers, term, limit=2000):
    """Two driven nets, in either polarity, whose conjunction carries the term."""
    covers = []
    for net, value in values.items():
        if net not in drivers:
            continue
        for polarity, signal in (("true", value), ("complement", MASK ^ value)):
            if signal & term == term and signal != term:
                covers.append((bin(signal).count("1"), net, polarity, signal))
    covers.sort()
    covers = covers[:limit]
    mixed = None
    for first in range(len(covers)):
        for second in range(first + 1, len(covers)):
            if covers[first][3] & covers[second][3] == term:
                pair = (covers[first][1], covers[first][2]), (covers[second][1], covers[second][2])
                if covers[first][2] == covers[second][2]:
                    return pair
                mixed = mixed or pair
    return mixed


def target_pin(netlist, target):
    """The pin whose net the patch replaces: a register's D, or the input of a port's buffer."""
    if target.startswith("port:"):
        port = target[len("port:"):]
        if netlist.ports.get(port) != "output":
            return None
        for inst in netlist.instances:
            cell = netlist.cells.get(inst["master"])
            if cell and not cell["sequential"] and inst["pins"].get("Y") == port and inst["master"].startswith("BUF"):
                return inst["name"], "A", inst["pins"]["A"]
        return None
    inst = netlist.registers.get(target)
    return (inst["name"], "D", inst["pins"]["D"]) if inst else None


def command_plan(args):
    cells = read_liberty(args.liberty)
    base = Netlist(args.netlist, cells)
    changes = read_patch(args.patch)
    added = [c["target"] for c in changes if c["action"] == "new"]
    variables = make_variables([base], [c["term"] for c in changes], args.seed, added)
    values = base.evaluate(variables)
    drivers = {}
    for inst in base.instances:
        cell = cells.get(inst["master"])
        if cell and not inst["master"].startswith("ICG"):
            for pin in cell["outputs"]:
                if pin in inst["pins"]:
                    drivers[inst["pins"][pin]] = inst["name"]
    failures = 0
    gates = []
    terms = {}

    def term_source(text, term, polarity, anchor):
        """A plan input that carries the term in the given polarity, built from spares if needed."""
        entry = terms[text]
        entry["anchors"].append(anchor)
        other = "complement" if polarity == "true" else "true"
        # A spare flop has QN alone, so its output carries the complement of an added register.
        if entry.get("flop"):
            if polarity == "complement":
                return "gate:" + entry["flop"]
            if "gate_true" not in entry:
                entry["gate_true"] = f"t{len(terms)}p"
                gates.append(dict(name=entry["gate_true"], function="INV", inputs=["gate:" + entry["flop"]],
                                  output="net", anchors=entry["anchors"]))
            return "gate:" + entry["gate_true"]
        if entry[polarity] and entry[other]:
            # the mapper takes the nearest net of the polarity, or an inverter on the other's
            return "pick:" + ",".join(entry[polarity]) + "/" + ",".join(entry[other])
        if entry[polarity]:
            return "any:" + ",".join(entry[polarity])
        key = "gate_" + polarity
        if key in entry:
            return "gate:" + entry[key]
        name = f"t{len(terms)}{'n' if polarity == 'complement' else 'p'}"
        if entry["pair"]:
            (first, first_polarity), (second, second_polarity) = entry["pair"]
            if first_polarity != second_polarity:
                raise SystemExit(f"eco_logic: FAIL the term '{text}' needs nets of mixed polarity")
            both_true = first_polarity == "true"
            function = ("AND2" if both_true else "NOR2") if polarity == "true" else ("NAND2" if both_true else "OR2")
            gates.append(dict(name=name, function=function, inputs=[f"net:{first}", f"net:{second}"], output="net",
                              anchors=entry["anchors"]))
        else:
            gates.append(dict(name=name, function="INV", inputs=["any:" + ",".join(entry[other])], output="net",
                              anchors=entry["anchors"]))
        entry[key] = name
        return "gate:" + name

    def find_term(change, term):
        """Nets of the base that carry a term of base registers, or two nets together."""
        entry = dict(true=[], complement=[], pair=None, anchors=[])
        for net, value in values.items():
            if net in drivers and value == term:
                entry["true"].append(net)
            elif net in drivers and value == MASK ^ term:
                entry["complement"].append(net)
        if not entry["true"] and not entry["complement"]:
            entry["pair"] = find_pair(values, drivers, term)
            if not entry["pair"]:
                print(f"eco_logic: FAIL no net of the routed netlist, nor two nets together, carry the term of "
                      f"{change['target']}")
                return None
        found = entry["pair"] or [(n, "true") for n in entry["true"]] + [(n, "complement") for n in entry["complement"]]
        print(f"eco_logic: term of {change['target']}: {'two nets together' if entry['pair'] else f'{len(found)} nets'}"
              f" ({', '.join(f'{n} {p}' for n, p in list(found)[:4])})")
        return entry

    loads = []

    # Added registers come first: each is a spare flop loaded with its term, and the changes that
    # name it take its output. The flop lies near the pins that its output reaches.
    for change in [c for c in changes if c["action"] == "new"]:
        if change["target"] in base.registers:
            print(f"eco_logic: FAIL {change['target']} is a register of {args.netlist} already")
            failures += 1
            continue
        term = term_value(change["term"], variables)
        if term == 0 or term == MASK:
            print(f"eco_logic: FAIL the term of {change['target']} is constant over the vectors")
            failures += 1
            continue
        if change["text"] not in terms:
            entry = find_term(change, term)
            if entry is None:
                failures += 1
                continue
            terms[change["text"]] = entry
        name = f"r{len(gates)}"
        consumers = []
        source = term_source(change["text"], term, "true", None)
        terms[change["text"]]["anchors"].remove(None)
        loads.append((terms[change["text"]]["anchors"], consumers))
        gates.append(dict(name=name, function="DFFHQN", inputs=[source], output=f"register:{change['target']}",
                          anchors=consumers, alternative="", consumers=consumers, source=change["text"]))
        terms[change["target"]] = dict(true=[], complement=[], pair=None, anchors=consumers, flop=name)

    for change in [c for c in changes if c["action"] != "new"]:
        target = target_pin(base, change["target"])
        if target is None:
            print(f"eco_logic: FAIL {change['target']} is no register or buffered output of {args.netlist}")
            failures += 1
            continue
        instance, pin, data_net = target
        term = term_value(change["term"], variables)
        if term == 0 or term == MASK:
            print(f"eco_logic: FAIL the term of {change['target']} is constant over the vectors")
            failures += 1
            continue
        if change["text"] not in terms:
            if any(register in added for register, positive in change["term"]):
                print(f"eco_logic: FAIL the term of {change['target']} must be an added register alone")
                failures += 1
                continue
            entry = find_term(change, term)
            if entry is None:
                failures += 1
                continue
            terms[change["text"]] = entry
        anchor = f"{instance}/{pin}"
        if change["action"] == "clear":
            source = term_source(change["text"], term, "complement", anchor)
            function = "AND2"
        else:
            source = term_source(change["text"], term, "true", anchor)
            function = "OR2"
        gate = dict(name=f"g{len(gates)}", function=function, inputs=[f"net:{data_net}", source],
                    output=f"pin:{anchor}", anchors=[anchor], alternative="")

        # De Morgan's form on the complements, where nets carry them: NOR2 for AND2, NAND2 for OR2
        entry = terms[change["text"]]
        data_complement = [net for net, value in values.items()
                           if net in drivers and value == MASK ^ values.get(data_net, -1)]
        other = entry["true"] if change["action"] == "clear" else entry["complement"]
        if data_complement and other:
            gate["alternative"] = (f"{'NOR2' if function == 'AND2' else 'NAND2'} any:{','.join(data_complement)} "
                                   f"any:{','.join(other)}")
        gates.append(gate)

    # The source of an added register lies near the pins that the register reaches.
    for anchors, consumers in loads:
        anchors.extend(consumers)

    # an added register that no change reads would float
    for gate in gates:
        if gate["function"] == "DFFHQN" and not gate["consumers"]:
            print(f"eco_logic: FAIL no change reads the added register {gate['output'][len('register:'):]}")
            failures += 1

    with open(args.out, "w") as out:
        out.write("# gate function inputs -> output ; anchors | alternative function and inputs "
                  "(generated by scripts/eco_logic.py plan)\n")
        for gate in gates:
            out.write(f"gate {gate['name']} {gate['function']} {' '.join(gate['inputs'])} -> {gate['output']} ; "
                      f"{' '.join(sorted(set(gate['anchors'])))} | {gate.get('alternative', '')}\n")
    if failures:
        print(f"eco_logic: {failures} changes FAILED")
        return 1
    print(f"eco_logic: {len(gates)} gates for {len(changes)} changes in {args.out}")
    return 0


def command_compare(args):
    cells = read_liberty(args.liberty)
    final = Netlist(args.netlist, cells)
    reference = Netlist(args.reference, cells)
    changes = read_patch(args.patch)
    if args.registers:
        for line in Path(args.registers).read_text().splitlines():
            words = line.split()
            if len(words) == 2 and words[1] in final.registers:
                final.registers[words[0]] = final.registers.pop(words[1])
                final.registers[words[0]]["name"] = words[0]
    added = [c["target"] for c in changes if c["action"] == "new"]
    variables = make_variables([final, reference], [c["term"] for c in changes], args.seed, added)
    for hold in args.hold:
        name, value = hold.split("=")
        variables[("port", name)] = MASK if value == "1" else 0
    final_values = final.evaluate(variables)
    reference_values = reference.evaluate(variables)
    common = sorted(set(final.registers) & set(reference.registers))
    only_reference = sorted(set(reference.registers) - set(final.registers))
    differ = [name for name in common
              if final.register_input(final_values, name) != reference.register_input(reference_values, name)]
    outputs = sorted(name for name, direction in reference.ports.items()
                     if direction == "output" and not any(re.fullmatch(p.replace("*", ".*"), name) for p in args.inserted))
    port_differ = [name for name in outputs
                   if name not in final_values or name not in reference_values
                   or final_values[name] != reference_values[name]]
    print(f"eco_logic: {len(common)} registers and {len(outputs)} outputs compared over {WIDTH} vectors; "
          f"{len(differ)} registers and {len(port_differ)} outputs differ; "
          f"{len(only_reference)} registers only in the reference")
    for name in differ:
        print(f"eco_logic: FAIL {name} takes another input than in the reference")
    for name in port_differ[:10]:
        print(f"eco_logic: FAIL output {name} differs from the reference")
    for name in only_reference[:10]:
        print(f"eco_logic: note: {name} is only in the reference")
    unmet = [change["target"] for change in changes if term_value(change["term"], variables) == 0]
    if unmet:
        print(f"eco_logic: FAIL terms never met over the vectors: {' '.join(unmet)}")
    changed = [change for change in changes if not change["target"].startswith("port:")]
    for change in changed:
        if change["target"] not in common:
            print(f"eco_logic: FAIL {change['target']} is missing from one netlist")
            unmet.append(change["target"])
    failed = bool(differ or port_differ or unmet)
    print(f"eco_logic: compare {'FAILED' if failed else 'passed'}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["plan", "compare"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", help="compare: the patched copy's synthesized netlist")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--hold", action="append", default=[], help="compare: PORT=0|1 held in functional mode")
    parser.add_argument("--inserted", action="append", default=[], help="compare: outputs added by layout, not compared")
    parser.add_argument("--registers", help="compare: lines 'REGISTER SPARE' naming the spare flop that holds an added register")
    args = parser.parse_args()
    return command_plan(args) if args.command == "plan" else command_compare(args)


if __name__ == "__main__":
    sys.exit(main())
