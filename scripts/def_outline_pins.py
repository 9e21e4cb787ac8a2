#!/usr/bin/env python3
# Outline and pins of a routed DEF

import argparse
import hashlib
import re
import sys

parser = argparse.ArgumentParser(description="Write a DEF that holds only the die, rows and pins of another.")
parser.add_argument("--def", dest="source", required=True, help="routed DEF")
parser.add_argument("--out", required=True)
parser.add_argument("--title", default="", help="line naming the release it comes from")
parser.add_argument("--macro", action="append", default=[], help="master whose instances are kept, for a start that needs cells")
parser.add_argument("--check", action="store_true", help="compare with --out instead of writing it")
args = parser.parse_args()

HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")


def fail(message):
    print(f"outline and pins: FAIL {message}")
    sys.exit(1)


# read the sections that fix the outline and the pins
try:
    with open(args.source) as handle:
        text = handle.read()
except OSError as error:
    fail(f"cannot read {args.source}: {error.strerror}")
digest = hashlib.sha256(text.encode()).hexdigest()
lines = text.splitlines()
header = [line for line in lines if line.split(" ", 1)[0] in HEADER]
rows = [line for line in lines if line.startswith("ROW ")]
macros = [line for line in lines
          if re.match(r"\s+- \S+ (\S+) \+ (FIXED|PLACED|FIRM)", line)
          and re.match(r"\s+- \S+ (\S+) ", line).group(1) in args.macro]
pins = []
inside = False
for line in lines:
    if line.startswith("PINS "):
        inside = True
    if inside:
        pins.append(line)
    if line.startswith("END PINS"):
        break
for key in HEADER:
    if not any(line.startswith(key + " ") for line in header):
        fail(f"{args.source} has no {key} line")
if not rows:
    fail(f"{args.source} has no rows")
missing = set(args.macro) - {line.split()[2] for line in macros}
if missing:
    fail(f"{args.source} places no {', '.join(sorted(missing))}")
if not pins or not pins[-1].startswith("END PINS"):
    fail(f"{args.source} has no complete PINS section")
declared = int(re.match(r"PINS (\d+)", pins[0]).group(1))
found = sum(1 for line in pins if line.lstrip().startswith("- "))
if found != declared:
    fail(f"{args.source} declares {declared} pins and holds {found}")

# write the extract
body = [
    "# Die, rows, macros and pins of the routed top, written by scripts/def_outline_pins.py",
    f"# {args.title}" if args.title else "#",
    f"# from a DEF with sha256 {digest}",
] + header + rows
if macros:
    body += [f"COMPONENTS {len(macros)} ;"] + macros + ["END COMPONENTS"]
body += pins + ["END DESIGN", ""]
result = "\n".join(body)
if args.check:
    try:
        with open(args.out) as handle:
            committed = handle.read()
    except OSError as error:
        fail(f"cannot read {args.out}: {error.strerror}")
    if committed != result:
        fail(f"{args.out} is not the extract of {args.source}")
    print(f"outline and pins: {args.out} matches {args.source} ({found} pins, {len(rows)} rows)")
else:
    with open(args.out, "w") as handle:
        handle.write(result)
    print(f"outline and pins: {found} pins, {len(rows)} rows and {len(macros)} macros of {args.source} written to {args.out}")
