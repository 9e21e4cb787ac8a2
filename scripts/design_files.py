#!/usr/bin/env python3
"""Print the synthesizable RTL files of a design description, macro models left out."""
import json
import sys

design = json.load(open(sys.argv[1]))
print(" ".join(f for f in design["files"] if not f.startswith("rtl/macros/")))
