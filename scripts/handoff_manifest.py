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

# where a file that this target does not write comes from
SOURCES = {
    "eri_lane_scan_chains.txt": "make scan-shift-lane",
    "eri_top_scan_chains.txt": "make scan-shift-top",
    "chip_test.txt": "make chip-test-final",
}

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True)
parser.add_argument("--stage", required=True, help="database stage that the views were written from")
parser.add_argument("--require", nargs="*", default=[], help="files that other targets must have left in the folder")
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
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    rows.append((path.name, level, kind, detail, path.stat().st_size, digest.hexdigest()[:16]))
    print(f"listed {path.name} ({path.stat().st_size} bytes)", flush=True)

for required in args.require:
    path = Path(required)
    if not path.is_file() or path.stat().st_size == 0:
        missing.append(path.name)

readback = folder / "READBACK.txt"
verdict = readback.read_text().strip().splitlines()[-1] if readback.is_file() else "no READBACK.txt"

commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True).stdout
listing = folder / "MANIFEST.txt"
if listing.is_symlink():
    listing.unlink()
with open(listing, "w") as manifest:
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
    for name in missing:
        manifest.write(f"MISSING {name}, which {SOURCES.get(name, 'another target')} writes\n")

print(f"wrote {folder / 'MANIFEST.txt'}: {len(rows)} files")
for name in missing:
    print(f"FAIL missing {name}, which {SOURCES.get(name, 'another target')} writes")
if "PASS" not in verdict:
    print(f"FAIL read-back: {verdict}")
if missing or "PASS" not in verdict:
    sys.exit(1)
print("hand-off complete")
