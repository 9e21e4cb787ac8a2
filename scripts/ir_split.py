#!/usr/bin/env python3
"""IR-drop split between the top and its lanes"""

import argparse
import json
import sys
from pathlib import Path

# Drop is linear in current: 3% per rail at 1.25 times the batch power is 2.4% at the batch power,
# which sign-off analyses, shared as 1.6% at the top and 0.8% inside a lane.
TOTAL_PCT = 3.0 / 1.25
SHARES = {"eri_lane": 0.8, "eri_top": 1.6}


def level_drop(report_path, level, name=None):
    path = Path(report_path)
    if not path.is_file():
        raise SystemExit(f"ir split: FAIL: no sign-off report {path}")
    report = json.loads(path.read_text())
    if report.get("name") != (name or level):
        raise SystemExit(f"ir split: FAIL: {path} is the report of {report.get('name')}, not {name or level}")
    ir = report.get("checks", {}).get("ir")
    if not ir or ir.get("status") not in ("pass", "fail"):
        raise SystemExit(f"ir split: FAIL: {path} has no finished ir check")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        raise SystemExit(f"ir split: FAIL: {path} has no ir_drop_pct figure")
    print(f"ir split: {level}: worst drop {figure:.3f}% of the supply "
          f"(share {SHARES[level]:.1f}%), ir check {ir['status']}")
    return float(figure)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True, help="sign-off report.json of eri_lane")
    parser.add_argument("--top", required=True, help="sign-off report.json of eri_top")
    parser.add_argument("--top-name", default="eri_top", help="the top's configuration")
    args = parser.parse_args()

    lane = level_drop(args.lane, "eri_lane")
    top = level_drop(args.top, "eri_top", args.top_name)
    total = lane + top
    failures = []
    for level, drop in (("eri_lane", lane), ("eri_top", top)):
        if drop > SHARES[level]:
            failures.append(f"{level} drops {drop:.3f}%, over its share of {SHARES[level]:.1f}%")
    if total > TOTAL_PCT:
        failures.append(f"lane and top together drop {total:.3f}%, over {TOTAL_PCT:.1f}%")

    # The worst points of the two levels need not lie on one path, so the sum is an upper bound.
    print(f"ir split: lane {lane:.3f}% + top {top:.3f}% = {total:.3f}% at the batch power "
          f"(at most {TOTAL_PCT:.1f}%), {1.25 * total:.3f}% at 1.25 times (at most 3.0%)")
    for failure in failures:
        print(f"ir split: FAIL: {failure}")
    print(f"ir split: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
