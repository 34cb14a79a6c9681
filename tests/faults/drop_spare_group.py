#!/usr/bin/env python3
"""Deliberate test fault: a copy of a routed DEF without the spare groups within 250 um of the die's centre, which
scripts/spare_list.py must fail on the reach of the spare-cell rule. One group alone is not enough, since at some
places its neighbours still reach every cell."""

import math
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
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
groups = sorted((name for name, points in places.items()
                 if math.dist(middle, [sum(axis) / len(points) for axis in zip(*points)]) < 250 * units), key=int)
if not groups:
    sys.exit(f"no spare group within 250 um of the centre of {source}")
content, removed = re.subn(rf"^\s*- spare_({'|'.join(groups)})_\S+ \S+ \+ \w+ \( -?\d+ -?\d+ \) \S+ ;\n", "", content,
                          flags=re.M)

with open(target, "w") as out:
    out.write(content)
print(f"damaged: spare groups {' '.join(groups)} ({removed} cells) taken out of {target}")
