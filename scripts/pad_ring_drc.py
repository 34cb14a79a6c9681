#!/usr/bin/env python3
"""The kit's KLayout DRC decks, main and maximal, on the pad ring cut out of a layout.

The sign-off command's DRC takes the kit's pads as black boxes and checks nothing inside them, so what the flow
draws over a pad (the supply feeds' cuts, for one) is checked here, with every rule of both decks. The ring's cells
are the kit's pads, corners, I/O fillers and bond pads. Every ring cell over which the layout draws any shape of its
own (a wire, a via, fill: anything outside the kit's cells) is checked, with CUT_MARGIN around it. On each side of
the ring those windows are joined into their bounding box, so that the cut holds each shape once and keeps the
kit's cells whole, as cells: the decks' hierarchical mode then checks each kind of pad once, not once a window. The
cut is made twice, once with everything drawn there and once with the kit's cells alone, placed as in the layout,
and both decks run on both cuts. A marker counts when it lies within MARK_REACH of a checked cell, so away from the
cuts' edges, and the kit's cells alone do not give it (same rule, same shape, in the top cell's coordinates: a
deck reports a marker inside the cell where it finds it, and that is placed as the cell is). Ring cells with
nothing of the layout's own near them hold only the kit's shapes, and are left out; --cells can narrow the check
to some kinds of ring cell. Any counted marker fails the check, and so does a deck that does not run to its end,
prints an error or leaves no report.

The layout is a GDS, or a DEF streamed with the kit's cell layouts as the GDS merge streams it.
"""

import argparse
import collections
import os
import re
import subprocess
import sys
import time

import klayout.db as kdb
import klayout.rdb as krdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

DECKS = {
    "main": "ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc",
    "maximal": "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc",
}
# the kit's cells of the pad ring, by name
RING_CELLS = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler\d|bondpad_)")
# The cut reaches this far past a ring cell, and markers count within MARK_REACH of one; a shape cut at a cut's
# edge gives markers only there.
CUT_MARGIN = 10.0
MARK_REACH = 5.0
# The die's outline (prBoundary) is no mask layer, and covers every ring cell; the cuts leave it out.
OUTLINE_LAYER = 189


def load(path, lefs, gds_files, map_file):
    if path.endswith(".def"):
        import merge_gds
        return merge_gds.read_def(path, lefs, gds_files, map_file)
    layout = kdb.Layout()
    layout.read(path)
    return layout


def split(layout, top):
    """Two new cells: the kit's ring cells as placed, and everything else of the top (its own shapes and other
    instances), with the ring cells' boxes."""
    kit = layout.create_cell("PAD_RING_KIT_SOURCE")
    own = layout.create_cell("PAD_RING_OWN_SOURCE")
    ring = []
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if RING_CELLS.match(name):
            kit.insert(instance.cell_inst)
            ring.append((name, instance.bbox()))
        else:
            own.insert(instance.cell_inst)
    for index in layout.layer_indexes():
        if layout.get_info(index).layer != OUTLINE_LAYER:
            own.shapes(index).insert(top.shapes(index))
    return kit, own, ring


def touched(layout, own, ring, margin, cells):
    """Ring cells whose names match cells, with a shape of the layout's own within the margin."""
    grow = int(round(margin / layout.dbu))
    found = []
    for name, box in ring:
        if not cells.match(name):
            continue
        area = box.enlarged(grow, grow)
        for index in layout.layer_indexes():
            if not own.begin_shapes_rec_touching(index, area).at_end():
                found.append((name, box))
                break
    return found


def side_of(box, die):
    """The side of the ring that a ring cell lies on: the die's edge nearest to it."""
    near = {"west": box.left - die.left, "east": die.right - box.right, "south": box.bottom - die.bottom,
            "north": die.top - box.top}
    return min(near, key=near.get)


