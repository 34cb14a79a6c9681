#!/usr/bin/env python3
"""Deliberate test fault: a copy of the final GDS with a long Metal2 antenna on the c2p input of one output pad.

The wire leaves the pad's c2p pin towards the core, runs along the gap between the pad row and the core to the
empty north-east corner, and ends in a plate that fills the corner. The pad's own input diffusion holds the net
to the deck's higher limit, so the antenna is made large enough to break that one too."""

import argparse
import re
import sys

import klayout.db as db

METAL2, METAL2_PIN_TEXT = (10, 0), (10, 25)
SPACE = 0.5
MARGIN = 10.0


def fail(message):
    sys.exit(f"long_pad_antenna: {message}")


parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("def_file")
parser.add_argument("target")
parser.add_argument("--geometry", required=True, help="floorplan geometry with core_box and keepout_box")
parser.add_argument("--pad", default="u_pad_host_irq")
parser.add_argument("--width", type=float, default=2.0)
args = parser.parse_args()

# floorplan boxes
boxes = {}
with open(args.geometry) as text:
    for line in text:
        found = re.match(r"set (core_box|keepout_box) \{([^}]*)\}", line)
        if found:
            boxes[found.group(1)] = [float(value) for value in found.group(2).split()]
if set(boxes) != {"core_box", "keepout_box"}:
    fail(f"{args.geometry}: no core_box and keepout_box")

# pad placement and its c2p net
units = placement = net = None
with open(args.def_file) as text:
    for line in text:
        found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = float(found.group(1))
        found = re.match(rf"\s*- {re.escape(args.pad)} (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if found:
            placement = (found.group(1), int(found.group(2)) / units, int(found.group(3)) / units)
        found = re.match(r"\s*- (\S+) .*\( " + re.escape(args.pad) + r" c2p \)", line)
        if found:
            net = found.group(1)
if units is None or placement is None or net is None:
    fail(f"{args.def_file}: no placed {args.pad} with a net on c2p")
master, pad_x, pad_y = placement

layout = db.Layout()
layout.read(args.source)
dbu = layout.dbu
top = layout.cell("evaporite")
cell = layout.cell(master)
if top is None or cell is None:
    fail(f"{args.source}: no evaporite or {master} cell")
metal2 = layout.layer(*METAL2)

# c2p pin of the pad master, then the pad instance at the DEF location
labels = [shape.text for shape in cell.shapes(layout.layer(*METAL2_PIN_TEXT)).each()
          if shape.is_text() and shape.text.string == "c2p"]
if len(labels) != 1:
    fail(f"{master}: {len(labels)} c2p labels on Metal2")
label = db.Box(labels[0].trans.disp.x - 1, labels[0].trans.disp.y - 1, labels[0].trans.disp.x + 1,
               labels[0].trans.disp.y + 1)
pin = db.Region(cell.shapes(metal2)).merged().interacting(db.Region(label))
if pin.is_empty():
    fail(f"{master}: no Metal2 shape under the c2p label")
instances = [instance for instance in top.each_inst() if instance.cell_index == cell.cell_index()]
distance, instance = min(((instance.dbbox().p1 - db.DPoint(pad_x, pad_y)).length(), instance)
                         for instance in instances)
if distance > 2.0:
    fail(f"no {master} instance at {args.pad}'s location ({pad_x}, {pad_y})")
pin = pin.transformed(instance.cplx_trans).bbox().to_dtype(dbu)
pad = instance.dbbox()
core = db.DBox(*boxes["core_box"])
corner = db.DBox(*boxes["keepout_box"])
if not (pad.bottom >= core.top and corner.top == core.top):
    fail(f"{args.pad} is not on the north row above the reserved corner")

# other nets' Metal2 near the route
window = db.DBox(pin.left - 20, corner.bottom, corner.right, pad.bottom + 5)
metal = db.Region(top.begin_shapes_rec_touching(metal2, window.to_itype(dbu))).merged()
own = metal.interacting(db.Region(pin.to_itype(dbu)))
blocked = (metal - own).sized(int(SPACE / dbu))

half = args.width / 2
x = pin.center().x
route = None
for step in range(1, int((pad.bottom - core.top) / 2)):
    y = pad.bottom - 2.0 * step
    if y - half < core.top + 2.0:
        break
    segments = [db.DBox(x - half, y - half, x + half, pin.bottom),
                db.DBox(x - half, y - half, corner.left + MARGIN + half, y + half),
                db.DBox(corner.left + MARGIN - half, corner.top - MARGIN, corner.left + MARGIN + half, y + half),
                db.DBox(corner.left + MARGIN, corner.bottom + MARGIN, corner.right - MARGIN, corner.top - MARGIN)]
    wire = db.Region([box.to_itype(dbu) for box in segments]).merged()
    if (wire & blocked).is_empty():
        route = wire
        break
if route is None:
    fail(f"no free Metal2 path from {args.pad}'s c2p pin to the reserved corner")

for polygon in route.each():
    top.shapes(metal2).insert(polygon)
layout.write(args.target)
area = route.area() * dbu * dbu
print(f"long_pad_antenna: {area:.0f} um2 of Metal2 on the c2p pin of {args.pad} ({master}, net {net}), "
      f"along the gap at y {y:.1f} um and over the reserved corner")
print(f"long_pad_antenna: wrote {args.target}")
