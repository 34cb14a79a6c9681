#!/usr/bin/env python3
"""GDS of the routed chip: the DEF with the kit's cell layouts, the seal ring and fill."""

import argparse
import os
import re
import subprocess
import sys

import klayout.db as kdb

KLAYOUT_TECH = "ihp-sg13g2/libs.tech/klayout"
FILL_DATATYPE = 22
# Front-end fill cell, 10 x 5 um: an Activ square as in the kit's filler deck, and two GatPoly bars 1.1 um from it
# and from the next cell's square, so that both layers reach their global densities outside the cells.
FILL_PITCH = (10.0, 5.0)
ACTIV_SQUARE = (0.0, 0.0, 3.4, 3.4)
POLY_BARS = ((4.5, 0.0, 8.9, 1.4), (4.5, 2.5, 8.9, 3.9))
# distance of front-end fill from the outline of every cell, macro and pad, and from the seal ring
FRONT_END_CLEARANCE = 2.0
DRAWING_GRID = 0.005
# Added metal fill: 5 x 1 um bars and 1 um squares, 0.44 um from other fill and from all other metal (the fill
# rules ask 0.42 from metal and at most 5 um of width). The flag tells whether the layer routes along x.
METAL_FILL = {"Metal2": (10, False), "Metal3": (30, True), "Metal4": (50, False), "Metal5": (67, True)}
METAL_FILL_SIZE = (5.0, 1.0)
METAL_FILL_SPACE = 0.44
METAL_FILL_SQUARE = 1.0
# layers that also get pocket fill, and its tile
POCKET_FILL = {"Metal2"}
POCKET_TILE = 4.5


def read_def(def_path, lefs, gds_files, map_file):
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = map_file
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.dbu = 0.001
    config.produce_cell_outlines = False
    macros = []
    for path in gds_files:
        macro = kdb.Layout()
        macro.read(path)
        macros.append(macro)
    config.macro_layouts = macros
    layout = kdb.Layout()
    layout.read(def_path, options)

    # Every placed master must come from a GDS, not from its LEF abstract.
    drawn = {cell.name for macro in macros for cell in macro.each_cell()}
    top = layout.top_cell()
    masters = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
    abstract = sorted(name for name in masters if name not in drawn and not name.startswith("VIA_"))
    if abstract:
        sys.exit(f"merge: no GDS for {', '.join(abstract[:10])}")
    return layout


def run_kit_script(script, arguments, kit):
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=os.path.join(kit, KLAYOUT_TECH))
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", script] + arguments
    print(" ".join(command), flush=True)
    subprocess.run(command, env=environment, check=True)


def front_end_fill(layout, top, keepout, seal_layer):
    """Activ and GatPoly fill inside the seal ring, outside every instance of the design and the keep-out."""
    dbu = layout.dbu
    clearance = int(round(FRONT_END_CLEARANCE / dbu))
    seal = kdb.Region(top.begin_shapes_rec(seal_layer)).merged()
    inside = seal.holes().sized(-clearance)
    blocked = kdb.Region()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.startswith("VIA_") or name.endswith("FILL_CELL") or name == "sealring":
            continue
        blocked.insert(instance.bbox())
    blocked.size(clearance)
    blocked.insert(kdb.Box(*[int(round(value / dbu)) for value in keepout]))
    free = inside - blocked

    fill_cell = layout.create_cell("evaporite_fill_frontend")
    fill_cell.shapes(layout.layer(1, FILL_DATATYPE)).insert(kdb.Box(*[int(round(value / dbu)) for value in ACTIV_SQUARE]))
    for bar in POLY_BARS:
        fill_cell.shapes(layout.layer(5, FILL_DATATYPE)).insert(kdb.Box(*[int(round(value / dbu)) for value in bar]))

    # Cells stand on a lattice from the die's origin whose pitch is a multiple of the 5 nm drawing grid, and every
    # size is rounded to the database unit, not truncated: 1.4 um truncated to 1,399 nm put each GatPoly bar's top
    # edge off the grid.
    step_x, step_y = (int(round(value / dbu)) for value in FILL_PITCH)
    grid = int(round(DRAWING_GRID / dbu))
    if step_x % grid or step_y % grid:
        sys.exit(f"merge: front-end fill pitch {FILL_PITCH} is off the {DRAWING_GRID} um grid")
    area = free.bbox()
    column0 = area.left // step_x
    row0 = area.bottom // step_y
    lattice = shape_grid(kdb.Box(column0 * step_x, row0 * step_y, area.right + step_x, area.top + step_y),
                         step_x, step_y, 0, 0.0)
    # the lattice's cells abut, so they are taken one by one and not merged
    lattice.merged_semantics = False
    kept = lattice.inside(free)
    off_grid = kdb.Region(fill_cell.begin_shapes_rec(layout.layer(5, FILL_DATATYPE))).grid_check(grid, grid)
    if not off_grid.is_empty():
        sys.exit(f"merge: the front-end fill cell has GatPoly off the {DRAWING_GRID} um grid")
    for box in kept.each():
        corner = box.bbox().p1
        if corner.x % grid or corner.y % grid:
            sys.exit(f"merge: front-end fill cell at {corner} is off the grid")
        top.insert(kdb.CellInstArray(fill_cell.cell_index(), kdb.Trans(corner)))
    return kept.count()


