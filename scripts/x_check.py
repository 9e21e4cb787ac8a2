#!/usr/bin/env python3
"""Reset-removed RTL copy for the X check's self-test"""

import argparse
import re
import sys
from pathlib import Path

# a reset branch that holds only plain assignments: "if (!rst_n) begin ... end"
RESET_BLOCK = re.compile(r"if \(!\w+\) begin\n((?:[ \t]*\w+ <= [^;\n]+;\n)+)([ \t]*end)")


def remove_reset(text, register):
    # drop "if (reset) REG <= constant; else" so that the register keeps only its load
    pattern = re.compile(rf"if \([^()]*\)\s*\n\s*{re.escape(register)} <= [^;]+;\s*\n\s*else if")
    changed, count = pattern.subn("if", text)
    if count:
        return changed, count

    # or drop the register's line from a reset branch of several registers
    assignment = re.compile(rf"^[ \t]*{re.escape(register)} <= [^;\n]+;\n", re.M)
    count = 0

    def strip(block):
        nonlocal count
        body, lines = assignment.subn("", block.group(1))
        count += lines
        return block.group(0).replace(block.group(1), body, 1)

    changed = RESET_BLOCK.sub(strip, text)
    return changed, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--file", required=True, help="RTL file that holds the register")
    parser.add_argument("--register", required=True, action="append", help="repeat for several registers")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = Path(args.file).read_text()
    for register in args.register:
        text, count = remove_reset(text, register)
        if count != 1:
            sys.exit(f"x_check: found {count} resets of {register} in {args.file}, expected one")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    print(f"x_check: {args.output} is {args.file} with the reset of {', '.join(args.register)} removed")


if __name__ == "__main__":
    main()
