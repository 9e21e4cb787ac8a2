#!/usr/bin/env python3
"""Timing view comparison"""

import argparse
import bisect
import re
import sys

DELAY_TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}();:,]|[^\s{}();:,"]+', re.S)


def fail(message):
    print(f"FAIL compare views: {message}")
    sys.exit(1)


# parse a Liberty file into nested groups of (name, arguments, attributes, children)
def parse(path):
    with open(path) as file:
        text = file.read().replace("\\\n", " ")
    tokens = [t for t in TOKEN.findall(text) if not t.startswith("/*")]
    position = 0

    def group(name, arguments):
        nonlocal position
        node = {"name": name, "args": arguments, "attrs": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            word = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                while tokens[position] != ";":
                    position += 1
                position += 1
                node["attrs"][word] = value.strip('"')
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                arguments = [t.strip('"') for t in tokens[position + 1:end] if t != ","]
                position = end + 1
                if tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(word, arguments))
                else:
                    if tokens[position] == ";":
                        position += 1
                    node["attrs"].setdefault(word, arguments)
            else:
                fail(f"{path}: unread token {word!r} near token {position}")
        if name != "file":
            fail(f"{path}: group {name} is not closed")
        return node

    try:
        root = group("file", [])
    except (IndexError, ValueError):
        fail(f"{path}: the file ends inside a group or statement")
    libraries = [g for g in root["groups"] if g["name"] == "library"]
    if len(libraries) != 1:
        fail(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(v) for v in text.replace('"', " ").replace(",", " ").split()]


# a table as its two indices and rows, taking the template's indices where it gives none
def table(node, templates):
    template = templates.get(node["args"][0] if node["args"] else "", {})
    index_1 = numbers(" ".join(node["attrs"].get("index_1", template.get("index_1", ["0"]))))
    index_2 = numbers(" ".join(node["attrs"].get("index_2", template.get("index_2", ["0"]))))
    flat = numbers(" ".join(node["attrs"]["values"]))
    if len(index_1) * len(index_2) != len(flat):
        if len(flat) == len(index_1):
            index_1, index_2 = [0.0], index_1
        else:
            fail(f"table {node['name']} has {len(flat)} values for {len(index_1)}x{len(index_2)} indices")
    rows = [flat[i * len(index_2):(i + 1) * len(index_2)] for i in range(len(index_1))]
    return index_1, index_2, rows


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    i = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return i, i + 1, (value - axis[i]) / (axis[i + 1] - axis[i])


def lookup(grid, x, y):
    index_1, index_2, rows = grid
    i0, i1, fx = interpolate(index_1, x)
    j0, j1, fy = interpolate(index_2, y)
    low = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * fy
    high = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * fy
    return low + (high - low) * fx


# largest signed change of a table, read at the old table's points, with its point and values
def table_change(old, new):
    worst = (0.0, old[0][0], old[1][0], old[2][0][0], lookup(new, old[0][0], old[1][0]))
    for i, x in enumerate(old[0]):
        for j, y in enumerate(old[1]):
            value = lookup(new, x, y)
            if abs(value - old[2][i][j]) > abs(worst[0]):
                worst = (value - old[2][i][j], x, y, old[2][i][j], value)
    return worst


# timing arcs and pin capacitances of a view
def view(path):
    library = parse(path)
    templates = {g["args"][0]: g["attrs"] for g in library["groups"] if g["name"].endswith("template")}
    cells = [g for g in library["groups"] if g["name"] == "cell"]
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cells")
    arcs, caps = {}, {}

    def pins(node):
        for group in node["groups"]:
            if group["name"] == "bus":
                yield from pins(group)
            elif group["name"] == "pin":
                yield group

    for pin in pins(cells[0]):
        name = pin["args"][0]
        if "capacitance" in pin["attrs"]:
            caps[name] = float(pin["attrs"]["capacitance"])
        seen = {}
        for timing in (g for g in pin["groups"] if g["name"] == "timing"):
            attrs = timing["attrs"]
            key = (name, attrs.get("related_pin", ""), attrs.get("timing_type", ""), attrs.get("timing_sense", ""),
                   "early" if "sdf_cond" in attrs else "late")
            seen[key] = seen.get(key, 0) + 1
            key = key + (seen[key],)
            arcs[key] = {g["name"]: table(g, templates) for g in timing["groups"] if g["name"] in DELAY_TABLES}
    if not arcs or not caps:
        fail(f"{path}: {len(arcs)} arcs and {len(caps)} pin capacitances")
    return arcs, caps


def main():
    parser = argparse.ArgumentParser(description="compare two sets of timing views, corner by corner")
    parser.add_argument("--old", required=True, help="folder of the old views")
    parser.add_argument("--new", required=True, help="folder of the new views")
    parser.add_argument("--cell", default="eri_lane")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--limit", type=float, default=1.0, help="change of an arc that is counted (ps)")
    parser.add_argument("--count", type=int, default=5, help="largest arc changes to list")
    options = parser.parse_args()

    all_changes = []
    worst_cap = (0.0, None, None, None, None)
    for corner in options.corners:
        print(f"compare views: reading {corner}", flush=True)
        old_arcs, old_caps = view(f"{options.old}/{options.cell}_{corner}.lib")
        new_arcs, new_caps = view(f"{options.new}/{options.cell}_{corner}.lib")
        if set(old_arcs) != set(new_arcs):
            fail(f"{corner}: arcs differ: {len(set(old_arcs) ^ set(new_arcs))} in one view alone")
        if set(old_caps) != set(new_caps):
            fail(f"{corner}: pins differ: {sorted(set(old_caps) ^ set(new_caps))[:5]}")
        changes = {}
        for key, tables in old_arcs.items():
            if set(tables) != set(new_arcs[key]):
                fail(f"{corner}: arc {key} has other tables")
            for name, grid in tables.items():
                change = table_change(grid, new_arcs[key][name])
                if abs(change[0]) > abs(changes.get(key, (0.0,))[0]):
                    changes[key] = (change[0], name, change)
        over = [key for key, (change, _, _) in changes.items() if abs(change) > options.limit]
        larger = sum(1 for key in over if changes[key][0] > 0)
        print(f"compare views: {corner}: {len(old_arcs)} arcs, {len(over)} changed by more than {options.limit:g} ps "
              f"({larger} slower, {len(over) - larger} faster)")
        for key, (change, name, point) in changes.items():
            all_changes.append((change, corner, key + (name,), point))
        for pin, cap in old_caps.items():
            change = new_caps[pin] - cap
            if abs(change) > abs(worst_cap[0]) or worst_cap[1] is None:
                worst_cap = (change, corner, pin, cap, new_caps[pin])

    all_changes.sort(key=lambda item: -abs(item[0]))
    if not all_changes or all_changes[0][0] == 0.0:
        print("compare views: no arc changed")
    for change, corner, key, point in all_changes[:options.count]:
        pin, related, kind, sense, group, ordinal, name = key
        print(f"compare views: arc change {change:+.2f} ps at {corner}: {related} -> {pin} "
              f"{kind} {sense} ({group} group {ordinal}, {name} at index {point[1]:g}, {point[2]:g}): "
              f"{point[3]:.2f} ps old, {point[4]:.2f} ps new")
    change, corner, pin, old, new = worst_cap
    print(f"compare views: largest pin capacitance change {change:+.4f} fF at {corner}: {pin} "
          f"{old:.4f} fF old, {new:.4f} fF new")


if __name__ == "__main__":
    main()
