#!/usr/bin/env python3
"""Holds a placed or routed layout (DEF) and the flow's settings to the floorplan, scan and layout targets of the
specification."""

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

# figures of the specification (Floorplan, Power and test)
ONE_SIDED_CHANNEL = 40.0
TWO_SIDED_CHANNEL = 100.0
KEEPOUT_SHARE = 0.2
# Utilization is held to its target at the end of the flow. The placed layout lacks the clock trees, repair, spares
# and diodes, about a tenth of the cell area, so it may lie lower.
UTILIZATION_TOLERANCE = 0.01
UTILIZATION_PLACED_BELOW = 0.04
TM2_WIDE = 5.0
TM2_SPACE = 5.0
TM2_RUN = 50.0
SIGNAL_TOP = "Metal5"
SUPPLY_LAYERS = {"Metal1", "Metal5", "TopMetal1", "TopMetal2"}
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SPARE_REACH = 150.0
SPARE_SHARE = (0.015, 0.03)
DECAP_SHARE = 0.05
ROLES = [
    (r"u_sub_ram[01]\b", "FS"),
    (r"u_map_ram[02]\b", "FS"),
    (r"u_map_ram[13]\b", "N"),
    (r"u_dly_ram\b", "N"),
]
SIDE_PORTS = {
    "WEST": r"smp_",
    "EAST": r"wf_",
    "NORTH": r"spi_|host_irq$",
    "SOUTH": r"core_clk$|rst_n$|test_mode$|scan_(in|out|en)\b",
}
SUPPLY_PADS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS", "sg13g2_IOPadIOVdd": "IOVDD",
               "sg13g2_IOPadIOVss": "IOVSS"}

# cell roles by master
BUFFER = re.compile(r"sg13g2_(buf|clkbuf|dlygate\w*)_")
INVERTER = re.compile(r"sg13g2_(inv|clkinv)_")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_")
FILLER = re.compile(r"sg13g2_(fill|decap)_")
SPARE = re.compile(r"spare_(\d+)_")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# The outline markers of the die and of the seal ring cover the whole die, corner included.
GDS_OUTLINES = {(189, 4), (39, 4)}


class Library:
    """Sizes, classes, pin directions, layers and vias of the LEF files."""

    def __init__(self, paths):
        self.sizes = {}
        self.classes = {}
        self.directions = defaultdict(dict)
        self.top_shapes = defaultdict(list)
        self.layers = []
        self.widths = {}
        self.types = {}
        self.vias = {}
        self.sites = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        macro = via = layer = site = pin = skip = None
        shape_layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                key = words[0].upper()
                ending = key == "END" and len(words) > 1
                if skip:
                    if ending and words[1] == skip:
                        skip = None
                elif macro:
                    if ending and words[1] == macro:
                        macro = pin = None
                    elif key == "CLASS" and macro not in self.classes:
                        self.classes[macro] = " ".join(word for word in words[1:] if word != ";")
                    elif key == "SIZE":
                        self.sizes[macro] = (float(words[1]), float(words[3]))
                    elif key == "PIN":
                        pin = words[1]
                    elif key == "DIRECTION" and pin:
                        self.directions[macro][pin] = words[1]
                    elif ending and words[1] == pin:
                        pin = None
                    elif key == "LAYER":
                        shape_layer = words[1]
                    elif key == "RECT" and shape_layer == "TopMetal2":
                        self.top_shapes[macro].append(rect_of(words))
                elif via:
                    if ending and words[1] == via:
                        via = None
                    elif key == "LAYER":
                        shape_layer = words[1]
                    elif key == "RECT":
                        self.add_via_shape(via, shape_layer, rect_of(words))
                elif layer:
                    if ending and words[1] == layer:
                        layer = None
                    elif key == "TYPE":
                        self.types[layer] = words[1]
                    elif key == "WIDTH" and len(words) == 3 and layer not in self.widths:
                        self.widths[layer] = float(words[1])
                elif site:
                    if ending and words[1] == site:
                        site = None
                    elif key == "SIZE":
                        self.sites[site] = (float(words[1]), float(words[3]))
                elif key == "MACRO":
                    macro = words[1]
                elif key == "VIA":
                    via = words[1]
                    self.vias[via] = {}
                elif key in ("VIARULE", "NONDEFAULTRULE"):
                    skip = words[1]
                elif key in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                    skip = words[0]
                elif key == "LAYER":
                    layer = words[1]
                    self.layers.append(layer)
                elif key == "SITE":
                    site = words[1]

    def add_via_shape(self, via, layer, box):
        old = self.vias[via].get(layer)
        self.vias[via][layer] = box if old is None else union(old, box)

    def kind(self, master):
        return self.classes.get(master, "").split(" ")[0]


def rect_of(words):
    numbers = [float(word) for word in words[1:] if re.match(r"-?[\d.]+$", word)]
    return tuple(numbers[-4:])


def union(a, b):
    return (min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3]))


