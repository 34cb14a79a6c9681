#!/usr/bin/env python3
"""Deliberate test fault: one TopVia2 cut of the VDD net drawn inside a VDD pad, under the pad's TopMetal2 pin,
where the pad has TopVia2 cuts of its own (as the supply feeds drew them before release 1.5).

The cut goes into a copy of a DEF (a via of the grid's own kind in the VDD net's special wiring) or of a GDS (a
0.9 um square on TopVia2 in the top cell), at POINT in the pad's own coordinates, in the first VDD pad by name
that faces north or south."""

import argparse
import re
import sys

PAD_MASTER = "sg13g2_IOPadVdd"
PAD_SIZE = (80.0, 180.0)
# in the middle of the pad's TopMetal2 pin (7.5 to 72.5 by 141.5 to 156.5 um)
POINT = (40.0, 149.0)
TOPVIA2 = (133, 0)
CUT = 0.9


def fail(message):
    sys.exit(f"feed_cut_on_pad: {message}")


def place(x, y, orientation, point):
    """A point of the pad in the die, for the orientations of north and south pads (DEF's rules)."""
    w, h = PAD_SIZE
    px, py = point
    spots = {"N": (x + px, y + py), "S": (x + w - px, y + h - py), "FN": (x + w - px, y + py),
             "FS": (x + px, y + h - py)}
    if orientation not in spots:
        return None
    return spots[orientation]


def pad_in_def(text):
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail("no UNITS DISTANCE MICRONS in the DEF")
    dbu = int(units.group(1))
    found = re.findall(rf"^\s*- (\S+) {PAD_MASTER} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M)
    for name, x, y, orientation in sorted(found):
        spot = place(int(x) / dbu, int(y) / dbu, orientation, POINT)
        if spot:
            return name, spot, dbu
    fail(f"no {PAD_MASTER} facing north or south among {len(found)}")


def damage_def(source, target):
    with open(source) as stream:
        text = stream.read()
    name, (x, y), dbu = pad_in_def(text)
    # the VDD net's first TopVia2 via of the grid, copied to the point
    net = re.search(r"^\s*- VDD \(.*?;$", text, re.M | re.S)
    if not net:
        fail("no VDD special net")
    via = re.search(r"^(\s*NEW TopMetal1 \d+ \+ SHAPE STRIPE )\( -?\d+ -?\d+ \)( TopVia2\S*)$", net.group(0), re.M)
    if not via:
        fail("no TopVia2 via in the VDD special net to copy")
    line = f"{via.group(1)}( {round(x * dbu)} {round(y * dbu)} ){via.group(2)}"
    start = net.start() + via.end()
    with open(target, "w") as stream:
        stream.write(text[:start] + "\n" + line + text[start:])
    print(f"feed_cut_on_pad: one TopVia2 cut at ({x:.3f}, {y:.3f}) um in {name}, in {target}")


def damage_gds(source, target):
    import klayout.db as db
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    pads = []
    for instance in top.each_inst():
        if layout.cell(instance.cell_index).name == PAD_MASTER:
            pads.append(instance)
    if not pads:
        fail(f"no {PAD_MASTER} in {source}")
    die = top.bbox()
    for instance in sorted(pads, key=lambda pad: (pad.bbox().left, pad.bbox().bottom)):
        box = instance.bbox()
        if box.height() > box.width():
            break
    else:
        fail(f"no {PAD_MASTER} facing north or south")
    point = instance.dcplx_trans * db.DPoint(*POINT)
    half = CUT / 2.0
    top.shapes(layout.layer(*TOPVIA2)).insert(
        db.DBox(point.x - half, point.y - half, point.x + half, point.y + half).to_itype(layout.dbu))
    layout.write(target)
    print(f"feed_cut_on_pad: one TopVia2 cut at ({point.x:.3f}, {point.y:.3f}) um in a pad at "
          f"({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) um, in {target}")


parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("source", help="DEF or GDS")
parser.add_argument("target")
args = parser.parse_args()
if args.source.endswith(".def"):
    damage_def(args.source, args.target)
else:
    damage_gds(args.source, args.target)
