#!/usr/bin/env python3
"""Deliberate test fault: one TopVia2 cut of the VDD net drawn inside a VDD pad, under the pad's TopMetal2 pin,
where the pad has TopVia2 cuts of its own (as the supply feeds drew them before release 1.5).

The cut goes into a copy of a DEF (a via of the grid's own kind in the VDD net's special wiring) or of a GDS (a
0.9 um square on TopVia2 in the top cell), at POINT in the pad's own coordinates, in the first VDD pad by name
that faces north or south.

With --own-cell (a GDS only) the cut is 1.2 um wide, breaking TV2.a (TopVia2 width 0.9 um only) by itself, and
lies in a cell of its own placed once in the top cell, at CELL_POINT in the same pad, where no other TopVia2 cut
lies within CLEAR: the kit's deck then reports the marker inside that cell, in the cell's own coordinates, as it
does for a fault inside one of the layout's via or fill cells."""

import argparse
import re
import sys

PAD_MASTER = "sg13g2_IOPadVdd"
PAD_SIZE = (80.0, 180.0)
# in the middle of the pad's TopMetal2 pin (7.5 to 72.5 by 141.5 to 156.5 um)
POINT = (40.0, 149.0)
TOPVIA2 = (133, 0)
CUT = 0.9
# beyond the pad's own TopVia2 cuts (up to 155.45 um), over its TopMetal1 bus (up to 178 um)
CELL_POINT = (40.0, 170.0)
CELL_CUT = 1.2
CLEAR = 2.0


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


def damage_gds(source, target, own_cell):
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
    point = instance.dcplx_trans * db.DPoint(*(CELL_POINT if own_cell else POINT))
    half = (CELL_CUT if own_cell else CUT) / 2.0
    cut = db.DBox(point.x - half, point.y - half, point.x + half, point.y + half).to_itype(layout.dbu)
    layer = layout.layer(*TOPVIA2)
    if own_cell:
        clear = int(round(CLEAR / layout.dbu))
        if not top.begin_shapes_rec_touching(layer, cut.enlarged(clear, clear)).at_end():
            fail(f"a TopVia2 cut lies within {CLEAR} um of ({point.x:.3f}, {point.y:.3f}) um")
        cell = layout.create_cell("feed_cut_fault")
        cell.shapes(layer).insert(cut.moved(-cut.center().x, -cut.center().y))
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(cut.center().x, cut.center().y)))
    else:
        top.shapes(layer).insert(cut)
    layout.write(target)
    print(f"feed_cut_on_pad: one TopVia2 cut {2 * half:.1f} um wide at ({point.x:.3f}, {point.y:.3f}) um "
          f"{'in a cell of its own ' if own_cell else ''}in a pad at "
          f"({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) um, in {target}")


parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("source", help="DEF or GDS")
parser.add_argument("target")
parser.add_argument("--own-cell", action="store_true",
                    help="a cut too wide in a cell of its own, beyond the pad's cuts (GDS only)")
args = parser.parse_args()
if args.source.endswith(".def"):
    if args.own_cell:
        fail("--own-cell takes a GDS")
    damage_def(args.source, args.target)
else:
    damage_gds(args.source, args.target, args.own_cell)