class Layout:
    def __init__(self, path, library):
        self.library = library
        self.units = 1000.0
        self.components = {}
        self.rows = []
        self.pins = []
        self.pin_shapes = []
        self.blockages = []
        self.special = defaultdict(list)
        self.special_rects = defaultdict(list)
        self.special_vias = defaultdict(list)
        self.connections = defaultdict(list)
        self.special_connections = defaultdict(list)
        self.routing = []
        self.rules = {}
        self.fills = []
        self.unparsed = []
        self.turned_vias = {}
        self.glued = False
        self.read(path)

    def read(self, path):
        with open(path) as text:
            content = text.read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))

        # components
        section = self.section(content, "COMPONENTS")
        for record in section.split(";"):
            found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                              record, re.S)
            if found:
                name, master, _, x, y, orient = found.groups()
                self.components[name] = (master, self.um(x), self.um(y), orient)
            elif re.search(r"-\s+\S+\s+\S+", record):
                name, master = re.search(r"-\s+(\S+)\s+(\S+)", record).groups()
                self.components[name] = (master, None, None, None)

        # rows
        for found in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)",
                                 content, re.M):
            site = found.group(1)
            x, y, count, rows, step = (int(value) for value in found.groups()[1:])
            self.rows.append((self.um(x), self.um(y), self.um(x + count * step), self.um(y), site))

        # pins and their shapes
        for record in self.section(content, "PINS").split(";"):
            name = re.search(r"-\s+(\S+)", record)
            for port in re.split(r"\+\s+PORT\b", record):
                found = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
                if not found:
                    continue
                x, y, orient = self.um(found.group(1)), self.um(found.group(2)), found.group(3)
                self.pins.append((x, y))
                for layer, *corners in re.findall(r"\+\s+LAYER\s+(\S+)[^(]*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                                  r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                    a = transform(self.um(corners[0]), self.um(corners[1]), orient)
                    b = transform(self.um(corners[2]), self.um(corners[3]), orient)
                    box = (x + min(a[0], b[0]), y + min(a[1], b[1]), x + max(a[0], b[0]), y + max(a[1], b[1]))
                    self.pin_shapes.append((name.group(1), layer, box))

        # blockages
        for record in self.section(content, "BLOCKAGES").split(";"):
            found = re.search(r"-\s+(LAYER\s+(\S+)|PLACEMENT).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                              record, re.S)
            if found:
                kind = found.group(2) or "PLACEMENT"
                self.blockages.append((kind, *(self.um(value) for value in found.groups()[2:])))

        # vias and wide-wire rules of the design
        for record in self.section(content, "VIAS").split(";"):
            self.read_via(record)
        for record in self.section(content, "NONDEFAULTRULES").split(";"):
            name = re.search(r"-\s+(\S+)", record)
            if name:
                self.rules[name.group(1)] = {layer: self.um(width) for layer, width in
                                             re.findall(r"\+\s+LAYER\s+(\S+)\s+WIDTH\s+(\d+)", record)}

        # supply nets
        for record in self.section(content, "SPECIALNETS").split(";"):
            name = re.search(r"-\s+(\S+)", record)
            if not name:
                continue
            net = name.group(1)
            start = re.search(r"\+\s+(?:ROUTED|FIXED|COVER|SHIELD)\b|\+\s+(?:RECT|POLYGON|VIA)\s", record)
            head = record if start is None else record[:start.start()]
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                self.special_connections[net].append((inst, pin))
            if start is None:
                continue
            for shape in self.wiring(record[start.start():], True, net):
                if shape[0] == "wire":
                    _, layer, width, x0, y0, x1, y1, _, _ = shape
                    self.special[net].append((layer, width, x0, y0, x1, y1))
                elif shape[0] == "via":
                    self.special_vias[net].append(shape[1:])
                else:
                    self.special_rects[net].append(shape[1:])

        # signal nets: connections now, routing kept for the routed checks
        section = self.section(content, "NETS")
        opening, closing = section.count("("), section.count(")")
        self.glued = not (section.count(" ( ") == opening and section.count(" )") == closing
                          and section.count(") ") + section.count(")\n") == closing)
        for record in section.split(";"):
            name = re.search(r"-\s+(\S+)", record)
            if not name:
                continue
            routed = re.search(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b", record)
            head = record if routed is None else record[:routed.start()]
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                self.connections[name.group(1)].append((inst, pin))
            if routed is not None:
                rule = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", head)
                self.routing.append((name.group(1), rule.group(1) if rule else None, record[routed.start():]))

        # fill
        for record in self.section(content, "FILLS").split(";"):
            layer = re.search(r"-\s+LAYER\s+(\S+)", record)
            if layer:
                points = [(self.um(x), self.um(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)]
                if len(points) < 2:
                    self.unparsed.append(f"fill {record.strip()[:60]}")
                    continue
                xs, ys = [point[0] for point in points], [point[1] for point in points]
                self.fills.append((layer.group(1), (min(xs), min(ys), max(xs), max(ys))))
                continue
            via = re.search(r"-\s+VIA\s+(\S+)", record)
            if via:
                for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", record):
                    for layer, box in self.via_shapes(via.group(1), self.um(x), self.um(y)):
                        self.fills.append((layer, box))

    def read_via(self, record):
        name = re.search(r"-\s+(\S+)", record)
        if not name:
            return
        via = name.group(1)
        shapes = {}
        for layer, *corners in re.findall(r"\+\s+RECT\s+(\S+)(?:\s+\+\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                          r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record):
            box = tuple(self.um(value) for value in corners)
            box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
            shapes[layer] = union(shapes[layer], box) if layer in shapes else box
        if "+ VIARULE" in record:
            def numbers(keyword, count):
                found = re.search(rf"\+\s+{keyword}((?:\s+-?\d+){{{count}}})", record)
                return [self.um(value) for value in found.group(1).split()] if found else None
            cut = numbers("CUTSIZE", 2)
            spacing = numbers("CUTSPACING", 2)
            enclosure = numbers("ENCLOSURE", 4)
            rowcol = re.search(r"\+\s+ROWCOL\s+(\d+)\s+(\d+)", record)
            layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", record)
            if not (cut and spacing and enclosure and layers):
                self.unparsed.append(f"via {via}")
                return
            rows, columns = (int(value) for value in rowcol.groups()) if rowcol else (1, 1)
            origin = numbers("ORIGIN", 2) or [0.0, 0.0]
            offset = numbers("OFFSET", 4) or [0.0, 0.0, 0.0, 0.0]
            half_x = (columns * cut[0] + (columns - 1) * spacing[0]) / 2
            half_y = (rows * cut[1] + (rows - 1) * spacing[1]) / 2
            bottom, cut_layer, top = layers.groups()
            for layer, grow_x, grow_y, shift_x, shift_y in ((bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                                                            (cut_layer, 0.0, 0.0, 0.0, 0.0),
                                                            (top, enclosure[2], enclosure[3], offset[2], offset[3])):
                x, y = origin[0] + shift_x, origin[1] + shift_y
                shapes[layer] = (x - half_x - grow_x, y - half_y - grow_y, x + half_x + grow_x, y + half_y + grow_y)
        if not shapes:
            self.unparsed.append(f"via {via}")
            return
        self.library.vias[via] = shapes

    def via_shapes(self, via, x, y, orient="N", array=None):
        turned = self.turned_vias.get((via, orient))
        if turned is None:
            shapes = self.library.vias.get(via)
            if shapes is None:
                self.unparsed.append(f"via {via} has no definition")
                return []
            turned = []
            for layer, box in shapes.items():
                a = transform(box[0], box[1], orient)
                b = transform(box[2], box[3], orient)
                turned.append((layer, (min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))))
            self.turned_vias[(via, orient)] = turned
        placed = []
        for layer, box in turned:
            box = (x + box[0], y + box[1], x + box[2], y + box[3])
            if array:
                columns, rows, step_x, step_y = array
                box = (box[0], box[1], box[2] + (columns - 1) * step_x, box[3] + (rows - 1) * step_y)
            placed.append((layer, box))
        return placed

    def wiring(self, text, special, net, rule=None):
        """Shapes of one net's wiring: ('wire', layer, width, x0, y0, x1, y1, ext0, ext1), ('via', layer, box)
        for each layer of a via, and ('rect', layer, box)."""
        if (self.glued or special) and re.search(r"[^\s(]\(|\([^\s(]|[^\s)]\)|\)[^\s)]", text):
            text = text.replace("(", " ( ").replace(")", " ) ")
        tokens = text.split()
        count = len(tokens)
        widths = self.library.widths
        shapes = []
        index = 0

        def point(at):
            if at + 3 >= count or tokens[at] != "(":
                raise ValueError(f"point expected at {' '.join(tokens[at:at + 4])}")
            x, y = tokens[at + 1], tokens[at + 2]
            end = at + 3
            extension = None
            if tokens[end] != ")":
                extension = self.um(tokens[end])
                end += 1
            if tokens[end] != ")":
                raise ValueError(f"point not closed at {' '.join(tokens[at:end + 1])}")
            return x, y, extension, end + 1

        try:
            while index < count:
                word = tokens[index]
                if word == "+" and index + 1 < count and tokens[index + 1] in ("RECT", "POLYGON") and special:
                    layer = tokens[index + 2]
                    index += 3
                    while tokens[index] == "+":
                        index += 3
                    corners = []
                    while index < count and tokens[index] == "(":
                        x, y, _, index = point(index)
                        corners.append((self.um(x), self.um(y)))
                    xs, ys = [corner[0] for corner in corners], [corner[1] for corner in corners]
                    shapes.append(("rect", layer, (min(xs), min(ys), max(xs), max(ys))))
                    continue
                if word == "+" and index + 1 < count and tokens[index + 1] == "VIA" and special:
                    via = tokens[index + 2]
                    index += 3
                    orient = "N"
                    if tokens[index] in ORIENTATIONS:
                        orient = tokens[index]
                        index += 1
                    while index < count and tokens[index] == "(":
                        x, y, _, index = point(index)
                        for layer, box in self.via_shapes(via, self.um(x), self.um(y), orient):
                            shapes.append(("via", layer, box))
                    continue
                if word == "+" and index + 1 < count and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD",
                                                                              "SHIELD"):
                    index += 2
                    if tokens[index - 1] == "SHIELD":
                        index += 1
                elif word == "NEW":
                    index += 1
                elif word == "+":
                    index += 2
                    while index < count and tokens[index] not in ("+", "NEW"):
                        index += 1
                    continue
                else:
                    raise ValueError(f"unexpected {word}")

                # one statement: layer, width of a special wire, options, then points, vias and patches
                layer = tokens[index]
                index += 1
                width = None
                if special:
                    width = self.um(tokens[index])
                    index += 1
                taper = False
                while index < count:
                    if tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "MASK", "STYLE"):
                        index += 3
                    elif tokens[index] == "TAPER":
                        taper = True
                        index += 1
                    elif tokens[index] in ("TAPERRULE", "STYLE"):
                        taper = tokens[index] == "TAPERRULE" or taper
                        index += 2
                    else:
                        break
                if width is None:
                    if layer not in widths:
                        raise ValueError(f"no width for layer {layer}")
                    width = widths[layer]
                    if rule and not taper and layer in self.rules.get(rule, {}):
                        width = self.rules[rule][layer]
                last = None
                while index < count and tokens[index] not in ("NEW", "+"):
                    word = tokens[index]
                    if word == "(":
                        x, y, extension, index = point(index)
                        x = last[0] if x == "*" else self.um(x)
                        y = last[1] if y == "*" else self.um(y)
                        if last is not None:
                            shapes.append(("wire", layer, width, last[0], last[1], x, y, last[2], extension))
                        last = (x, y, extension)
                    elif word == "MASK":
                        index += 2
                    elif word == "VIRTUAL":
                        x, y, _, index = point(index + 1)
                        last = (last[0] if x == "*" else self.um(x), last[1] if y == "*" else self.um(y), None)
                    elif word == "RECT":
                        if last is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                            raise ValueError("patch without a point")
                        x0, y0, x1, y1 = (self.um(value) for value in tokens[index + 2:index + 6])
                        shapes.append(("rect", layer, (last[0] + min(x0, x1), last[1] + min(y0, y1),
                                                       last[0] + max(x0, x1), last[1] + max(y0, y1))))
                        index += 7
                    else:
                        index += 1
                        orient = "N"
                        if index < count and tokens[index] in ORIENTATIONS:
                            orient = tokens[index]
                            index += 1
                        array = None
                        if index < count and tokens[index] == "DO":
                            array = (int(tokens[index + 1]), int(tokens[index + 3]), self.um(tokens[index + 5]),
                                     self.um(tokens[index + 6]))
                            index += 7
                        if last is None:
                            raise ValueError(f"via {word} without a point")
                        placed = self.via_shapes(word, last[0], last[1], orient, array)
                        for via_layer, box in placed:
                            shapes.append(("via", via_layer, box))
                        # a path that goes on after a via continues on the via's other metal
                        others = [via_layer for via_layer, _ in placed if via_layer != layer
                                  and self.library.types.get(via_layer) == "ROUTING" and via_layer in widths]
                        if others:
                            layer = others[-1]
                            width = widths[layer]
        except (ValueError, IndexError, TypeError) as error:
            self.unparsed.append(f"net {net}: {error}")
        return shapes

    @staticmethod
    def section(content, name):
        found = re.search(rf"^{name}\s+\d+\s*;", content, re.M)
        if not found:
            return ""
        end = content.find(f"\nEND {name}", found.end())
        return content[found.end():end] if end >= 0 else ""

    def um(self, value):
        return int(value) / self.units


def transform(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def read_settings(config, geometry):
    settings = {}
    with open(config) as text:
        joined = text.read().replace("\\\n", " ")
    for line in joined.splitlines():
        found = re.match(r"^([A-Z_]+)\s*\??=\s*(.*)$", line)
        if found:
            settings[found.group(1)] = found.group(2).strip()
    with open(geometry) as text:
        content = text.read()
    settings["die_side"] = float(re.search(r"set die_side (\S+)", content).group(1))
    settings["core_box"] = [float(v) for v in re.search(r"set core_box \{([^}]*)\}", content).group(1).split()]
    settings["keepout_box"] = [float(v) for v in re.search(r"set keepout_box \{([^}]*)\}", content).group(1).split()]
    settings["macro_halo"] = float(re.search(r"set macro_halo (\S+)", content).group(1))
    return settings


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def within(box, outer, slack=0.01):
    return box[0] >= outer[0] - slack and box[1] >= outer[1] - slack \
        and box[2] <= outer[2] + slack and box[3] <= outer[3] + slack


def box_of(sizes, master, x, y, orient):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def segment_box(width, x0, y0, x1, y1):
    # special wires end flush with their points
    half = width / 2
    if y0 == y1:
        return (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
    if x0 == x1:
        return (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
    return (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)


def wire_box(width, x0, y0, x1, y1, extension0, extension1):
    # signal wires reach half their width past each point unless the point gives its own extension
    half = width / 2
    extension0 = half if extension0 is None else extension0
    extension1 = half if extension1 is None else extension1
    if y0 == y1:
        (left, low), (right, high) = sorted([(x0, extension0), (x1, extension1)])
        return (left - low, y0 - half, right + high, y0 + half)
    if x0 == x1:
        (bottom, low), (top, high) = sorted([(y0, extension0), (y1, extension1)])
        return (x0 - half, bottom - low, x0 + half, top + high)
    reach = max(half, extension0, extension1)
    return (min(x0, x1) - reach, min(y0, y1) - reach, max(x0, x1) + reach, max(y0, y1) + reach)


def close_wide_pairs(lines):
    """Pairs of TopMetal2 lines, one over TM2_WIDE wide, closer than TM2_SPACE along a run over TM2_RUN."""
    pairs = []
    for index, a in enumerate(lines):
        for b in lines[index + 1:]:
            if max(a[4], b[4]) <= TM2_WIDE:
                continue
            run_x = min(a[2], b[2]) - max(a[0], b[0])
            run_y = min(a[3], b[3]) - max(a[1], b[1])
            # rounded to the database's nanometre, or a space of exactly 5 um reads as 4.999999
            space_x = round(max(a[0], b[0]) - min(a[2], b[2]), 3)
            space_y = round(max(a[1], b[1]) - min(a[3], b[3]), 3)
            if (run_x > TM2_RUN and 0 < space_y < TM2_SPACE) or (run_y > TM2_RUN and 0 < space_x < TM2_SPACE):
                pairs.append((a, b))
    return pairs


def gds_shapes_in(path, box):
    """Shapes of the GDS that reach into the box, by layer, outline markers aside."""
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    corner = kdb.Box(*[round(value / layout.dbu) for value in box])
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in GDS_OUTLINES:
            continue
        inside = (kdb.Region(top.begin_shapes_rec_overlapping(index, corner)) & kdb.Region(corner)).count()
        if inside:
            found[f"{info.layer}/{info.datatype}"] = inside
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--geometry", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--lef", action="append")
    parser.add_argument("--final", action="store_true", help="also hold the routed layout to its own targets")
    parser.add_argument("--gds", help="GDS of the routed layout, for the fill in the keep-out corner")
    parser.add_argument("--spares", help="spare-cell report of the flow, for the number of groups")
    args = parser.parse_args()

    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "lef")
    lefs = args.lef or [
        f"{platform}/sg13g2_tech.lef", f"{platform}/sg13g2_stdcell.lef", f"{platform}/sg13g2_io.lef",
        f"{kit}/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
        f"{platform}/RM_IHPSG13_1P_512x64_c2_bm_bist.lef", f"{platform}/bondpad_70x70.lef"]
    library = Library(lefs)
    sizes = library.sizes
    settings = read_settings(args.config, args.geometry)
    layout = Layout(args.def_file, library)
    results = []

    def check(item, passed, text, figure=False):
        results.append((item, passed, text, figure))

    core = settings["core_box"]
    keep = settings["keepout_box"]
    side_x, side_y = core[2] - core[0], core[3] - core[1]
    boxes = {}
    for name, (master, x, y, orient) in layout.components.items():
        if x is None:
            check("placement", False, f"{name} is not placed")
            continue
        if master not in sizes:
            check("placement", False, f"{name} has no LEF view ({master})")
            continue
        boxes[name] = box_of(sizes, master, x, y, orient)
    kinds = {name: library.kind(layout.components[name][0]) for name in boxes}
    macros = {name: layout.components[name] for name in boxes if kinds[name] == "BLOCK"}
    pads = {name for name in boxes if kinds[name] == "PAD"}
    bonds = {name for name in boxes if kinds[name] == "COVER"}
    cells = {name for name in boxes if name not in macros and name not in pads and name not in bonds}
    master_of = {name: layout.components[name][0] for name in layout.components}

    def area(name):
        box = boxes[name]
        return (box[2] - box[0]) * (box[3] - box[1])

    # core shape and utilization
    check("core", abs(side_x - side_y) <= 0.48, f"core {side_x:.2f} x {side_y:.2f} um")
    used = sum(area(name) for name in cells | set(macros) if not FILLER.match(master_of[name]))
    utilization = used / (side_x * side_y)
    target = float(settings["CORE_UTILIZATION"])
    low = target - UTILIZATION_TOLERANCE - (0.0 if args.final else UTILIZATION_PLACED_BELOW)
    high = target + UTILIZATION_TOLERANCE
    check("utilization", low <= utilization <= high,
          f"{100 * utilization:.1f} % of the core (cells other than filler and decap, and the macros), "
          f"allowed {100 * low:.0f} to {100 * high:.0f} % " + ("at the end of the flow" if args.final else "when placed"),
          figure=True)

    # keep-out corner
    corner_ok = keep[2] == core[2] and keep[3] == core[3] and min(keep[2] - keep[0], keep[3] - keep[1]) >= KEEPOUT_SHARE * side_y - 0.01
    check("keepout/size", corner_ok, f"{keep[2] - keep[0]:.2f} um square at the core's north-east corner")
    inside = [name for name in boxes if overlaps(boxes[name], keep)]
    check("keepout/cells", not inside, f"{len(inside)} instances in the corner {inside[:3]}")
    rows = [row for row in layout.rows if keep[0] < row[2] and keep[1] <= row[1] < keep[3]]
    check("keepout/rows", not rows, f"{len(rows)} rows in the corner")
    shapes = [(net, shape[0]) for net, wires in layout.special.items() for shape in wires
              if overlaps(segment_box(*shape[1:]), keep)]
    shapes += [(net, layer) for net, rects in layout.special_rects.items() for layer, box in rects
               if overlaps(box, keep)]
    check("keepout/grid", not shapes, f"{len(shapes)} supply wires in the corner {shapes[:3]}")
    vias = [(net, layer) for net, placed in layout.special_vias.items() for layer, box in placed if overlaps(box, keep)]
    check("keepout/vias", not vias, f"{len(vias)} supply via shapes in the corner {vias[:3]}")
    pins = [pin for pin in layout.pins if keep[0] < pin[0] < keep[2] and keep[1] < pin[1] < keep[3]]
    pins += [(name, layer) for name, layer, box in layout.pin_shapes if overlaps(box, keep)]
    check("keepout/pins", not pins, f"{len(pins)} pins in the corner")
    covered = {kind for kind, *box in layout.blockages
               if box[0] <= keep[0] and box[1] <= keep[1] and box[2] >= keep[2] and box[3] >= keep[3]}
    missing = [layer for layer in ["PLACEMENT"] + ROUTING_LAYERS if layer not in covered]
    check("keepout/blockages", not missing, f"no blockage over the corner on {missing}" if missing
          else "placement blockage and obstructions on every routing layer")

    # macros: orientation, halo, channels
    halo = settings["macro_halo"]
    for name, (master, x, y, orient) in sorted(macros.items()):
        expected = [want for pattern, want in ROLES if re.search(pattern, name)]
        check(f"macro/{name}/orientation", expected == [orient], f"{orient}, expected {expected}")
        box = boxes[name]
        ring = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        intruders = [cell for cell in cells if overlaps(boxes[cell], ring)
                     and not re.match(r"sg13g2_(antennanp|fill_|decap_)", master_of[cell])]
        check(f"macro/{name}/halo", not intruders, f"{len(intruders)} cells within {halo} um {intruders[:2]}")
        facing_north = orient in ("FS", "S")
        front = box[3] if facing_north else box[1]
        gap = (core[3] - front) if facing_north else (front - core[1])
        other_faces = False
        for other, (omaster, ox, oy, oorient) in macros.items():
            obox = boxes[other]
            if other == name or obox[2] <= box[0] or obox[0] >= box[2]:
                continue
            if facing_north and obox[1] >= front and obox[1] - front < gap:
                gap, other_faces = obox[1] - front, oorient in ("N", "FN")
            if not facing_north and obox[3] <= front and front - obox[3] < gap:
                gap, other_faces = front - obox[3], oorient in ("FS", "S")
        need = TWO_SIDED_CHANNEL if other_faces else ONE_SIDED_CHANNEL
        check(f"macro/{name}/channel", gap >= need, f"{gap:.1f} um in front of its pins, at least {need:.0f}")

    # pad sides and order
    for side in ("WEST", "EAST", "NORTH", "SOUTH"):
        names = settings[f"PADS_{side}"].split()
        placed = [name for name in names if name in boxes]
        check(f"pads/{side.lower()}/count", len(placed) == len(names) == 14, f"{len(placed)} of {len(names)} pads placed")
        wrong = []
        for name in placed:
            box = boxes[name]
            if side == "WEST" and box[2] > core[0] or side == "EAST" and box[0] < core[2] \
                    or side == "SOUTH" and box[3] > core[1] or side == "NORTH" and box[1] < core[3]:
                wrong.append(name)
        check(f"pads/{side.lower()}/side", not wrong, f"{len(wrong)} pads off the {side.lower()} side {wrong[:3]}")
        along = [boxes[name][1] if side in ("WEST", "EAST") else boxes[name][0] for name in placed]
        check(f"pads/{side.lower()}/order", along == sorted(along), "in the listed order")

    # core supply from the twelve supply pads
    for net, master in (("VDD", "sg13g2_IOPadVdd"), ("VSS", "sg13g2_IOPadVss")):
        wires = [segment_box(*shape[1:]) for shape in layout.special.get(net, [])]
        touched = {pad for pad in pads for wire in wires if overlaps(wire, boxes[pad])}
        kinds_found = {master_of[pad] for pad in touched}
        check(f"supply/{net}", len(touched) == 6 and kinds_found == {master},
              f"grid wires reach {len(touched)} pads of {sorted(kinds_found)}")

    # layers
    signal_layers = settings["SIGNAL_LAYERS"].split("-")
    top_ok = ROUTING_LAYERS.index(signal_layers[1]) <= ROUTING_LAYERS.index(SIGNAL_TOP)
    check("layers/settings", top_ok, f"signals routed on {settings['SIGNAL_LAYERS']}")
    order = {layer: index for index, layer in enumerate(library.layers)}
    if SIGNAL_TOP not in order:
        check("layers/signals", False, f"no {SIGNAL_TOP} in the LEF layers, so the signal layers cannot be checked")
    high = Counter()
    corner_routes = Counter()
    signal_top = []
    shape_count = 0
    for net, rule, text in layout.routing:
        for shape in layout.wiring(text, False, net, rule):
            shape_count += 1
            layer = shape[1]
            box = wire_box(*shape[2:]) if shape[0] == "wire" else shape[2]
            if order.get(layer, -1) > order.get(SIGNAL_TOP, len(order)) or layer not in order:
                high[layer] += 1
            if overlaps(box, keep):
                corner_routes[(shape[0], layer)] += 1
            if layer == "TopMetal2":
                signal_top.append(box + (min(box[2] - box[0], box[3] - box[1]),))
    check("layers/signals", not high, f"{sum(high.values())} signal shapes above {SIGNAL_TOP} "
          f"{dict(high) if high else ''}".rstrip())
    grid_layers = {shape[0] for net in ("VDD", "VSS") for shape in layout.special.get(net, [])}
    check("layers/grid", grid_layers <= SUPPLY_LAYERS, f"grid on {sorted(grid_layers)}")
    tm2 = [segment_box(*shape[1:]) + (shape[1],) for net in ("VDD", "VSS") for shape in layout.special.get(net, [])
           if shape[0] == "TopMetal2"]
    close = close_wide_pairs(tm2)
    check("layers/tm2_spacing", not close,
          f"{len(close)} pairs of TopMetal2 lines over {TM2_WIDE} um wide closer than {TM2_SPACE} um")

    if args.final:
        # every shape of the routed layout on TopMetal2: supply wires of every net, signal wires, pins and bond pads
        lines = [segment_box(*shape[1:]) + (shape[1],) for wires in layout.special.values() for shape in wires
                 if shape[0] == "TopMetal2"]
        lines += [box + (min(box[2] - box[0], box[3] - box[1]),) for placed in layout.special_rects.values()
                  for layer, box in placed if layer == "TopMetal2"]
        lines += signal_top
        lines += [box + (min(box[2] - box[0], box[3] - box[1]),) for _, layer, box in layout.pin_shapes
                  if layer == "TopMetal2"]
        for bond in bonds:
            master, x, y, orient = layout.components[bond]
            width, height = sizes[master]
            for shape in library.top_shapes.get(master, []):
                a = transform(shape[0], shape[1], orient)
                b = transform(shape[2], shape[3], orient)
                lower = transform(width, height, orient)
                # DEF places the turned outline's lower-left corner on the point
                shift_x, shift_y = -min(0.0, lower[0]), -min(0.0, lower[1])
                box = (x + shift_x + min(a[0], b[0]), y + shift_y + min(a[1], b[1]),
                       x + shift_x + max(a[0], b[0]), y + shift_y + max(a[1], b[1]))
                lines.append(box + (min(box[2] - box[0], box[3] - box[1]),))
        close = close_wide_pairs(lines)
        example = f" {[tuple(round(value, 2) for value in pair[0][:4]) for pair in close[:2]]}" if close else ""
        check("final/tm2_spacing", not close, f"{len(close)} pairs among {len(lines)} TopMetal2 shapes closer than "
              f"{TM2_SPACE} um where one is over {TM2_WIDE} um wide and they run side by side over {TM2_RUN} um{example}")

        # routed wires, vias and fill in the keep-out corner
        check("final/keepout_routes", not corner_routes, f"{sum(corner_routes.values())} of {shape_count} routed shapes "
              f"in the corner {dict(corner_routes) if corner_routes else ''}".rstrip())
        fills = Counter(layer for layer, box in layout.fills if overlaps(box, keep))
        check("final/keepout_fill", not fills,
              f"{sum(fills.values())} DEF fill shapes in the corner {dict(fills) if fills else ''}".rstrip())
        if not args.gds:
            check("final/keepout_gds", False, "no GDS given, so the metal fill in the corner is not checked")
        elif not os.path.exists(args.gds):
            check("final/keepout_gds", False, f"{args.gds} does not exist")
        else:
            try:
                drawn = gds_shapes_in(args.gds, keep)
                check("final/keepout_gds", not drawn,
                      f"{sum(drawn.values())} GDS shapes in the corner, by layer {drawn}"
                      if drawn else "no GDS shape in the corner on any layer")
            except Exception as error:
                check("final/keepout_gds", False, f"the GDS could not be read: {error}")

        # standard cells, spare groups and decap
        standard = [name for name in cells if not library.classes.get(master_of[name], "").endswith("SPACER")]
        spare_cells = [name for name in standard if SPARE.match(name)]
        others = [name for name in standard if not SPARE.match(name)]
        groups = defaultdict(list)
        for name in spare_cells:
            groups[SPARE.match(name).group(1)].append(name)
        wanted = Counter(settings.get("SPARE_CELLS", "").split())
        incomplete = [group for group, members in groups.items()
                      if Counter(master_of[name] for name in members if "_tie" not in name) != wanted]
        reported = None
        if args.spares:
            try:
                with open(args.spares) as text:
                    reported = int(re.search(r"spare groups\s+(\d+)", text.read()).group(1))
            except (OSError, AttributeError) as error:
                check("final/spare_groups", False, f"no group count in {args.spares}: {error}")
        check("final/spare_groups", bool(wanted) and bool(groups) and not incomplete
              and reported in (None, len(groups)),
              f"{len(groups)} groups" + (f", {reported} in the spare report" if reported is not None else "")
              + (f", {len(incomplete)} not holding SPARE_CELLS {sorted(incomplete, key=int)[:4]}"
                 if incomplete else ""))

        # Only groups that still hold a free cell of every kind count for the reach. A spare is free while its inputs
        # are on its group's tie nets and its outputs drive nothing.
        spare_pins = {}
        for net, members in layout.connections.items():
            for inst, pin in members:
                if SPARE.match(inst):
                    spare_pins[(inst, pin)] = net

        def free(name):
            tie = re.compile(rf"spare_{SPARE.match(name).group(1)}_low\d+$")
            for pin, direction in library.directions.get(master_of[name], {}).items():
                net = spare_pins.get((name, pin))
                if direction == "INPUT" and (net is None or not tie.match(net)):
                    return False
                if direction == "OUTPUT" and net is not None \
                        and any(inst != name for inst, _ in layout.connections[net]):
                    return False
            return True

        def centre(name):
            box = boxes[name]
            return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        places = []
        for group, members in groups.items():
            if not set(wanted) <= {master_of[name] for name in members if "_tie" not in name and free(name)}:
                continue
            points = [centre(name) for name in members]
            places.append((sum(point[0] for point in points) / len(points),
                           sum(point[1] for point in points) / len(points)))
        bins = defaultdict(list)
        for place in places:
            bins[(int(place[0] // SPARE_REACH), int(place[1] // SPARE_REACH))].append(place)
        worst, worst_name = 0.0, None
        far = []
        for name in others:
            x, y = centre(name)
            column, row = int(x // SPARE_REACH), int(y // SPARE_REACH)
            nearest = min((math.hypot(x - px, y - py) for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                           for px, py in bins.get((column + dx, row + dy), [])), default=math.inf)
            if nearest > SPARE_REACH:
                nearest = min((math.hypot(x - px, y - py) for px, py in places), default=math.inf)
                far.append(name)
            if nearest > worst:
                worst, worst_name = nearest, name
        check("final/spare_distance", bool(places) and not far,
              f"farthest cell {worst:.1f} um from a spare group ({worst_name}), limit {SPARE_REACH:.0f} um, "
              f"{len(far)} cells beyond it {far[:3]}, on the {len(places)} of {len(groups)} groups with a free cell "
              f"of every kind", figure=True)
        spare_area = sum(area(name) for name in spare_cells)
        other_area = sum(area(name) for name in others)
        share = spare_area / other_area if other_area else 0.0
        check("final/spare_share", SPARE_SHARE[0] <= share <= SPARE_SHARE[1],
              f"spare cells {spare_area:.0f} um2, {100 * share:.2f} % of the other cells' {other_area:.0f} um2, "
              f"allowed {100 * SPARE_SHARE[0]:.1f} to {100 * SPARE_SHARE[1]:.1f} %", figure=True)

        decap_masters = set(settings.get("DECAP_CELLS", "").split())
        row_area = 0.0
        for x0, y, x1, _, site in layout.rows:
            if site not in library.sites:
                check("final/decap_share", False, f"no LEF size for the row site {site}")
                break
            row_area += (x1 - x0) * library.sites[site][1]
        decap_area = sum(area(name) for name in cells if master_of[name] in decap_masters)
        decap_share = decap_area / row_area if row_area else 0.0
        check("final/decap_share", bool(decap_masters) and decap_share >= DECAP_SHARE,
              f"decap {decap_area:.0f} um2, {100 * decap_share:.1f} % of the row area {row_area:.0f} um2, "
              f"at least {100 * DECAP_SHARE:.0f} %", figure=True)

        # Decap takes every stretch of a row that the smallest decap cell fits, so filler is left only in the
        # narrower gaps.
        if decap_masters and all(master in sizes for master in decap_masters):
            narrowest = min(sizes[master][0] for master in decap_masters)
            taken = defaultdict(list)
            for name in cells:
                if re.match(r"sg13g2_fill_", master_of[name]):
                    continue
                box = boxes[name]
                taken[round(box[1], 3)].append((box[0], box[2]))
            for name in macros:
                box = boxes[name]
                for x0, y, x1, _, site in layout.rows:
                    if box[1] - 0.001 <= y < box[3]:
                        taken[round(y, 3)].append((box[0], box[2]))
            wide = []
            for x0, y, x1, _, site in layout.rows:
                spans = sorted(span for span in taken[round(y, 3)] if span[1] > x0 and span[0] < x1)
                at = x0
                for start, end in spans + [(x1, x1)]:
                    if start - at >= narrowest - 0.001:
                        wide.append((at, y, start - at))
                    at = max(at, end)
            check("final/decap_gaps", not wide,
                  f"{len(wide)} stretches of row without a cell (filler aside) that a {narrowest:.2f} um decap "
                  f"cell fits" + (f", such as {wide[0][2]:.2f} um at ({wide[0][0]:.2f}, {wide[0][1]:.2f})"
                                  if wide else ""), figure=True)
        else:
            check("final/decap_gaps", False, "no LEF size for the decap cells")

        # bond pads outboard of their own pads, and the interface on the sides that the specification gives
        die = settings["die_side"]
        net_of = {}
        for net, members in list(layout.special_connections.items()) + list(layout.connections.items()):
            for inst, pin in members:
                net_of.setdefault((inst, pin), net)
        paired = set()
        for side in ("WEST", "EAST", "NORTH", "SOUTH"):
            wrong = []
            ports = []
            for name in settings[f"PADS_{side}"].split():
                if name not in boxes:
                    continue
                pad = boxes[name]
                strip = {"WEST": (0.0, pad[1], pad[0], pad[3]), "EAST": (pad[2], pad[1], die, pad[3]),
                         "SOUTH": (pad[0], 0.0, pad[2], pad[1]), "NORTH": (pad[0], pad[3], pad[2], die)}[side]
                outboard = [bond for bond in bonds if within(boxes[bond], strip)]
                supply = SUPPLY_PADS.get(master_of[name])
                want = supply or net_of.get((name, "pad"))
                if supply is None:
                    ports.append((name, want))
                if len(outboard) != 1 or want is None or net_of.get((outboard[0], "pad")) != want:
                    wrong.append(name)
                paired.update(outboard)
            check(f"final/pads/{side.lower()}/bond", not wrong,
                  f"{len(wrong)} pads without exactly one bond pad outboard on their own net {wrong[:3]}")
            stray = [f"{name}:{net}" for name, net in ports if net is None or not re.match(SIDE_PORTS[side], net)]
            check(f"final/pads/{side.lower()}/ports", bool(ports) and not stray,
                  f"{len(ports)} signal pads, {len(stray)} not of the {side.lower()} interface {stray[:3]}")
        loose = sorted(bonds - paired)
        check("final/pads/bond_count", not loose and len(bonds) == sum(len(settings[f"PADS_{side}"].split())
                                                                       for side in ("WEST", "EAST", "NORTH", "SOUTH")),
              f"{len(bonds)} bond pads, {len(loose)} beside no listed pad {loose[:3]}")

    # scan chains
    pin_net = {}
    for net, pins_of_net in layout.connections.items():
        for inst, pin in pins_of_net:
            pin_net[(inst, pin)] = net
    flops = {name for name in boxes if master_of[name].startswith("sg13g2_sdfrbp")}

    def through_pins(inst):
        """Input and output pin of a buffer, inverter or delay cell, with whether it inverts."""
        master = master_of.get(inst, "")
        inverts = INVERTER.match(master) is not None
        if not inverts and BUFFER.match(master) is None:
            return None
        directions = library.directions.get(master, {})
        inputs = [pin for pin, way in directions.items() if way == "INPUT"]
        outputs = [pin for pin, way in directions.items() if way == "OUTPUT"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        return inputs[0], outputs[0], inverts

    driver = {}
    for net, pins_of_net in layout.connections.items():
        for inst, pin in pins_of_net:
            if library.directions.get(master_of.get(inst, ""), {}).get(pin) == "OUTPUT":
                driver[net] = (inst, pin)

    def clock_root(inst, pin):
        """Source of a clock pin's tree, through buffers, inverters and the clock gates on the tree."""
        net = pin_net.get((inst, pin))
        inverted = 0
        for _ in range(200):
            source = driver.get(net)
            if source is None:
                break
            cell, output = source
            passing = through_pins(cell)
            if passing and output == passing[1]:
                net = pin_net.get((cell, passing[0]))
                inverted ^= passing[2]
            elif CLOCK_GATE.match(master_of.get(cell, "")) and output == "GCLK":
                net = pin_net.get((cell, "CLK"))
            else:
                break
        return net, inverted

    def loads_through(net):
        """Loads of a net past every buffer and inverter, with whether they see it inverted."""
        loads = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            current, inverted = pending.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for inst, pin in layout.connections.get(current, []):
                passing = through_pins(inst)
                if passing and pin == passing[0]:
                    pending.append((pin_net.get((inst, passing[1])), inverted ^ passing[2]))
                elif not passing or pin != passing[1]:
                    loads.append((inst, pin, inverted))
        return loads

    # A plain flop behind a mux whose select is on scan_en is one scan element, entered at the mux's A1.
    scan_enable = pin_net.get(("u_pad_scan_en", "p2c"))

    def pair_flop(inst, pin):
        if pin != "A1" or not re.match(r"sg13g2_mux2_", master_of.get(inst, "")):
            return None
        select = [load for load in loads_through(scan_enable) if load[:2] == (inst, "S")]
        loads = [load for load in loads_through(pin_net.get((inst, "X")))
                 if re.match(r"sg13g2_dfrbp_", master_of.get(load[0], "")) and load[1] == "D"]
        if select != [(inst, "S", 0)] or len(loads) != 1 or loads[0][2]:
            return None
        return loads[0][0]

    chains = int(settings["SCAN_CHAINS"])
    seen = set()
    pairs = set()
    lengths = []
    for chain in range(chains):
        net = pin_net.get((f"u_pad_scan_in_{chain}", "p2c"))
        members = []
        lockups = 0
        ended = False
        previous = None
        while net is not None and len(members) <= len(flops):
            loads = [(pair_flop(inst, pin) or inst, pin, inverted) for inst, pin, inverted in loads_through(net)
                     if (pin == "SCD" and inst in flops) or (pin == "D" and inst.startswith("scan_lockup_"))
                     or inst == f"scan_out_gate_{chain}" or pair_flop(inst, pin)]
            if len(loads) != 1:
                check(f"scan/{chain}/connected", False, f"net {net} has {len(loads)} chain loads")
                break
            inst, pin, inverted = loads[0]
            if inverted:
                check(f"scan/{chain}/connected", False, f"net {net} reaches {inst} inverted")
                break
            if inst == f"scan_out_gate_{chain}":
                ended = (f"u_pad_scan_out_{chain}", "c2p", 0) in loads_through(pin_net.get((inst, "X")))
                break
            if inst.startswith("scan_lockup_"):
                lockups += 1
                if previous is None or clock_root(inst, "GATE_N")[0] is None \
                        or clock_root(inst, "GATE_N") != clock_root(previous, "CLK"):
                    check(f"scan/{chain}/lockup", False, f"{inst} is not clocked by the flop before it "
                          f"({clock_root(inst, 'GATE_N')} against {clock_root(previous, 'CLK') if previous else None})")
            else:
                members.append(inst)
                previous = inst
                if inst not in flops:
                    pairs.add(inst)
            net = pin_net.get((inst, "Q"))
        check(f"scan/{chain}/connected", ended, f"scan_in[{chain}] to scan_out[{chain}] through {len(members)} flops "
              f"and {lockups} lock-up latches")
        if members:
            last = members[-1]
            check(f"scan/{chain}/end", not re.search(r"\.stage1(\[|\$|$)", last), f"ends on {last}")
        seen.update(members)
        lengths.append(len(members))
    check("scan/all_flops", seen - pairs == flops, f"{len(seen - pairs)} of {len(flops)} scan flops on a chain, "
          f"and {len(pairs)} spare pairs")
    check("scan/balanced", lengths and max(lengths) - min(lengths) <= 1, f"chain lengths {lengths}")

    # anything that could not be read fails the check rather than shrinking it
    check("parse", not layout.unparsed, f"{len(layout.unparsed)} DEF statements not understood {layout.unparsed[:3]}")

    failed = [result for result in results if not result[1]]
    for item, passed, text, figure in results:
        if not passed or figure or os.environ.get("VERBOSE"):
            print(f"{'PASS' if passed else 'FAIL'}  {item}: {text}")
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    print("FLOORPLAN FAIL" if failed else "FLOORPLAN PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
