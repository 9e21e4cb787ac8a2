#!/usr/bin/env python3
"""Outcome of the ECO stage on a planted lane"""

import argparse
import re
import sys
from pathlib import Path

MISSES = re.compile(r"^eco (before|after) misses: limits (\d+), setup (yes|no) under \S+ ps, hold (yes|no) under \S+ ps$")
FIGURES = re.compile(r"^eco (before|after) setup_SS_ps .* slew (\d+) capacitance (\d+) fanout (\d+) cells (\d+) drc (\d+)$")
CELLS = re.compile(r"^eco cells: (\d+) added, (\d+) removed, (\d+) resized, (\d+) moved$")
RUN_TIME = re.compile(r"^eco run time (\d+) s$")


def read_report(path):
    if not path.is_file():
        raise SystemExit(f"eco demo: FAIL: no ECO report {path}")
    report = {}
    for line in path.read_text().splitlines():
        if match := MISSES.match(line):
            report[f"{match[1]}_misses"] = (int(match[2]), match[3] == "yes", match[4] == "yes")
        elif match := FIGURES.match(line):
            report[f"{match[1]}_figures"] = tuple(int(value) for value in match.groups()[1:])
        elif match := CELLS.match(line):
            report["cells"] = tuple(int(value) for value in match.groups())
        elif match := RUN_TIME.match(line):
            report["run_time"] = int(match[1])
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, type=Path, help="eco.rpt of the planted copy")
    args = parser.parse_args()

    report = read_report(args.report)
    failures = []

    # check that the plant is seen, and nothing else
    if "before_misses" not in report or "before_figures" not in report:
        raise SystemExit(f"eco demo: FAIL: {args.report} has no figures from before the repair")
    limits, setup, hold = report["before_misses"]
    slew, capacitance, fanout, cells, _ = report["before_figures"]
    print(f"eco demo: before: slew {slew}, capacitance {capacitance}, fanout {fanout} violations, "
          f"setup miss {'yes' if setup else 'no'}, hold miss {'yes' if hold else 'no'}, {cells} cells")
    if limits == 0:
        failures.append("the planted limit violations were not seen")
    if setup or hold:
        failures.append("setup or hold missed as well, so repair_design is not the only repair")

    # check that repair_design changed cells
    if "cells" not in report:
        failures.append("no line of cells changed")
    else:
        added, removed, resized, moved = report["cells"]
        print(f"eco demo: repair: {added} added, {removed} removed, {resized} resized, {moved} moved")
        if added + resized == 0:
            failures.append("repair_design added and resized nothing")

    # check that nothing misses afterwards
    if "after_misses" not in report or "after_figures" not in report:
        failures.append("no figures from after the repair")
    else:
        limits, setup, hold = report["after_misses"]
        slew, capacitance, fanout, cells, drc = report["after_figures"]
        print(f"eco demo: after: slew {slew}, capacitance {capacitance}, fanout {fanout} violations, "
              f"setup miss {'yes' if setup else 'no'}, hold miss {'yes' if hold else 'no'}, {cells} cells, {drc} markers")
        if limits or setup or hold:
            failures.append("misses remain after the repair")
        if drc:
            failures.append(f"{drc} router markers remain")
    if "run_time" in report:
        print(f"eco demo: ECO stage run time {report['run_time']} s")

    for failure in failures:
        print(f"eco demo: FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("eco demo: PASS: the planted violations were seen, repaired by repair_design, and none remain")


if __name__ == "__main__":
    main()