def clear_keepout(layout, top, keepout):
    """Fill that the kit's script drew into the keep-out corner comes out again, and then nothing may be left there.

    The project's own fill keeps out of the corner by itself."""
    box = kdb.Box(*[int(round(value / layout.dbu)) for value in keepout])
    removed = 0
    for instance in list(top.each_overlapping_inst(box)):
        name = layout.cell(instance.cell_index).name
        if name.endswith("FILL_CELL"):
            instance.delete()
            removed += 1
    for index in layout.layer_indexes():
        if layout.get_info(index).datatype != FILL_DATATYPE:
            continue
        shapes = top.shapes(index)
        for shape in list(shapes.each_overlapping(box)):
            shapes.erase(shape)
            removed += 1
    left = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        # The outlines of the die (189/4) and of the seal ring (39/4) cover the whole die, corner included.
        if (info.layer, info.datatype) in ((189, 4), (39, 4)):
            continue
        left += kdb.Region(top.begin_shapes_rec_overlapping(index, box)).interacting(kdb.Region(box)).count()
    return removed, left


def shape_grid(area, width, height, space, shift):
    """A region of boxes on a regular grid over the area, flattened from a cell array."""
    scratch = kdb.Layout()
    layer = scratch.layer(1, 0)
    shape = scratch.create_cell("shape")
    shape.shapes(layer).insert(kdb.Box(0, 0, width, height))
    holder = scratch.create_cell("grid")
    step_x = width + space
    step_y = height + space
    origin = kdb.Vector(area.left + int(shift * step_x), area.bottom + int(shift * step_y))
    columns = (area.width() - width) // step_x
    rows = (area.height() - height) // step_y
    holder.insert(kdb.CellInstArray(shape.cell_index(), kdb.Trans(origin), kdb.Vector(step_x, 0), kdb.Vector(0, step_y),
                                    columns, rows))
    grid = kdb.Region()
    grid.insert(holder.begin_shapes_rec(layer))
    return grid


