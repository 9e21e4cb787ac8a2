"""Stream a routed DEF to GDS with the kit's cell layouts."""
import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and hardened blocks")
parser.add_argument("--allow-empty", default="fake", help="prefix of macros that have no layout (fakeram, fakeregfile)")
parser.add_argument("--top", required=True)
parser.add_argument("--expect-filled", nargs="*", default=[], help="hardened blocks whose layout must be merged")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# take the layer map from the kit's technology, and the LEFs from the command line
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
config = options.lefdef_config
# The reader takes relative LEF paths from the DEF's folder, so pass them absolute
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False

# use the cell layouts for every LEF macro that has one
print(f"reading {len(args.gds)} cell layouts")
macro_layouts = []
for path in args.gds:
    cells = db.Layout()
    cells.read(path)
    macro_layouts.append(cells)
config.macro_layouts = macro_layouts
config.macro_resolution_mode = 0

print(f"reading {args.def_file}")
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"def_to_gds: no cell {args.top} in {args.def_file}")

# every instantiated cell other than an allowed macro must have drawn shapes
library_names = set()
for cells in macro_layouts:
    library_names.update(cell.name for cell in cells.each_cell())
missing = []
for index in top.each_child_cell():
    child = layout.cell(index)
    if child.name.startswith(args.allow_empty) or child.name.startswith("VIA"):
        continue
    if child.name not in library_names and child.name.split("$")[0] not in library_names:
        missing.append(child.name)
hardened = [name for name in args.expect_filled if layout.cell(name) is None or layout.cell(name).is_empty()]
if hardened:
    sys.exit(f"def_to_gds: hardened blocks without layout: {hardened}")
if missing:
    sys.exit(f"def_to_gds: no layout for {len(missing)} cells, for example {sorted(missing)[:5]}")

layout.write(args.out)
print(f"wrote {args.out}: {sum(1 for _ in top.each_inst())} instances")
