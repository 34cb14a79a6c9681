#!/usr/bin/env python3
"""Deliberate test fault: a copy of a placed DEF with a macro turned, a cell in the keep-out corner and a broken
scan chain, which scripts/check_floorplan.py must fail."""

import os
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as text:
    content = text.read()

# the first sub-sum bank turned so that its pins face south
content, turned = re.subn(r"(- \S*u_sub_ram0\S* RM_IHPSG13_1P_512x64_c2_bm_bist \+ FIXED \( \d+ \d+ \)) FS",
                          r"\1 N", content, count=1)

# one scan flop moved into the north-east corner of the die's core
blockage = re.search(r"- PLACEMENT RECT \( (\d+) (\d+) \)", content)
flop = re.search(r"^(\s*- \S+ sg13g2_sdfrbp_1 .*?\+ PLACED \( )\d+ \d+( \) \S+ ;)", content, re.M)
moved = 0
if blockage and flop:
    x, y = int(blockage.group(1)) + 20000, int(blockage.group(2)) + 20000
    content = content[:flop.start()] + f"{flop.group(1)}{x} {y}{flop.group(2)}" + content[flop.end():]
    moved = 1

# the first scan_in net loses its load
content, cut = re.subn(r"(\( u_pad_scan_in_0 p2c \))\s+\( \S+ \S+ \)", r"\1", content, count=1)

os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
with open(target, "w") as out:
    out.write(content)
print(f"damaged: {turned} macro turned, {moved} flop in the corner, {cut} chain input cut")
if not (turned and moved):
    sys.exit("damage_def: the layout did not have the expected shape")