def pocket_fill(area, blocked, space):
    """Fill of every free pocket at least the minimum fill width across, cut into tiles no wider than the maximum.

    Via landing pads leave Metal2 pockets too short for the bars and squares of the grid passes; the tiles, with
    the fill spacing between them, take what is left."""
    grid = int(round(DRAWING_GRID / 0.001))
    tile = int(round(POCKET_TILE / 0.001))
    narrowest = int(round(METAL_FILL_SQUARE / 0.001))
    left = area.left // grid * grid
    bottom = area.bottom // grid * grid
    tiles = shape_grid(kdb.Box(left, bottom, area.right, area.top), tile, tile, space, 0.0)
    free = kdb.Region(area) - blocked
    pockets = (free & tiles).sized(-(narrowest // 2)).sized(narrowest // 2)

    # Only rectangles are kept, each at least the minimum width across and the fill spacing from every other: an
    # opened pocket can have steps whose necks and notches break the fill's minimum width and space, and two
    # pockets that a neck joined before the opening can stand closer than the spacing. A pocket that is no
    # rectangle gives its horizontal slabs; within each tile, the largest shapes are taken first.
    step = tile + space
    candidates = {}
    for polygon in pockets.each():
        pieces = [polygon.bbox()] if polygon.is_box() else \
            [piece.bbox() for piece in polygon.decompose_trapezoids(kdb.Polygon.TD_htrapezoids)]
        for box in pieces:
            if box.width() >= narrowest and box.height() >= narrowest:
                key = ((box.left - left) // step, (box.bottom - bottom) // step)
                candidates.setdefault(key, []).append(box)
    fill = kdb.Region()
    for boxes in candidates.values():
        taken = []
        for box in sorted(boxes, key=lambda box: -box.area()):
            if all(box.left >= other.right + space or other.left >= box.right + space
                   or box.bottom >= other.top + space or other.bottom >= box.top + space for other in taken):
                taken.append(box)
                fill.insert(box)
    return fill


def metal_top_up(layout, top, keepout, seal_layer):
    """Fill bars and squares in the gaps that the kit's fill leaves between the routes on Metal2 to Metal5.

    The kit's fill keeps a coarse grid and 1.5 um from other metal, and via landing pads break the gaps between
    the routes into short pieces, so the core's 800 um windows stay under the minimum coverage. Each pass lays a
    grid of one shape over the die and keeps the shapes that touch nothing within the spacing."""
    dbu = layout.dbu
    seal = kdb.Region(top.begin_shapes_rec(seal_layer)).merged()
    inside = seal.holes()
    area = inside.bbox()
    keepout_box = kdb.Box(*[int(round(value / dbu)) for value in keepout])
    space = int(round(METAL_FILL_SPACE / dbu))
    outside = kdb.Region(area.enlarged(space, space)) - inside
    outside.insert(keepout_box)
    added = {}
    for name, (number, along_x) in METAL_FILL.items():
        taken = kdb.Region()
        for datatype in (0, 2, FILL_DATATYPE, 23):
            index = layout.find_layer(number, datatype)
            if index is not None:
                taken += kdb.Region(top.begin_shapes_rec(index))
        index = layout.find_layer(160, 0)
        if index is not None:
            taken += kdb.Region(top.begin_shapes_rec(index))
        blocked = taken.merged().sized(space) + outside
        long_side, short_side = (int(round(value / dbu)) for value in METAL_FILL_SIZE)
        square = int(round(METAL_FILL_SQUARE / dbu))
        shapes = [(long_side, short_side), (short_side, long_side)]
        if not along_x:
            shapes.reverse()
        shapes.append((square, square))
        fill = kdb.Region()
        for width, height in shapes:
            for shift in (0.0, 0.5):
                grid = shape_grid(area, width, height, space, shift)
                kept = grid.not_interacting(blocked)
                fill += kept
                blocked += kept.sized(space)
        if name in POCKET_FILL:
            pockets = pocket_fill(area, blocked, space)
            fill += pockets
            print(f"metal fill: {pockets.count()} pocket shapes on {name}", flush=True)
        cell = layout.create_cell(f"evaporite_fill_{name}")
        cell.shapes(layout.layer(number, FILL_DATATYPE)).insert(fill)
        top.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans()))
        added[name] = fill.count()
        print(f"metal fill: {fill.count()} more shapes on {name}", flush=True)
    return added


def report_density(layout, top):
    """Global density of each filled layer over the die, drawn shapes and fill together."""
    store = kdb.DeepShapeStore()
    die = top.dbbox()
    layers = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
              "TopMetal1": 126, "TopMetal2": 134}
    for name, number in layers.items():
        region = kdb.Region()
        for datatype in (0, FILL_DATATYPE):
            index = layout.find_layer(number, datatype)
            if index is not None:
                region += kdb.Region(top.begin_shapes_rec(index), store)
        area = region.merged().area() * layout.dbu * layout.dbu
        print(f"density {name:<10} {100.0 * area / die.area():5.1f}%", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--geometry", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    kit = os.environ["PDK_ROOT"]
    with open(args.geometry) as geometry:
        found = re.search(r"set keepout_box \{([^}]*)\}", geometry.read())
    if not found:
        sys.exit(f"merge: no keepout_box in {args.geometry}")
    keepout = [float(value) for value in found.group(1).split()]
    scripts = os.path.join(kit, KLAYOUT_TECH, "tech/scripts")

    # intermediate layouts, kept beside the GDS
    work = os.path.join(os.path.dirname(os.path.abspath(args.out)), "work")
    os.makedirs(work, exist_ok=True)
    # cells and routing
    layout = read_def(args.def_file, args.lef, args.gds, args.map)
    top_name = layout.top_cell().name
    die = layout.top_cell().bbox()
    merged = os.path.join(work, "merged.gds")
    layout.write(merged)
    print(f"merged: {top_name}, die {die.width() * layout.dbu:.2f} x {die.height() * layout.dbu:.2f} um", flush=True)

    # seal ring, over the whole die
    sealed = os.path.join(work, "sealed.gds")
    run_kit_script(os.path.join(scripts, "sealring.py"),
                   ["-rd", f"width={die.width() * layout.dbu}", "-rd", f"height={die.height() * layout.dbu}",
                    "-rd", f"input={merged}", "-rd", f"output={sealed}"], kit)

    # Metal and TopMetal fill by the kit's script. Its Activ and GatPoly step takes too long on a die of this
    # size, so that fill is drawn here in tiles.
    filled = os.path.join(work, "filled.gds")
    run_kit_script(os.path.join(scripts, "filler.py"), ["-rd", f"output_file={filled}", "-rd", "no_activ", sealed], kit)

    layout = kdb.Layout()
    layout.read(filled)
    top = layout.cell(top_name)
    seal_layer = layout.layer(39, 0)
    cells = front_end_fill(layout, top, keepout, seal_layer)
    metal_top_up(layout, top, keepout, seal_layer)
    removed, left = clear_keepout(layout, top, keepout)
    print(f"front-end fill: {cells} cells; {removed} fill cells and shapes taken out of the keep-out corner", flush=True)
    if left:
        sys.exit(f"merge: {left} shapes in the keep-out corner")
    print("keep-out corner: empty on every layer", flush=True)
    layout.write(args.out)
    report_density(layout, top)
    print(f"wrote {args.out}, {os.path.getsize(args.out) / 1e6:.1f} MB")


if __name__ == "__main__":
    main()