def boxes_of(region):
    """Boxes that cover a region: the bounding box of each of its merged parts, and again while two overlap."""
    while True:
        merged = region.merged()
        boxes = kdb.Region()
        for polygon in merged.each():
            boxes.insert(polygon.bbox())
        if all(polygon.is_box() for polygon in boxes.merged().each()) and boxes.count() == boxes.merged().count():
            return boxes.merged()
        region = boxes


def disjoint(region):
    """Boxes that cover a merged region of boxes without overlapping: its horizontal slabs."""
    result = []
    for polygon in region.merged().each():
        for part in polygon.decompose_trapezoids(kdb.Polygon.TD_htrapezoids):
            if not part.is_box():
                raise ValueError(f"cut region has a part that is not a box: {part}")
            result.append(part.bbox())
    return result


def windows_of(checked, die, grow, by_side):
    """The cut's boxes, by batch: every checked ring cell with grow around it lies inside them, and within a batch
    no two overlap, so that no shape is cut out twice. On each side of the ring the windows that touch or overlap
    are joined into their bounding box; a batch is a side, or the whole ring."""
    sides = collections.defaultdict(kdb.Region)
    members = collections.defaultdict(list)
    for name, box in checked:
        side = side_of(box, die)
        sides[side].insert(box.enlarged(grow, grow))
        members[side].append((name, box))
    if by_side:
        return {side: (members[side], disjoint(boxes_of(region))) for side, region in sides.items()}
    ring = kdb.Region()
    for region in sides.values():
        ring += boxes_of(region)
    return {"ring": ([cell for side in members for cell in members[side]], disjoint(ring))}


def cut_out(layout, sources, windows, name):
    """A new top cell holding, for each window, a clip of each source cell."""
    result = layout.create_cell(name)
    for window in windows:
        for source in sources:
            clipped = layout.clip(source.cell_index(), window)
            result.insert(kdb.CellInstArray(clipped, kdb.Trans()))
    return result


def run_deck(deck, gds, top_name, report, log, threads, kit):
    environment = dict(os.environ, KLAYOUT_PATH=os.path.join(kit, "ihp-sg13g2/libs.tech/klayout"))
    command = ["klayout", "-b", "-r", os.path.join(kit, DECKS[deck]), "-rd", f"input={gds}",
               "-rd", f"topcell={top_name}", "-rd", f"report={report}", "-rd", f"log={log}.deck",
               "-rd", f"threads={threads}"]
    with open(log, "w") as stream:
        return subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, env=environment)


def placements(database, cell_id, memo):
    """Every transformation from a cell of a report database to its top cell, one for each placement."""
    if cell_id in memo:
        return memo[cell_id]
    cell = database.cell_by_id(cell_id)
    if cell.name() == database.top_cell_name and not cell.variant():
        found = [kdb.DCplxTrans()]
    else:
        found = []
        for reference in cell.each_reference():
            found += [outer * reference.trans for outer in placements(database, reference.parent_cell_id, memo)]
        if not found:
            raise ValueError(f"marker cell {cell.qname()} is not placed in {database.top_cell_name}")
    memo[cell_id] = found
    return found


def markers(report):
    """(rule, shape text, bounding box in um) of every marker in a report database, in the top cell's coordinates:
    a marker in a cell placed more than once is one marker at each placement."""
    database = krdb.ReportDatabase("")
    database.load(report)
    found = []
    memo = {}
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        values = []
        for value in item.each_value():
            if value.is_polygon():
                values.append(value.polygon())
            elif value.is_edge_pair():
                values.append(value.edge_pair())
            elif value.is_edge():
                values.append(value.edge())
            elif value.is_box():
                values.append(value.box())
            else:
                raise ValueError(f"{report}: marker of rule {rule} with a value that is not a shape: {value}")
        if not values:
            raise ValueError(f"{report}: marker of rule {rule} without a shape")
        for placement in placements(database, item.cell_id(), memo):
            shapes = [placement * shape for shape in values]
            box = kdb.DBox()
            for shape in shapes:
                box += shape.bbox()
            found.append((rule, " ".join(sorted(str(shape) for shape in shapes)), box))
    return found


