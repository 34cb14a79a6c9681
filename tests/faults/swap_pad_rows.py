#!/usr/bin/env python3
"""Deliberate test fault: a copy of the integration notes whose pad map has the signals of two neighbouring pads
swapped, which scripts/pad_map.py --check must fail."""

import re
import sys

# an optional third argument names the design whose map, between its own markers, is damaged
source, target = sys.argv[1], sys.argv[2]
name = f" {sys.argv[3]}" if len(sys.argv) > 3 else ""
with open(source) as text:
    lines = text.read().split("\n")
start, end = lines.index(f".. pad-map{name} start"), lines.index(f".. pad-map{name} end")
rows = [index for index in range(start, end) if re.match(r"\d+\s+\w+\s+\d+\s+``", lines[index])]
if len(rows) < 2:
    sys.exit(f"no pad map rows in {source}")
first, second = rows[0], rows[1]
signal = r"^(\S+\s+\S+\s+\S+\s+)(``\S+``)"
one, two = re.match(signal, lines[first]).group(2), re.match(signal, lines[second]).group(2)
lines[first] = lines[first].replace(one, two, 1)
lines[second] = lines[second].replace(two, one, 1)
with open(target, "w") as out:
    out.write("\n".join(lines))
print(f"damaged: signals {one} and {two} swapped in the pad map{name} of {target}")
