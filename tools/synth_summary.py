#!/usr/bin/env python3
"""Synthesis summary for the layout flow.

Reads the synthesis tool's per-module cell report and writes a tool-neutral
summary: a Tcl file of totals for the floorplan and a table of cells by unit.
"""
import re
import sys
from pathlib import Path

MACROS = ("fakeram", "fakeregfile")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = float(words[1]) * float(words[3])
    return sizes


def scan_twin(cell):
    match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", cell)
    if match:
        return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
    match = re.match(r"DFFLQNx(\d)_ASAP7_75t_(\w+)$", cell)
    if match:
        return f"SDFLx{match.group(1)}_ASAP7_75t_{match.group(2)}"
    return None


def read_report(path):
    modules = {}
    module = None
    for line in Path(path).read_text().splitlines():
        # the closing section sums the whole hierarchy again
        if line.strip() == "=== design hierarchy ===":
            break
        head = re.match(r"=== (\S+) ===", line.strip())
        if head:
            module = modules.setdefault(head.group(1), [])
            continue
        words = line.split()
        if module is not None and len(words) == 3 and words[0].isdigit() and re.match(r"[0-9.]+$", words[1]) and words[2] != "cells":
            module.append((words[2], int(words[0]), float(words[1])))
    return modules


def main():
    report, level, tcl_out, table_out, *lefs = sys.argv[1:]
    sizes = lef_sizes(lefs)
    modules = read_report(report)
    rows = []
    total = dict(cells=0, std_area=0.0, scan_area=0.0, flops=0, scan_flops=0, macro_area=0.0, macros=0)
    for module, cells in modules.items():
        unit = dict(cells=0, std_area=0.0, scan_area=0.0, flops=0, scan_flops=0, macro_area=0.0, macros=0)
        for cell, count, area in cells:
            if cell.startswith(MACROS):
                unit["macros"] += count
                unit["macro_area"] += area
                continue
            if not cell.endswith(("_L", "_R", "_SL")):
                continue
            unit["cells"] += count
            unit["std_area"] += area
            twin = scan_twin(cell)
            if cell.startswith(("DFF", "SDF")):
                unit["flops"] += count
            if twin and twin in sizes and cell in sizes:
                unit["scan_flops"] += count
                unit["scan_area"] += area + count * (sizes[twin] - sizes[cell])
            else:
                unit["scan_area"] += area
        rows.append((module, unit))
        for key in total:
            total[key] += unit[key]

    with open(tcl_out, "w") as out:
        out.write(f"# {level} synthesis summary\n")
        for key, value in total.items():
            out.write(f"set synth_{key} {value:.3f}\n" if isinstance(value, float) else f"set synth_{key} {value}\n")

    with open(table_out, "w") as out:
        out.write(f"{'unit':32} {'cells':>8} {'flops':>7} {'area_um2':>10} {'scan_area':>10}\n")
        for module, unit in rows:
            out.write(f"{module:32} {unit['cells']:8d} {unit['flops']:7d} {unit['std_area']:10.1f} {unit['scan_area']:10.1f}\n")
        out.write(f"{'total ' + level:32} {total['cells']:8d} {total['flops']:7d} {total['std_area']:10.1f} {total['scan_area']:10.1f}\n")
    print(f"{level}: {total['cells']} cells, {total['flops']} flops, {total['std_area']:.1f} um2 "
          f"({total['scan_area']:.1f} with scan), {total['macros']} macros")


if __name__ == "__main__":
    main()