def inside(region, box, dbu):
    """Whether a marker's bounding box (um) lies in the region."""
    shape = kdb.Region(kdb.Box(int(round(box.left / dbu)), int(round(box.bottom / dbu)),
                               int(round(box.right / dbu)), int(round(box.top / dbu))))
    return (shape - region).is_empty()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout", help="GDS, or DEF with --lef, --gds and --map")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--map")
    parser.add_argument("--out", required=True, help="folder for the cut layouts, reports and logs")
    parser.add_argument("--threads", type=int, default=1, help="threads of each of the four deck runs")
    parser.add_argument("--jobs", type=int, default=2, help="deck runs at a time")
    parser.add_argument("--by-side", action="store_true",
                        help="cut and check each side of the ring on its own, one after the other")
    parser.add_argument("--cells", default=".*",
                        help="only the ring cells whose names match this (Python regular expression, from the start)")
    args = parser.parse_args()
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        sys.exit("PAD RING DRC FAIL: PDK_ROOT is not set")
    for deck in DECKS.values():
        if not os.path.isfile(os.path.join(kit, deck)):
            sys.exit(f"PAD RING DRC FAIL: the kit's deck {deck} is missing")
    if args.layout.endswith(".def") and not (args.lef and args.gds and args.map):
        sys.exit("PAD RING DRC FAIL: a DEF needs --lef, --gds and --map")
    if not os.path.isfile(args.layout):
        sys.exit(f"PAD RING DRC FAIL: no layout {args.layout}")
    os.makedirs(args.out, exist_ok=True)
    # The decks take a relative report path from the input's folder.
    out = os.path.abspath(args.out)
    started = time.time()

    layout = load(args.layout, args.lef, args.gds, args.map)
    top = layout.top_cell()
    kit_cells, own, ring = split(layout, top)
    pads = sum(1 for name, box in ring if name.startswith("sg13g2_IOPad"))
    if not pads:
        sys.exit(f"PAD RING DRC FAIL: no pad in {top.name}")
    checked = touched(layout, own, ring, CUT_MARGIN, re.compile(args.cells))
    kinds = collections.Counter(re.sub(r"(?<=Filler)\d+$", "", name) for name, box in checked)
    chosen = "," if args.cells == ".*" else f", of those named {args.cells},"
    print(f"pad ring of {top.name}: {len(ring)} ring cells ({pads} pads){chosen} {len(checked)} with shapes of "
          f"the layout's own within {CUT_MARGIN} um: "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())), flush=True)
    if not checked:
        print(f"{time.time() - started:.0f} s")
        print("PAD RING DRC PASS: the layout draws nothing of its own over the ring")
        return
    grow = int(round(CUT_MARGIN / layout.dbu))
    batches = windows_of(checked, top.bbox(), grow, args.by_side)
    totals = {deck: collections.Counter() for deck in DECKS}
    counts = {deck: collections.Counter() for deck in DECKS}
    examples = {deck: collections.defaultdict(list) for deck in DECKS}
    kit_rules = {deck: collections.Counter() for deck in DECKS}
    for label, (cells, windows) in sorted(batches.items()):
        failed = check_batch(layout, kit_cells, own, cells, windows, label, out, args, kit, totals, counts, examples,
                             kit_rules)
        if failed:
            for line in failed:
                print(line)
            sys.exit("PAD RING DRC FAIL: a deck run did not give a report")
        if len(batches) > 1:
            print(f"{label}: {len(cells)} ring cells, {time.time() - started:.0f} s", flush=True)
    counted = 0
    for deck in DECKS:
        print(f"{deck} deck: {totals[deck]['design']} markers on the layout's cut, {totals[deck]['kit']} on the kit "
              f"cells' alone, {totals[deck]['edges']} others farther than {MARK_REACH} um from the checked cells (at "
              f"the cuts' edges), {sum(counts[deck].values())} counted")
        for rule, count in sorted(kit_rules[deck].items()):
            print(f"  kit cells alone  {rule:<16} {count}")
        for rule, count in sorted(counts[deck].items()):
            print(f"  COUNTED          {rule:<16} {count} at {'; '.join(examples[deck][rule])} um")
        counted += sum(counts[deck].values())
    print(f"{time.time() - started:.0f} s")
    if counted:
        sys.exit(f"PAD RING DRC FAIL: {counted} markers of the kit's decks in the pad ring")
    print("PAD RING DRC PASS")


