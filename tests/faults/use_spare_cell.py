#!/usr/bin/env python3
"""Deliberate test fault: a copy of a routed DEF in which the spare mux2 of every group within 250 um of the die's
centre takes its select from a signal net. scripts/spare_list.py must list them as used and fail the reach of the
spare-cell rule, since those groups lack a free cell of that kind, and scripts/check_floorplan.py --final must fail
final/spare_distance."""

import math
import re
import sys
from collections import defaultdict

RADIUS_UM = 250

source, target = sys.argv[1], sys.argv[2]
with open(source) as text:
    content = text.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", content).groups()]
middle = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)

# the mux2 of the groups about the centre, each select still on a tie net
# One group alone is not enough: at some places its neighbours still reach every cell.
places = defaultdict(list)
for found in re.finditer(r"^\s*- spare_(\d+)_\S+ \S+ \+ \w+ \( (-?\d+) (-?\d+) \) \S+ ;\n", content, re.M):
    places[found.group(1)].append((int(found.group(2)), int(found.group(3))))
if not places:
    sys.exit(f"no spare cell in {source}")
groups = sorted((group for group, points in places.items()
                 if math.dist(middle, [sum(axis) / len(points) for axis in zip(*points)]) < RADIUS_UM * units),
                key=int)
cells = []
for group in groups:
    cell = f"spare_{group}_7"
    pin = f"( {cell} S )"
    tie = re.search(rf"^\s*- spare_{group}_low\d+ [^;]*? {re.escape(pin)}", content, re.M | re.S)
    if not tie or not re.search(rf"^\s*- {cell} sg13g2_mux2_\d+ ", content, re.M):
        continue
    content = content[:tie.end() - len(pin) - 1] + content[tie.end():]
    cells.append(cell)
if not cells:
    sys.exit(f"no spare mux2 with its select on a tie net within {RADIUS_UM} um of the centre")

# The selects move to the first signal net of the NETS section that is not a spare's.
signal = re.compile(r"^\s*- (?!spare_)(\S+)", re.M).search(content, re.search(r"^NETS \d+ ;\n", content, re.M).end())
content = content[:signal.end()] + "".join(f" ( {cell} S )" for cell in cells) + content[signal.end():]

with open(target, "w") as out:
    out.write(content)
with open(target + ".expected", "w") as out:
    out.write("final/spare_distance\n")
with open(target + ".used", "w") as out:
    out.write("\n".join(cells) + "\n")
print(f"damaged: select of {' '.join(cells)} moved from the tie nets to {signal.group(1)} in {target}")
