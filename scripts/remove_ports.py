#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some output ports turned into inner wires."""
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
start = re.search(r"\bmodule\s+\S+\s*\(", text).end()
end = text.index(");", start)
names = [name.strip() for name in text[start:end].split(",")]
kept = [name for name in names if name not in ports]
body = text[end:]
for port in ports:
    body = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?%s\s*;" % re.escape(port), r"wire \g<1>%s;" % port, body)
open(target, "w").write(text[:start] + ",\n    ".join(kept) + body)
print(f"removed ports {' '.join(ports)}: {target}")