def check_batch(layout, kit_cells, own, checked, windows, label, out, args, kit, totals, counts, examples, kit_rules):
    """Both decks on the cuts of some ring cells; adds to the tallies, and returns the runs that failed."""
    prefix = "" if label == "ring" else f"{label}_"
    cuts = {"design": cut_out(layout, [kit_cells, own], windows, f"PAD_RING_DESIGN_{label.upper()}"),
            "kit": cut_out(layout, [kit_cells], windows, f"PAD_RING_KIT_{label.upper()}")}
    files = {}
    for name, cell in cuts.items():
        files[name] = os.path.join(out, f"{prefix}{name}.gds")
        options = kdb.SaveLayoutOptions()
        options.select_cell(cell.cell_index())
        layout.write(files[name], options)

    # at most --jobs deck runs at a time
    order = [(name, deck) for deck in DECKS for name in cuts]
    waiting = list(order)
    running = {}
    finished = {}
    while waiting or running:
        while waiting and len(running) < args.jobs:
            name, deck = waiting.pop(0)
            stem = os.path.join(out, f"{prefix}{name}_{deck}")
            for old in (stem + ".lyrdb", stem + ".log", stem + ".log.deck"):
                if os.path.exists(old):
                    os.remove(old)
            running[(name, deck)] = (run_deck(deck, files[name], cuts[name].name, stem + ".lyrdb", stem + ".log",
                                              args.threads, kit), stem)
        key = next(iter(running))
        process, stem = running.pop(key)
        finished[key] = (process.wait(), stem)
    failed = []
    found = {}
    for (name, deck) in order:
        status, stem = finished[(name, deck)]
        with open(stem + ".log", errors="replace") as stream:
            text = stream.read()
        ended = re.search(r"completed in", text)
        # The deck can print an error and still exit 0.
        errors = re.findall(r"^ERROR: .*", text, re.MULTILINE)
        if status != 0 or not ended or errors or not os.path.isfile(stem + ".lyrdb"):
            failed.append(f"{deck} deck on the {label} {name} cut: exit {status}, "
                          f"{'ended' if ended else 'did not end'}, {errors[0] if errors else 'no error line'}, "
                          f"see {stem}.log")
            continue
        try:
            found[(name, deck)] = markers(stem + ".lyrdb")
        except (ValueError, RuntimeError) as error:
            failed.append(str(error))
    if failed:
        return failed

    # markers near a checked ring cell, and those that the kit's cells alone do not give
    reach = int(round(MARK_REACH / layout.dbu))
    near = kdb.Region()
    for name, box in checked:
        near.insert(box.enlarged(reach, reach))
    near.merge()
    for deck in DECKS:
        kit_shapes = set()
        for rule, shape, box in found[("kit", deck)]:
            kit_shapes.add((rule, shape))
            kit_rules[deck][rule] += 1
        totals[deck]["design"] += len(found[("design", deck)])
        totals[deck]["kit"] += len(found[("kit", deck)])
        for rule, shape, box in found[("design", deck)]:
            if (rule, shape) in kit_shapes:
                continue
            if not inside(near, box, layout.dbu):
                totals[deck]["edges"] += 1
                continue
            counts[deck][rule] += 1
            if len(examples[deck][rule]) < 3:
                examples[deck][rule].append(f"({box.center().x:.3f}, {box.center().y:.3f})")
    return []


if __name__ == "__main__":
    main()
