#!/usr/bin/env python3
"""Verdict and hand-off file of the whole-chip BIST and TAP test"""

import argparse
import hashlib
import re
import sys
from pathlib import Path

CHECK = re.compile(r"^(\w+) (PASS|FAIL) (\S+) ?(.*)$")
END = re.compile(r"^END (\w+) (\d+) checks (\d+) failed (\d+) cycles$")


def judge_part(folder, part):
    """Return the check lines of one part and the problems that fail it."""
    problems = []
    lines = []

    # simulator exit code and wall time, written by the make recipe
    status_path = folder / f"{part}.status"
    if not status_path.is_file():
        return lines, [f"{part}: no status file {status_path}, the simulation did not run"], None
    fields = status_path.read_text().split()
    if len(fields) != 2 or not all(field.isdigit() for field in fields):
        return lines, [f"{part}: unreadable status file {status_path}"], None
    code, seconds = int(fields[0]), int(fields[1])
    if code == 124:
        problems.append(f"{part}: time-out, the simulator was stopped after {seconds} s")
    elif code != 0:
        problems.append(f"{part}: the simulator exited with {code} ({folder / (part + '.log')})")

    # check lines and the closing line
    results_path = folder / f"{part}.txt"
    if not results_path.is_file():
        problems.append(f"{part}: no results file {results_path}")
        return lines, problems, seconds
    end = None
    for number, text in enumerate(results_path.read_text().splitlines(), 1):
        if end is not None:
            problems.append(f"{part}: line {number} after the closing line: {text}")
            continue
        match = CHECK.match(text)
        if match and match.group(1) == part:
            lines.append(match.groups())
            continue
        match = END.match(text)
        if match and match.group(1) == part:
            end = match
            continue
        problems.append(f"{part}: unparsed line {number}: {text}")
    if end is None:
        problems.append(f"{part}: no closing line, the run did not finish")
    elif int(end.group(2)) != len(lines):
        problems.append(f"{part}: closing line counts {end.group(2)} checks, the file has {len(lines)}")
    if not lines:
        problems.append(f"{part}: no check ran")
    failed = [line for line in lines if line[1] == "FAIL"]
    if failed:
        problems.append(f"{part}: {len(failed)} of {len(lines)} checks failed, first {failed[0][2]}")
    return lines, problems, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="folder of the parts' status, results and logs")
    parser.add_argument("--part", required=True, action="append")
    parser.add_argument("--design", required=True, help="what was simulated, for the file's header")
    parser.add_argument("--netlist", action="append", default=[], metavar="ROLE=FILE",
                        help="a simulated netlist, named in the header by its sha256 (top=FILE, lane=FILE)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = Path(args.folder)
    header = [f"# whole-chip BIST and TAP test of {args.design}"]
    body = []
    problems = []
    total = 0

    # name each simulated netlist by its content
    roles = set()
    for given in args.netlist:
        role, _, name = given.partition("=")
        path = Path(name)
        if role not in ("top", "lane") or not name or role in roles:
            problems.append(f"netlist argument {given!r} is not top=FILE or lane=FILE, once each")
            continue
        roles.add(role)
        if not path.is_file():
            problems.append(f"no {role} netlist {path}")
            continue
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        header.append(f"# netlist {role} sha256 {digest} {path}")
        print(f"chip test: {role} netlist sha256 {digest}")

    for part in args.part:
        print(f"chip test: judging the {part} part")
        lines, part_problems, seconds = judge_part(folder, part)
        header.append(f"# {part}: {len(lines)} checks, simulated in "
                      f"{'an unknown time' if seconds is None else str(seconds) + ' s'}")
        body += [f"{verdict} {part} {name} {values}".rstrip() for part, verdict, name, values in lines]
        problems += part_problems
        total += len(lines)

    # write the hand-off whatever the verdict, so that a failure can be read
    verdict = "FAIL" if problems else "PASS"
    closing = [f"# problem: {problem}" for problem in problems]
    closing.append(f"chip test {verdict}: {total} checks in {len(args.part)} parts, "
                   f"{sum(1 for line in body if line.startswith('FAIL'))} failed")
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(header + body + closing) + "\n")

    for problem in problems:
        print(f"chip test: FAIL {problem}")
    print(f"{closing[-1]} ({out})")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
