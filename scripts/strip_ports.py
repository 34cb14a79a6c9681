#!/usr/bin/env python3
"""Copy of a flat netlist for an equivalence check: the named output ports become inner wires, and cells without
signal pins (pad fillers, corners and supply pads) are left out."""

import re
import sys

source, target, *ports = sys.argv[1:]
with open(source) as text:
    content = text.read()

header_end = content.index(");") + 2
header, body = content[:header_end], content[header_end:]
for port in ports:
    header, removed = re.subn(rf"\s*\b{re.escape(port)},|,\s*\b{re.escape(port)}\b(?=\s*\))", "", header, count=1)
    body, declared = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", rf"\1wire\2{port};", body,
                             count=1, flags=re.M)
    if not (removed and declared):
        sys.exit(f"strip_ports: no output port {port} in {source}")

body = re.sub(r"^\s*\S+\s+\S+\s*\(\s*\)\s*;\n", "", body, flags=re.M)

with open(target, "w") as out:
    out.write(header + body)
