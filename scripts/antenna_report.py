#!/usr/bin/env python3
"""Reads the reports of the antenna decks on the final GDS, places each marker in the layout and fails on any."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

# rule names of the kit's deck, by cumulative layer
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
SHORT = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5", "TopMetal1": "tm1",
         "TopMetal2": "tm2", "Via1": "v1", "Via2": "v2", "Via3": "v3", "Via4": "v4", "TopVia1": "tv1",
         "TopVia2": "tv2"}
RATIO_KEYS = {"Ant.b_Metal1": "m1_ratio", "Ant.e_Metal1": "m1_ratio"}
for layer in METALS[1:]:
    RATIO_KEYS[f"Ant.b_{layer}"] = RATIO_KEYS[f"Ant.e_{layer}"] = f"sum_m1_{SHORT[layer]}"
for layer in VIAS:
    key = "sum_v1" if layer == "Via1" else f"sum_v1_{SHORT[layer]}"
    RATIO_KEYS[f"Ant.d_{layer}"] = RATIO_KEYS[f"Ant.f_{layer}"] = key
CATEGORIES = ["Ant.a", "Ant.c"] + list(RATIO_KEYS) + ["Ant.g", "Ant.h", "Ant.i"]

# layers of the kit's layer table, for tracing a pad's c2p input to its gates
ACTIV, GATPOLY = (1, 0), (5, 0)
CONDUCTORS = [(5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0), (66, 0), (67, 0),
              (125, 0), (126, 0), (133, 0), (134, 0)]
METAL2, METAL2_PIN_TEXT = (10, 0), (10, 25)
OUTPUT_PADS = re.compile(r"sg13g2_IOPadOut\w+$")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NOTES = {
    "kit": "The kit's deck as installed. Any source or drain diffusion on the whole net protects every gate of it.",
    "strict": "The kit's deck credited layer by layer: diffusion protects a gate only at the layers where the metal "
              "patterned so far joins it to the gate.",
}


def fail(message):
    sys.exit(f"antenna_report: {message}")


def read_lef(paths):
    """Size and input pins of each macro."""
    sizes = {}
    inputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro, pin = words[1], None
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:1] == ["PIN"]:
                    pin = words[1]
                elif pin and words[:2] == ["DIRECTION", "INPUT"]:
                    inputs[macro].add(pin)
    return sizes, inputs


def read_def(path):
    """Units, placed components and the nets that end on a c2p pin, with the instances of each such net."""
    units = None
    components = {}
    c2p_nets = {}
    net_members = defaultdict(list)
    section = None
    net = None
    members = False
    component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as text:
        for line in text:
            if section is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = float(found.group(1))
                elif line.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif line.startswith("NETS "):
                    section = "NETS"
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                found = component.match(line)
                if found:
                    name, master, x, y, orient = found.groups()
                    if orient not in ORIENTATIONS:
                        fail(f"{path}: component {name} has orientation {orient}")
                    components[name] = (master, int(x), int(y), orient)
                elif line.lstrip().startswith("- "):
                    fail(f"{path}: component line not understood: {line.strip()}")
            elif section == "NETS":
                found = re.match(r"^\s*- (\S+)", line)
                if found:
                    net = found.group(1)
                    members = True
                if not members:
                    continue
                if re.search(r"(^|\s)\+ ", line):
                    line = re.split(r"(?:^|\s)\+ ", line)[0]
                    members = False
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                    if instance == "PIN":
                        continue
                    net_members[net].append((instance, pin))
                    if pin == "c2p":
                        c2p_nets[instance] = net
    if units is None or not components or not net_members:
        fail(f"{path}: no units, components or nets")
    return units, components, c2p_nets, net_members


def placed_box(place, size, units):
    master, x, y, orient = place
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x / units, y / units, x / units + width, y / units + height)


def merged_layer(layout, cell, layer):
    return db.Region(cell.begin_shapes_rec(layout.layer(*layer))).merged()


def c2p_gates(layout, cell):
    """Gates that the c2p pin of a pad cell drives, in the cell's own coordinates, and the pin's label."""
    labels = [shape.text for shape in cell.shapes(layout.layer(*METAL2_PIN_TEXT)).each()
              if shape.is_text() and shape.text.string == "c2p"]
    if len(labels) != 1:
        fail(f"{cell.name}: {len(labels)} c2p labels on Metal2")
    label = db.Point(labels[0].trans.disp.x, labels[0].trans.disp.y)
    layers = [merged_layer(layout, cell, layer) for layer in CONDUCTORS]
    net = [db.Region() for _ in CONDUCTORS]
    net[CONDUCTORS.index(METAL2)] = layers[CONDUCTORS.index(METAL2)].interacting(
        db.Region(db.Box(label.x - 1, label.y - 1, label.x + 1, label.y + 1)))
    while True:
        grown = [layers[index].interacting(sum((net[other] for other in (index - 1, index + 1)
                                                if 0 <= other < len(CONDUCTORS)), net[index]))
                 for index in range(len(CONDUCTORS))]
        if all(grown[index].area() == net[index].area() for index in range(len(CONDUCTORS))):
            break
        net = grown
    activ = merged_layer(layout, cell, ACTIV)
    gates = (merged_layer(layout, cell, GATPOLY) & activ).interacting(net[0])
    if gates.is_empty():
        fail(f"{cell.name}: no gate found on the c2p input")
    return gates, label


def read_run(directory, name):
    """Run time and exit status of a deck, and the largest memory figure in its log."""
    try:
        text = open(f"{directory}/{name}.run").read()
    except OSError:
        fail(f"{directory}/{name}.run: no record of the run")
    found = re.fullmatch(r"seconds (\d+) exit (\d+)\n", text)
    if not found:
        fail(f"{directory}/{name}.run: not understood: {text!r}")
    try:
        log = open(f"{directory}/{name}.log").read()
        memory = [int(value) for value in re.findall(r"Memory Usage \((\d+)K\)", log)]
    except OSError:
        memory = []
    return int(found.group(1)), int(found.group(2)), max(memory, default=None)


def read_markers(path, deck):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"{path}: {error}")
    generator = root.findtext("generator") or ""
    if f"script='{deck}'" not in generator:
        fail(f"{path}: written by {generator!r}, not by {deck}")
    limits = {}
    if root.find("categories") is None:
        fail(f"{path}: no categories")
    for category in root.find("categories").findall("category"):
        name = category.findtext("name")
        if name not in CATEGORIES or category.find("categories/category") is not None:
            fail(f"{path}: unknown category {name}")
        found = re.search(r"[=:] *([0-9.]+?)\.?$", category.findtext("description") or "")
        limits[name] = float(found.group(1)) if found else None
    missing = [name for name in CATEGORIES if name not in limits]
    if missing:
        fail(f"{path}: categories missing: {' '.join(missing)}")
    markers = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        if category not in limits:
            fail(f"{path}: marker of unknown category {category}")
        shapes = []
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            found = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if found:
                values[found.group(1)] = float(found.group(2))
                continue
            found = re.match(r"(polygon|box): \((.*)\)$", text)
            if not found:
                fail(f"{path}: marker value not understood: {text}")
            points = [db.DPoint(*map(float, pair.split(","))) for pair in found.group(2).split(";")]
            shapes.append(db.DPolygon(points) if found.group(1) == "polygon" else db.DPolygon(db.DBox(*points)))
        if not shapes:
            fail(f"{path}: a {category} marker without a shape")
        key = RATIO_KEYS.get(category)
        markers.append({"category": category, "shapes": shapes, "ratio": values.get(key) if key else None,
                        "limit": limits[category]})
    return markers


class Locator:
    """Which pad input or which placed cell a marker lies on."""

    def __init__(self, layout, units, components, sizes, c2p_nets):
        self.dbu = layout.dbu
        self.cells = defaultdict(list)
        for name, place in components.items():
            if place[0] in sizes:
                box = placed_box(place, sizes[place[0]], units)
                for column in range(int(box.left // 50), int(box.right // 50) + 1):
                    for row in range(int(box.bottom // 50), int(box.top // 50) + 1):
                        self.cells[column, row].append((box, name, place[0]))
        top = layout.cell("evaporite")
        if top is None:
            fail("no top cell evaporite in the GDS")
        pads = {name: components[name] for name in c2p_nets}
        unsized = sorted({place[0] for place in pads.values()} - set(sizes))
        if unsized:
            fail(f"no LEF size for {' '.join(unsized)}")
        self.pad_gates = {}
        for master in sorted({place[0] for place in pads.values()}):
            cell = layout.cell(master)
            if cell is None:
                fail(f"no cell {master} in the GDS")
            gates, label = c2p_gates(layout, cell)
            for instance in top.each_inst():
                if instance.cell_index != cell.cell_index():
                    continue
                point = instance.cplx_trans.trans(label).to_dtype(self.dbu)
                owners = [name for name, place in pads.items() if place[0] == master
                          and placed_box(place, sizes[master], units).contains(point)]
                if len(owners) == 1:
                    self.pad_gates[owners[0]] = gates.transformed(instance.cplx_trans)
        missing = sorted(set(pads) - set(self.pad_gates))
        if missing:
            fail(f"no GDS instance found for the pads {' '.join(missing)}")

    def pad(self, marker):
        region = db.Region([shape.to_itype(self.dbu) for shape in marker["shapes"]])
        for name, gates in self.pad_gates.items():
            if not gates.interacting(region).is_empty():
                return name
        return None

    def cell(self, marker):
        center = marker["shapes"][0].bbox().center()
        inside = [(box.area(), name, master) for box, name, master in
                  self.cells[int(center.x // 50), int(center.y // 50)] if box.contains(center)]
        return min(inside)[1:] if inside else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--deck", nargs=2, action="append", required=True, metavar=("NAME", "DECK"),
                        help="deck run, with NAME.lyrdb, NAME.log and NAME.run in --dir")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    units, components, c2p_nets, net_members = read_def(args.def_file)
    sizes, inputs = read_lef(args.lef)
    c2p_nets = {pad: net for pad, net in c2p_nets.items() if OUTPUT_PADS.match(components[pad][0])}
    if not c2p_nets:
        fail(f"{args.def_file}: no net ends on an output pad's c2p pin")
    locator = Locator(layout, units, components, sizes, c2p_nets)
    input_nets = defaultdict(dict)
    for net, members in net_members.items():
        for instance, pin in members:
            if instance in components and pin in inputs[components[instance][0]]:
                input_nets[instance][pin] = net

    lines = [f"Antenna check of {args.gds} (top cell evaporite)", ""]
    total = 0
    counts = {}
    on_pad = defaultdict(Counter)
    broken = []
    for name, deck in args.deck:
        seconds, status, memory = read_run(args.dir, name)
        lines.append(f"deck {name}: {deck}")
        if name in NOTES:
            lines.append(f"  {NOTES[name]}")
        peak = "not logged" if memory is None else f"{memory / 1048576:.1f} GB"
        lines.append(f"  run time {seconds} s, largest memory logged {peak}, exit status {status}")
        if status != 0:
            broken.append(f"{name} exited with status {status}" + (", timed out" if status == 124 else ""))
            lines.append("")
            continue
        markers = read_markers(f"{args.dir}/{name}.lyrdb", deck)
        by_category = Counter(marker["category"] for marker in markers)
        for category in CATEGORIES:
            if by_category[category]:
                limit = next(marker["limit"] for marker in markers if marker["category"] == category)
                lines.append(f"  {category:<18} {by_category[category]:>5} markers" +
                             ("" if limit is None else f", limit {limit}"))

        # The cumulative rules flag the same gate once for each layer from the first failing one up, so the
        # markers are listed by gate, the worst ratio first.
        gates = defaultdict(list)
        for marker in markers:
            gates[str(marker["shapes"][0])].append(marker)
        listed = []
        for group in gates.values():
            pad = locator.pad(group[0])
            if pad:
                place = f"on the c2p input of {pad}, net {c2p_nets[pad]}"
                on_pad[pad][name] += len(group)
            else:
                owner = locator.cell(group[0])
                place = f"in {owner[0]} ({owner[1]})" if owner else "outside every placed cell"
                pins = input_nets[owner[0]] if owner else {}
                if 0 < len(pins) <= 4:
                    place += ", input " + ", ".join(f"{pin} net {net}" for pin, net in sorted(pins.items()))
                elif pins:
                    place += f", on one of its {len(pins)} inputs"
            center = group[0]["shapes"][0].bbox().center()
            rules = " ".join(f"{marker['category']} " + ("(no ratio)" if marker["ratio"] is None
                                                        else f"{marker['ratio']:.1f}") for marker in group)
            worst = max((marker["ratio"] or 0.0) for marker in group)
            listed.append((-worst, f"  gate at ({center.x:.2f}, {center.y:.2f}) {place}: {rules}"))
        lines += [line for _, line in sorted(listed)]
        lines.append(f"  markers: {len(markers)} on {len(gates)} gates")
        lines.append("")
        counts[name] = len(markers)
        total += len(markers)

    lines.append(f"Nets that end on an output pad's c2p pin: {len(c2p_nets)}")
    for pad in sorted(c2p_nets):
        also = [instance for instance, pin in net_members[c2p_nets[pad]] if instance != pad]
        found = ", ".join(f"{name} {on_pad[pad][name]} markers" if name in counts else f"{name} not read"
                          for name, _ in args.deck)
        lines.append(f"c2p {pad} {components[pad][0]} net {c2p_nets[pad]}: {found}; "
                     f"also on the net: {' '.join(also)}")
    lines.append("")

    summary = ", ".join(f"{name} {count}" for name, count in counts.items())
    problems = broken + ([f"{total} markers ({summary})"] if total else [])
    verdict = f"antenna-gds: FAIL, {'; '.join(problems)}" if problems else f"antenna-gds: PASS, no marker ({summary})"
    lines.append(verdict)
    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if broken or total else 0


if __name__ == "__main__":
    sys.exit(main())
