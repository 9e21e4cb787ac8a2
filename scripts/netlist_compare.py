#!/usr/bin/env python3
# Netlist connection compare
import argparse
import re
import sys

PIN = re.compile(r"\.\s*(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def statements(text):
    # strip comments, then split on semicolons outside escaped names
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    statement = []
    escaped = False
    for char in text:
        if escaped:
            statement.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            statement.append(char)
        elif char == ";":
            yield "".join(statement).strip()
            statement = []
        else:
            statement.append(char)
    tail = "".join(statement).strip()
    if tail and tail != "endmodule":
        raise ValueError(f"text after the last statement: {tail[:80]}")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        raise ValueError(f"{path}: {len(modules)} modules, one expected")
    ports = {}
    cells = {}
    assigns = []
    for number, statement in enumerate(statements(text)):
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        if number == 0:
            if not statement.startswith("module"):
                raise ValueError(f"{path}: first statement is not the module header")
            continue
        words = statement.split(None, 1)
        if not words:
            continue
        if words[0] in KEYWORDS:
            if words[0] in ("input", "output", "inout"):
                ports[" ".join(statement.split()[1:])] = words[0]
            elif words[0] == "assign":
                assigns.append(" ".join(statement.split()[1:]))
            continue
        head = re.match(r"(\S+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*)\)\s*$", statement, re.S)
        if not head:
            raise ValueError(f"{path}: unread statement: {' '.join(statement.split())[:120]}")
        master, name, body = head.groups()
        pins = {}
        for match in PIN.finditer(body):
            pin = match.group(1).strip()
            if pin in pins:
                raise ValueError(f"{path}: {name} connects pin {pin} twice")
            pins[pin] = " ".join(match.group(2).split())
        leftover = re.sub(PIN, "", body).replace(",", "").strip()
        if leftover:
            raise ValueError(f"{path}: unread connection of {name}: {leftover[:80]}")
        if name in cells:
            raise ValueError(f"{path}: instance {name} twice")
        cells[name] = (master, pins)
    return modules[0], ports, cells, sorted(assigns)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--show", type=int, default=5)
    args = parser.parse_args()

    try:
        first = read_netlist(args.first)
        second = read_netlist(args.second)
    except (OSError, ValueError) as error:
        print(f"FAIL netlist compare: {error}")
        return 1

    problems = []
    if first[0] != second[0]:
        problems.append(f"module {first[0]} against {second[0]}")
    if first[1] != second[1]:
        problems.append(f"ports differ ({len(first[1])} against {len(second[1])} declarations)")
    if first[3] != second[3]:
        problems.append(f"assign statements differ ({len(first[3])} against {len(second[3])})")

    def split(cells):
        logic = {name: cell for name, cell in cells.items() if cell[1]}
        return logic, len(cells) - len(logic)

    first_cells, first_bare = split(first[2])
    second_cells, second_bare = split(second[2])
    only_first = sorted(set(first_cells) - set(second_cells))
    only_second = sorted(set(second_cells) - set(first_cells))
    for name in only_first[:args.show]:
        problems.append(f"{name} only in {args.first}")
    for name in only_second[:args.show]:
        problems.append(f"{name} only in {args.second}")
    if len(only_first) + len(only_second) > 2 * args.show:
        problems.append(f"{len(only_first)} and {len(only_second)} instances in one netlist only")
    differing = 0
    for name in sorted(set(first_cells) & set(second_cells)):
        if first_cells[name] != second_cells[name]:
            differing += 1
            if differing <= args.show:
                master_a, pins_a = first_cells[name]
                master_b, pins_b = second_cells[name]
                if master_a != master_b:
                    problems.append(f"{name}: {master_a} against {master_b}")
                else:
                    pins = sorted(pin for pin in set(pins_a) | set(pins_b) if pins_a.get(pin) != pins_b.get(pin))
                    problems.append(f"{name}: pin {pins[0]} on {pins_a.get(pins[0])} against {pins_b.get(pins[0])}")
    if differing > args.show:
        problems.append(f"{differing} instances differ in all")

    print(f"netlist compare: {first[0]}, {len(first_cells)} and {len(second_cells)} connected instances, "
          f"{first_bare} and {second_bare} cells without pins set aside, {len(first[1])} port declarations")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems or not first_cells:
        if not first_cells:
            print("FAIL no connected instance was read")
        return 1
    # cells without pins (fill, decap, taps) are counted but not compared
    print(f"PASS every connected instance has the same master and connections in both netlists")
    return 0


if __name__ == "__main__":
    sys.exit(main())
