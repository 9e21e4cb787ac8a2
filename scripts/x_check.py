#!/usr/bin/env python3
"""Reset-removed RTL copy for the X check's self-test"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--file", required=True, help="RTL file that holds the register")
    parser.add_argument("--register", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # drop "if (reset) REG <= constant; else" so that the register keeps only its load
    text = Path(args.file).read_text()
    pattern = re.compile(rf"if \([^()]*\)\s*\n\s*{re.escape(args.register)} <= [^;]+;\s*\n\s*else if")
    changed, count = pattern.subn("if", text)
    if count != 1:
        sys.exit(f"x_check: found {count} resets of {args.register} in {args.file}, expected one")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(changed)
    print(f"x_check: {args.output} is {args.file} with the reset of {args.register} removed")


if __name__ == "__main__":
    main()
