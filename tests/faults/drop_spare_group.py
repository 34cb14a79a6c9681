#!/usr/bin/env python3
"""Deliberate test fault: a copy of a routed DEF without the spare group nearest the die's centre, which
scripts/spare_list.py must fail on the reach of the spare-cell rule."""

import re
import sys
from collections import defaultdict

source, target = sys.argv[1], sys.argv[2]
with open(source) as text:
    content = text.read()
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", content).groups()]
middle = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)

places = defaultdict(list)
pattern = re.compile(r"^\s*- spare_(\d+)_\S+ \S+ \+ \w+ \( (-?\d+) (-?\d+) \) \S+ ;\n", re.M)
for found in pattern.finditer(content):
    places[found.group(1)].append((int(found.group(2)), int(found.group(3))))
if not places:
    sys.exit(f"no spare cell in {source}")
group = min(places, key=lambda name: min((x - middle[0]) ** 2 + (y - middle[1]) ** 2 for x, y in places[name]))
content, removed = re.subn(rf"^\s*- spare_{group}_\S+ \S+ \+ \w+ \( -?\d+ -?\d+ \) \S+ ;\n", "", content, flags=re.M)

with open(target, "w") as out:
    out.write(content)
print(f"damaged: spare group {group} ({removed} cells) taken out of {target}")
