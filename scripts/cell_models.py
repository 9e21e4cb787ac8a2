#!/usr/bin/env python3
"""Cell models for gate-level simulation"""

import argparse
import re
import sys
from pathlib import Path

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
THRESHOLDS = ["R", "L", "SL"]
BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^(endmodule|endprimitive)\b", re.S | re.M)
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL)")
OUTPUT_BUFFER = re.compile(r"^(\s*)buf \((QN?), ", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT Verilog models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock-to-out", default="0.01", help="flop and latch output delay in ns")
    args = parser.parse_args()

    # read the RVT models
    primitives = {}
    modules = {}
    for name in KIT_FILES:
        path = Path(args.kit) / name
        if not path.is_file():
            sys.exit(f"cell_models: missing {path}")
        for match in BLOCK.finditer(path.read_text()):
            kind, cell, text = match.group(1), match.group(2), match.group(0)
            if kind == "primitive":
                primitives.setdefault(cell, text)
            else:
                modules[cell] = text
    if not modules:
        sys.exit("cell_models: no cell found")

    # Give flop and latch outputs a small delay. Clock trees in a netlist are zero-delay
    # buffer chains, so without it a flop behind a deeper tree could take the value its
    # upstream neighbour launched on the same edge.
    lines = ["`timescale 1ns/10ps", ""]
    lines += list(primitives.values())
    sequential = 0
    for cell, text in modules.items():
        if SEQUENTIAL.match(cell):
            text, count = OUTPUT_BUFFER.subn(rf"\1buf #({args.clock_to_out}) (\2, ", text)
            if count != 1:
                sys.exit(f"cell_models: {cell} has {count} output buffers, expected one")
            sequential += 1
        if not cell.endswith("_ASAP7_75t_R"):
            sys.exit(f"cell_models: unexpected cell name {cell}")
        for threshold in THRESHOLDS:
            lines.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text))
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n\n".join(lines) + "\n")
    print(f"cell_models: {len(modules)} cells ({sequential} sequential) in {len(THRESHOLDS)} thresholds, "
          f"{len(primitives)} primitives -> {args.out}")


if __name__ == "__main__":
    main()
