#!/usr/bin/env python3
"""Pad map of the routed chip as RST tables, written into the integration notes or held against them."""

import argparse
import difflib
import re
import sys

SIDES = ["south", "east", "north", "west"]
PAD_TYPES = {
    "sg13g2_IOPadIn": ("input", None),
    "sg13g2_IOPadVdd": ("core VDD", "vdd"),
    "sg13g2_IOPadVss": ("core VSS", "vss"),
    "sg13g2_IOPadIOVdd": ("I/O VDD", "iovdd"),
    "sg13g2_IOPadIOVss": ("I/O VSS", "iovss"),
}
PADS = 56


class Broken(Exception):
    pass


def read_lef(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and macro not in classes:
                    classes[macro] = " ".join(word for word in words[1:] if word != ";")
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and words[1:2] == [macro]:
                    macro = None
    return sizes, classes


def section(content, name):
    found = re.search(rf"^{name}\b.*?$(.*?)^END {name}\b", content, re.S | re.M)
    return found.group(1) if found else ""


def read_def(path, sizes, classes):
    with open(path) as text:
        content = text.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", content).groups()]

    # pads and bond pads with their boxes
    pads, bonds = {}, {}
    for record in section(content, "COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          record, re.S)
        if not found:
            continue
        name, master, x, y, orient = found.groups()
        kind = classes.get(master, "")
        if not (kind.startswith("PAD") and not kind.endswith("SPACER")) and kind != "COVER":
            continue
        if master not in sizes:
            raise Broken(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
        (bonds if kind == "COVER" else pads)[name] = (master, box)

    # nets of each pin of a pad or bond pad
    nets = {}
    for part in ("NETS", "SPECIALNETS"):
        for record in section(content, part).split(";"):
            name = re.search(r"-\s+(\S+)", record)
            if not name:
                continue
            head = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|SHIELD|NOSHIELD|USE)\b", record, 1)[0]
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if inst in pads or inst in bonds:
                    nets[(inst, pin)] = name.group(1)
                elif inst == "*":
                    nets[("*", pin)] = name.group(1)
    return die, pads, bonds, nets


def read_geometry(path):
    with open(path) as text:
        content = text.read()
    values = {}
    for key in ("keepout_box", "core_box"):
        found = re.search(rf"set {key} \{{([^}}]*)\}}", content)
        if not found:
            raise Broken(f"no {key} in {path}")
        values[key] = [float(value) for value in found.group(1).split()]
    return values


def read_seal_ring(path):
    """Outer and inner edges of the seal ring's drawn shapes, from the GDS."""
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    seals = [inst.cell for inst in top.each_inst() if inst.cell.name.lower().startswith("sealring")]
    if len(seals) != 1:
        raise Broken(f"{len(seals)} seal ring cells in {path}, one expected")
    region = kdb.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).datatype == 0:
            region += kdb.Region(seals[0].begin_shapes_rec(index))
    region.merge()
    if region.is_empty():
        raise Broken(f"the seal ring in {path} has no drawn shape")
    # The ring is drawn as several nested rings, so the innermost hole is the inside of the seal ring.
    holes = sorted(region.holes().each(), key=lambda hole: hole.area())
    if not holes:
        raise Broken(f"the seal ring in {path} does not close")
    outer = region.bbox().to_dtype(layout.dbu)
    inner = holes[0].bbox().to_dtype(layout.dbu)
    return (outer.left, outer.bottom, outer.right, outer.top), (inner.left, inner.bottom, inner.right, inner.top)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def pad_rows(die, pads, bonds, nets):
    rows = []
    used = set()
    for name, (master, box) in pads.items():
        x, y = centre(box)
        distances = {"south": y - die[1], "north": die[3] - y, "west": x - die[0], "east": die[2] - x}
        side = min(distances, key=distances.get)

        # The bond pad is the one outboard of the pad, between it and the die edge.
        outboard = []
        for bond, (_, bond_box) in bonds.items():
            bx, by = centre(bond_box)
            if side in ("south", "north") and box[0] <= bx <= box[2]:
                gap = box[1] - bond_box[3] if side == "south" else bond_box[1] - box[3]
            elif side in ("east", "west") and box[1] <= by <= box[3]:
                gap = bond_box[0] - box[2] if side == "east" else box[0] - bond_box[2]
            else:
                continue
            if gap >= -1e-6:
                outboard.append((gap, bond))
        if not outboard:
            raise Broken(f"pad {name} has no bond pad outboard")
        bond = min(outboard)[1]
        if bond in used:
            raise Broken(f"bond pad {bond} lies outboard of two pads")
        used.add(bond)
        bond_net = nets.get((bond, "pad"))
        if bond_net is None:
            raise Broken(f"bond pad {bond} of {name} is on no net")

        drive = re.search(r"(\d+)mA$", master)
        if master in PAD_TYPES:
            kind, supply_pin = PAD_TYPES[master]
        elif drive and "Out" in master and "Tri" not in master and "InOut" not in master:
            kind, supply_pin = "output", None
        else:
            raise Broken(f"pad {name} is a {master}, which the map does not know")
        if supply_pin:
            own = nets.get((name, supply_pin), nets.get(("*", supply_pin)))
            if own != bond_net:
                raise Broken(f"{kind} pad {name} has its bond pad on {bond_net}, its {supply_pin} pin on {own}")
        elif nets.get((name, "pad")) != bond_net:
            raise Broken(f"pad {name} is on {nets.get((name, 'pad'))}, its bond pad {bond} on {bond_net}")
        rows.append({"side": side, "x": x, "y": y, "instance": name, "signal": bond_net, "type": kind,
                     "drive": f"{drive.group(1)} mA" if kind == "output" else "",
                     "bond": centre(bonds[bond][1])})

    # counter-clockwise from the south-west corner
    def order(row):
        along = {"south": row["x"], "east": row["y"], "north": -row["x"], "west": -row["y"]}[row["side"]]
        return SIDES.index(row["side"]), along
    rows.sort(key=order)
    return rows


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def um(value):
    return f"{value:,.2f}"


def box(values):
    return f"({um(values[0])}, {um(values[1])}) to ({um(values[2])}, {um(values[3])})"


def markers(name):
    """Marker lines of the chip's map, or of the named design's map beside it."""
    if name is None:
        return ".. pad-map start", ".. pad-map end"
    return f".. pad-map {name} start", f".. pad-map {name} end"


def generate(args, run):
    sizes, classes = read_lef(args.lef)
    die, pads, bonds, nets = read_def(args.def_file, sizes, classes)
    if len(pads) != PADS:
        raise Broken(f"{len(pads)} pads in {args.def_file}, {PADS} expected")
    geometry = read_geometry(args.geometry)
    seal_outer, seal_inner = read_seal_ring(args.gds)
    rows = pad_rows(die, pads, bonds, nets)

    start, end = markers(args.map)
    lines = [start, "",
             f"The tables below are generated by ``scripts/pad_map.py`` from the routed layout of run {run},",
             f"in die coordinates with the origin at the die's south-west corner. ``make {args.make_target}`` writes "
             "them again.",
             ""]
    lines += table(["Outline", "Lower left to upper right (um)"], [
        ["die", box(die)],
        ["seal ring, drawn", box(seal_outer)],
        ["inside the seal ring", box(seal_inner)],
        ["core", box(geometry["core_box"])],
        ["keep-out corner", box(geometry["keepout_box"])],
    ])
    lines.append("")
    counts = {side: 0 for side in SIDES}
    body = []
    for number, row in enumerate(rows, 1):
        counts[row["side"]] += 1
        body.append([str(number), row["side"], str(counts[row["side"]]), f"``{row['signal']}``",
                     f"``{row['instance']}``", row["type"], row["drive"] or "-", um(row["bond"][0]),
                     um(row["bond"][1])])
    lines += table(["Pad", "Side", "Place", "Signal", "Instance", "Type", "Drive", "Bond x", "Bond y"], body)
    lines += ["", end]
    return lines


def write_csv(args):
    """The pad map as a CSV view, pads counter-clockwise from the south-west corner, in um."""
    sizes, classes = read_lef(args.lef)
    die, pads, bonds, nets = read_def(args.def_file, sizes, classes)
    if len(pads) != PADS:
        raise Broken(f"{len(pads)} pads in {args.def_file}, {PADS} expected")
    counts = {side: 0 for side in SIDES}
    lines = ["pad,side,place,signal,instance,type,drive_ma,bond_x_um,bond_y_um"]
    for number, row in enumerate(pad_rows(die, pads, bonds, nets), 1):
        counts[row["side"]] += 1
        drive = row["drive"].split()[0] if row["drive"] else ""
        lines.append(f"{number},{row['side']},{counts[row['side']]},{row['signal']},{row['instance']},"
                     f"{row['type']},{drive},{row['bond'][0]:.3f},{row['bond'][1]:.3f}")
    with open(args.csv, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"pad map: {len(lines) - 1} pads written to {args.csv}")


def committed(path, name):
    start, end = markers(name)
    with open(path) as text:
        content = text.read()
    lines = content.split("\n")
    if lines.count(start) != 1 or lines.count(end) != 1:
        raise Broken(f"{path} needs exactly one '{start}' and one '{end}' line")
    first, last = lines.index(start), lines.index(end)
    if last < first:
        raise Broken(f"'{end}' comes before '{start}' in {path}")
    head = "".join(line + "\n" for line in lines[:first])
    tail = "".join("\n" + line for line in lines[last + 1:])
    return content, head, "\n".join(lines[first:last + 1]), tail


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--geometry", required=True, help="floorplan geometry with keepout_box and core_box")
    parser.add_argument("--gds", required=True, help="final GDS, for the seal ring")
    parser.add_argument("--doc", help="document that holds the map between its markers")
    parser.add_argument("--csv", help="write the pad map as a CSV view instead")
    parser.add_argument("--run", help="run that made the layout; in --check, the one the document names")
    parser.add_argument("--check", action="store_true", help="fail where the document's map differs")
    parser.add_argument("--map", help="design whose map stands between '.. pad-map MAP start' and '.. pad-map MAP end', "
                        "beside the chip's own between '.. pad-map start' and '.. pad-map end'")
    parser.add_argument("--make-target", default="pad-map", help="make target that the map names as its writer")
    args = parser.parse_args()
    if args.map is not None and (not re.match(r"[\w.-]+$", args.map) or args.map in ("start", "end")):
        parser.error(f"map name {args.map!r} is not a plain design name")

    if args.csv:
        try:
            write_csv(args)
        except (Broken, OSError, AttributeError) as error:
            print(f"PAD MAP FAIL: {error}")
            return 1
        return 0
    if not args.doc:
        parser.error("give --doc or --csv")
    try:
        content, head, block, tail = committed(args.doc, args.map)
        run = args.run
        if run is None:
            found = re.search(r"routed layout of run ([^\s,]+),", block)
            if not found:
                raise Broken(f"the map in {args.doc} names no run; give --run")
            run = found.group(1)
        elif not args.check and not re.match(r"[\w.-]+$", run):
            raise Broken(f"run name {run!r} is not a plain name")
        lines = generate(args, run)
    except (Broken, OSError, AttributeError) as error:
        print(f"PAD MAP FAIL: {error}")
        return 1

    generated = "\n".join(lines)
    if args.check:
        if generated == block:
            print(f"PAD MAP PASS: {args.doc} holds the map of {args.def_file} (run {run})")
            return 0
        sys.stdout.writelines(difflib.unified_diff((block + "\n").splitlines(True), (generated + "\n").splitlines(True),
                                                   f"{args.doc}", f"{args.def_file}", n=1))
        print(f"\nPAD MAP FAIL: the map in {args.doc} differs from the one of {args.def_file}")
        return 1
    with open(args.doc, "w") as text:
        text.write(head + generated + tail)
    print(f"pad map of run {run}: {len(lines)} lines written into {args.doc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
