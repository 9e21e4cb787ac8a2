#!/usr/bin/env python3
"""List the hand-off folder with each file's level, corner or mode, and size."""
import argparse
import hashlib
import re
import subprocess
import sys
from datetime import datetime, timezone
from pathlib import Path

KINDS = [
    (r"eri_(lane|top)\.gds", "GDS", None),
    (r"eri_(lane|top)\.lef", "LEF abstract", None),
    (r"eri_(lane|top)_(SS|TT|FF)\.lib", "Liberty timing model", "corner"),
    (r"eri_(lane|top)\.v", "netlist", None),
    (r"eri_(lane|top)\.pg\.v", "netlist with power pins", None),
    (r"eri_(lane|top)\.spef", "SPEF", "every corner (one RC set)"),
    (r"eri_(lane|top)_(func|shift|capture|bist)\.sdc", "SDC", "mode"),
    (r"eri_(lane|top)_scan_chains\.txt", "scan chain definitions", None),
    (r"chip_(test)\.txt", "whole-chip BIST and TAP results", None),
    (r"READBACK\.txt", "read-back report", None),
]

# test results, the step that writes each and the netlists that it must name
RESULTS = {
    "eri_lane_scan_chains.txt": ("the lane's scan shift", ("lane",)),
    "eri_top_scan_chains.txt": ("the top's scan shift", ("top", "lane")),
    "chip_test.txt": ("the chip test", ("top", "lane")),
}
NETLIST_LINE = re.compile(r"# netlist (\w+) sha256 ([0-9a-f]{64}) (\S+)")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_netlists(path, handoff):
    """Problems with the netlists that a result names, against the hand-off netlists (role: name, sha256)."""
    if path.name not in RESULTS:
        return [f"{path.name}: no netlist roles are known for this result"]
    problems = []
    named = {}
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if not line.startswith("# netlist"):
            continue
        match = NETLIST_LINE.fullmatch(line)
        if not match:
            problems.append(f"{path.name}: unparsed netlist line {number}: {line[:100]}")
        elif match.group(1) in named:
            problems.append(f"{path.name}: names a {match.group(1)} netlist twice")
        else:
            named[match.group(1)] = match.group(2)
    roles = RESULTS[path.name][1]
    for role in roles:
        if role not in named:
            problems.append(f"{path.name}: names no {role} netlist by sha256")
            continue
        name, digest = handoff.get(role, (f"the {role} netlist", None))
        if digest is None:
            problems.append(f"{path.name}: cannot compare, the hand-off has no {name}")
        elif named[role] != digest:
            problems.append(f"{path.name}: ran on a {role} netlist with sha256 {named[role][:16]}, "
                            f"but {name} has {digest[:16]}")
    for role in sorted(set(named) - set(roles)):
        problems.append(f"{path.name}: names a {role} netlist, which it should not")
    if path.name == "chip_test.txt":
        lines = path.read_text(errors="replace").strip().splitlines()
        if not lines or not lines[-1].startswith("chip test PASS"):
            problems.append(f"{path.name}: the last line is no chip test PASS")
    return problems


parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True)
parser.add_argument("--stage", required=True, help="database stage that the views were written from")
parser.add_argument("--revision", default="3", help="revision of the top's views")
parser.add_argument("--lanes", default="1.2", help="release whose lanes the views hold")
parser.add_argument("--require", nargs="*", default=[], help="test results that must be in the folder")
parser.add_argument("--netlist", action="append", default=[], metavar="ROLE=FILE",
                    help="a hand-off netlist that the test results must name (top=FILE, lane=FILE)")
args = parser.parse_args()

folder = Path(args.dir)
rows = []
missing = []
for path in sorted(folder.iterdir()) if folder.is_dir() else []:
    if path.name == "MANIFEST.txt" or not path.is_file():
        continue
    level, kind, detail = "-", "other", "-"
    for pattern, name, extra in KINDS:
        match = re.fullmatch(pattern, path.name)
        if match:
            kind = name
            if match.groups():
                level = "chip" if match.group(1) == "test" else f"eri_{match.group(1)}"
            if extra == "corner" or extra == "mode":
                detail = match.group(2)
            elif extra:
                detail = extra
            break
    rows.append((path.name, level, kind, detail, path.stat().st_size, sha256(path)[:16]))
    print(f"listed {path.name} ({path.stat().st_size} bytes)", flush=True)

# hash the hand-off netlists
handoff = {}
problems = []
for given in args.netlist:
    role, _, name = given.partition("=")
    path = Path(name)
    if not role or not name or role in handoff:
        problems.append(f"netlist argument {given!r} is not ROLE=FILE, once a role")
    elif path.is_file():
        handoff[role] = (path.name, sha256(path))
        print(f"hand-off {role} netlist {path.name}: sha256 {handoff[role][1]}")
    else:
        handoff[role] = (path.name, None)

# check that every test result ran on them
coherent = []
for required in args.require:
    path = Path(required)
    if not path.is_file() or path.stat().st_size == 0:
        missing.append(path.name)
        continue
    found = check_netlists(path, handoff)
    problems += found
    if not found:
        coherent.append(path.name)
        print(f"{path.name}: ran on the hand-off's {' and '.join(handoff[role][0] for role in RESULTS[path.name][1])}")

readback = folder / "READBACK.txt"
verdict = readback.read_text().strip().splitlines()[-1] if readback.is_file() else "no READBACK.txt"

commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True).stdout
listing = folder / "MANIFEST.txt"
if listing.is_symlink():
    listing.unlink()
with open(listing, "w") as manifest:
    manifest.write(f"Top level: revision {args.revision}, on the lanes of release {args.lanes}\n")
    manifest.write(f"Sungazer-ERI hand-off, views written from the {args.stage} stage of commit {commit or 'unknown'}"
                   f"{' with local changes' if changed.strip() else ''}, listed "
                   f"{datetime.now(timezone.utc).strftime('%Y-%m-%d %H:%M UTC')}\n\n")
    header = ("file", "level", "view", "corner or mode", "bytes", "sha256 (first 16)")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(6)]
    manifest.write("  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip() + "\n")
    for row in rows:
        manifest.write("  ".join(str(value).rjust(width) if column == 4 else str(value).ljust(width)
                                 for column, (value, width) in enumerate(zip(row, widths))).rstrip() + "\n")
    manifest.write(f"\nRead-back: {verdict}\n")
    for name in coherent:
        manifest.write(f"{name} ran on the hand-off's " + " and ".join(
            handoff[role][0] for role in RESULTS[name][1]) + " (by sha256)\n")
    for name in missing:
        manifest.write(f"MISSING {name}, which {RESULTS.get(name, ('another target',))[0]} writes\n")
    for problem in problems:
        manifest.write(f"FAIL {problem}\n")

print(f"wrote {folder / 'MANIFEST.txt'}: {len(rows)} files")
for name in missing:
    print(f"FAIL missing {name}, which {RESULTS.get(name, ('another target',))[0]} writes")
for problem in problems:
    print(f"FAIL {problem}")
if "PASS" not in verdict:
    print(f"FAIL read-back: {verdict}")
if missing or problems or "PASS" not in verdict:
    sys.exit(1)
print("hand-off complete")
