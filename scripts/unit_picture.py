#!/usr/bin/env python3
"""Picture of a placed or routed DEF with every standard cell coloured by its unit, and the units' spread."""

import argparse
import math
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import numpy as np

# Registers and instantiated cells keep their hierarchical name in the flat netlist. The first pattern that
# matches a name gives its unit; lanes also carry their index.
UNIT_PATTERNS = [
    (r"^u_core\.u_fifo\.", "FIFO (u_fifo)"),
    (r"^u_core\.u_slot\.", "slot control (u_slot)"),
    (r"^u_core\.u_trk\.", "tracker (u_trk)"),
    (r"^u_core\.u_olm\.", "model and NCOs (u_olm)"),
    (r"^u_core\.u_feed\.", "feed and rotator (u_feed)"),
    (r"^u_core\.u_dly\.", "delay line (u_dly)"),
    (r"^u_core\.u_cor\.g_lane\[\d+\]\.", "lanes (u_cor)"),
    (r"^u_core\.u_cor\.u_drain\.", "drain (u_cor.u_drain)"),
    (r"^u_core\.u_cor\.", "lane broadcast (u_cor)"),
    (r"^u_core\.u_sub_banks\.", "sub-sum banks (u_sub_banks)"),
    (r"^u_core\.u_dop\.u_avg\.", "averaging (u_dop.u_avg)"),
    (r"^u_core\.u_dop\.", "transform (u_dop)"),
    (r"^u_core\.u_map_banks\.", "map banks (u_map_banks)"),
    (r"^u_core\.u_wfo\.", "frame port (u_wfo)"),
    (r"^u_core\.u_spi\.", "SPI (u_spi)"),
    (r"^u_core\.u_regs\.", "registers (u_regs)"),
    (r"^u_core\.u_mbist\.", "BIST (u_mbist)"),
    (r"^u_core\.", "clocks and resets"),
    (r"^(clkbuf|clkload)", "clock tree"),
    (r"^scan_", "scan"),
    (r"^spare_", "spare cells"),
]
LANES = "lanes (u_cor)"
UNASSIGNED = "unassigned"

COLOURS = {
    "FIFO (u_fifo)": (0, 170, 0),
    "slot control (u_slot)": (150, 225, 110),
    "tracker (u_trk)": (0, 95, 50),
    "model and NCOs (u_olm)": (0, 205, 205),
    "feed and rotator (u_feed)": (0, 115, 230),
    "delay line (u_dly)": (30, 30, 150),
    "lane broadcast (u_cor)": (125, 125, 0),
    "drain (u_cor.u_drain)": (165, 100, 45),
    "sub-sum banks (u_sub_banks)": (255, 150, 190),
    "transform (u_dop)": (150, 110, 255),
    "averaging (u_dop.u_avg)": (110, 190, 255),
    "map banks (u_map_banks)": (200, 60, 255),
    "frame port (u_wfo)": (255, 0, 190),
    "SPI (u_spi)": (70, 200, 150),
    "registers (u_regs)": (190, 165, 95),
    "BIST (u_mbist)": (120, 120, 120),
    "clocks and resets": (0, 0, 0),
    "clock tree": (70, 70, 70),
    "scan": (160, 160, 160),
    "spare cells": (200, 200, 200),
    UNASSIGNED: (225, 225, 225),
}
# lanes run from yellow through red to purple
LANE_RAMP = [(255, 220, 0), (225, 30, 20), (105, 0, 105)]

CLOCK_PINS = {"CLK", "GCLK", "A_CLK", "A_BIST_CLK", "B_CLK", "B_BIST_CLK"}
SKIPPED_MASTERS = re.compile(r"^sg13g2_(fill|decap)_|^sg13g2_Filler|^sg13g2_Corner")

# 5 x 7 glyphs, one row of five pixels a word
GLYPHS = {
    "A": "01110 10001 10001 11111 10001 10001 10001", "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110", "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111", "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111", "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110", "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001", "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001", "N": "10001 10001 11001 10101 10011 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110", "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101", "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110", "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110", "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010", "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100", "Z": "11111 00001 00010 00100 01000 10000 11111",
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    " ": "00000 00000 00000 00000 00000 00000 00000", "-": "00000 00000 00000 11111 00000 00000 00000",
    ".": "00000 00000 00000 00000 00000 01100 01100", ",": "00000 00000 00000 00000 01100 00100 01000",
    "(": "00010 00100 01000 01000 01000 00100 00010", ")": "01000 00100 00010 00010 00010 00100 01000",
    "/": "00001 00010 00010 00100 01000 01000 10000", ":": "00000 01100 01100 00000 01100 01100 00000",
    "_": "00000 00000 00000 00000 00000 00000 11111", "=": "00000 00000 11111 00000 11111 00000 00000",
    "%": "11001 11010 00010 00100 01000 01011 10011", "+": "00000 00100 00100 11111 00100 00100 00000",
    "[": "01110 01000 01000 01000 01000 01000 01110", "]": "01110 00010 00010 00010 00010 00010 01110",
    ">": "01000 00100 00010 00001 00010 00100 01000", "<": "00010 00100 01000 10000 01000 00100 00010",
    "?": "01110 10001 00001 00010 00100 00000 00100", "'": "00100 00100 01000 00000 00000 00000 00000",
}


def unit_of(name):
    for pattern, unit in COMPILED:
        if pattern.search(name):
            if unit == LANES:
                return (unit, int(re.search(r"g_lane\[(\d+)\]", name).group(1)))
            return (unit, None)
    return None


COMPILED = [(re.compile(pattern), unit) for pattern, unit in UNIT_PATTERNS]


# LEF: size, class and pin directions of every macro
def read_lef(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = masters.setdefault(words[1], {"size": (0.0, 0.0), "class": "CORE", "pins": {}})
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"].setdefault(pin, "INPUT")
                elif words[0] == "DIRECTION" and pin:
                    macro["pins"][pin] = words[1]
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] in masters:
                        macro = None
    return masters


# DEF: units, die, rows, placement blockages, components and the pins of every signal net
def read_def(path):
    design = {"scale": 1000.0, "die": None, "rows": [], "blockages": [], "cells": {}, "nets": []}
    section = None
    statement = ""
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    place = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    net = None
    collecting = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["scale"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    x, y, count_x, count_y, step_x = (int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                                      int(words[11]))
                    design["rows"].append((x, y, x + count_x * step_x, count_y))
                elif words[0] in ("COMPONENTS", "NETS", "BLOCKAGES"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                parts = statement.split()
                found = place.search(statement)
                if parts[0] == "-" and found:
                    name = parts[1].replace("\\", "")
                    design["cells"][name] = (parts[2], int(found.group(2)), int(found.group(3)), found.group(4))
                statement = ""
            elif section == "BLOCKAGES":
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                if "PLACEMENT" in statement:
                    numbers = [int(value) for value in re.findall(r"-?\d+", statement.split("RECT", 1)[-1])]
                    if len(numbers) >= 4:
                        design["blockages"].append(numbers[:4])
                statement = ""
            elif section == "NETS":
                if words[0] == "-":
                    net = {"name": words[1], "pins": [], "clock": False}
                    design["nets"].append(net)
                    collecting = True
                if net is None:
                    continue
                if "USE CLOCK" in line:
                    net["clock"] = True
                if collecting:
                    head = line.split(" + ", 1)[0] if " + " in line else line
                    if line.lstrip().startswith("+"):
                        head = ""
                    for inst, pin in connection.findall(head):
                        if inst != "PIN":
                            net["pins"].append((inst.replace("\\", ""), pin))
                    if "+" in line or ";" in line:
                        collecting = False
    return design


def box_of(cell, masters, scale):
    master, x, y, orient = cell
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / scale, y / scale, x / scale + width, y / scale + height


# connectivity assignment
# A cell without a unit takes the majority unit of the cells that it drives (two votes each) and of the cells
# that drive it (one vote each), counting only cells that have a unit already. Each round extends the assigned set
# by one net, so the rounds make a breadth-first search from the named cells. Clock nets and nets of more than
# FANOUT pins carry no vote.
def assign_units(cells, nets, masters, rounds, fanout):
    units = {}
    for name in cells:
        found = unit_of(name)
        if found:
            units[name] = found
    neighbours = defaultdict(list)
    for net in nets:
        pins = [(inst, pin) for inst, pin in net["pins"] if inst in cells]
        if net["clock"] or len(pins) < 2 or len(pins) > fanout:
            continue
        if any(pin in CLOCK_PINS for _, pin in pins):
            continue
        drivers = [inst for inst, pin in pins if masters[cells[inst][0]]["pins"].get(pin) == "OUTPUT"]
        sinks = [inst for inst, pin in pins if masters[cells[inst][0]]["pins"].get(pin) != "OUTPUT"]
        for driver in drivers:
            for sink in sinks:
                if sink != driver:
                    neighbours[driver].append((sink, 2))
                    neighbours[sink].append((driver, 1))
    open_cells = [name for name in cells if name not in units]
    assigned_by_round = []
    for _ in range(rounds):
        new = {}
        for name in open_cells:
            votes = Counter()
            for other, weight in neighbours.get(name, ()):
                if other in units:
                    votes[units[other]] += weight
            if votes:
                new[name] = max(sorted(votes), key=lambda unit: votes[unit])
        if not new:
            break
        units.update(new)
        open_cells = [name for name in open_cells if name not in new]
        assigned_by_round.append(len(new))
    for name in open_cells:
        units[name] = (UNASSIGNED, None)
    return units, assigned_by_round


def lane_colour(index, count):
    share = index / max(count - 1, 1) * (len(LANE_RAMP) - 1)
    low = min(int(share), len(LANE_RAMP) - 2)
    part = share - low
    return tuple(int(round(a + (b - a) * part)) for a, b in zip(LANE_RAMP[low], LANE_RAMP[low + 1]))


class Canvas:
    def __init__(self, width, height):
        self.pixels = np.full((height, width, 3), 255, dtype=np.uint8)

    def fill(self, x0, y0, x1, y1, colour):
        height, width = self.pixels.shape[:2]
        x0, x1 = max(int(x0), 0), min(max(int(math.ceil(x1)), int(x0) + 1), width)
        y0, y1 = max(int(y0), 0), min(max(int(math.ceil(y1)), int(y0) + 1), height)
        if x0 < x1 and y0 < y1:
            self.pixels[y0:y1, x0:x1] = colour

    def frame(self, x0, y0, x1, y1, colour, thickness=1):
        self.fill(x0, y0, x1, y0 + thickness, colour)
        self.fill(x0, y1 - thickness, x1, y1, colour)
        self.fill(x0, y0, x0 + thickness, y1, colour)
        self.fill(x1 - thickness, y0, x1, y1, colour)

    def line(self, xa, ya, xb, yb, colour, thickness=2):
        steps = int(max(abs(xb - xa), abs(yb - ya))) + 1
        for x, y in zip(np.linspace(xa, xb, steps), np.linspace(ya, yb, steps)):
            self.fill(x - thickness / 2, y - thickness / 2, x + thickness / 2, y + thickness / 2, colour)

    def text(self, x, y, words, colour, size=2, background=None):
        if background is not None:
            self.fill(x - size, y - size, x + text_width(words, size) + size, y + 8 * size, background)
        for character in words.upper():
            rows = GLYPHS.get(character, GLYPHS["?"]).split()
            for row, bits in enumerate(rows):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.fill(x + column * size, y + row * size, x + (column + 1) * size, y + (row + 1) * size,
                                  colour)
            x += 6 * size

    def write_png(self, path):
        height, width = self.pixels.shape[:2]
        raw = b"".join(b"\x00" + self.pixels[row].tobytes() for row in range(height))

        def chunk(kind, data):
            return (struct.pack(">I", len(data)) + kind + data
                    + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n")
            png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
            png.write(chunk(b"IDAT", zlib.compress(raw, 6)))
            png.write(chunk(b"IEND", b""))


def text_width(words, size):
    return 6 * size * len(words) - size


def statistics(points):
    points = np.asarray(points)
    centre = points[:, :2].mean(axis=0)
    spread = math.sqrt(((points[:, :2] - centre) ** 2).sum(axis=1).mean())
    return centre, spread, points[:, 2].min(), points[:, 3].min(), points[:, 4].max(), points[:, 5].max()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--rounds", type=int, default=4)
    parser.add_argument("--fanout", type=int, default=16)
    parser.add_argument("--pixels", type=int, default=1500)
    args = parser.parse_args()

    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    scale = design["scale"]
    missing = sorted({cell[0] for cell in design["cells"].values() if cell[0] not in masters})
    if missing:
        sys.exit(f"unit_picture: no LEF for {', '.join(missing[:5])}")
    if not design["rows"] or design["die"] is None:
        sys.exit("unit_picture: the DEF has no rows or no die area")

    # standard cells, macros and pads
    cells, macros, pads = {}, {}, {}
    for name, cell in design["cells"].items():
        kind = masters[cell[0]]["class"]
        if kind == "BLOCK":
            macros[name] = cell
        elif kind in ("PAD", "COVER") or kind.startswith("PAD"):
            pads[name] = cell
        elif not SKIPPED_MASTERS.match(cell[0]):
            cells[name] = cell
    connectable = dict(cells)
    connectable.update(macros)
    units, assigned_by_round = assign_units(connectable, design["nets"], masters, args.rounds, args.fanout)
    named = sum(1 for name in cells if unit_of(name))

    core = (min(row[0] for row in design["rows"]) / scale, min(row[1] for row in design["rows"]) / scale,
            max(row[2] for row in design["rows"]) / scale, max(row[1] for row in design["rows"]) / scale)
    row_height = min((b[1] - a[1] for a, b in zip(sorted(design["rows"], key=lambda r: r[1]),
                                                  sorted(design["rows"], key=lambda r: r[1])[1:])
                      if b[1] > a[1]), default=3780) / scale
    core = (core[0], core[1], core[2], core[3] + row_height)
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    # figures by unit and by lane
    points = defaultdict(list)
    lane_points = defaultdict(list)
    for name, cell in cells.items():
        x0, y0, x1, y1 = box_of(cell, masters, scale)
        entry = ((x0 + x1) / 2, (y0 + y1) / 2, x0, y0, x1, y1)
        unit, lane = units[name]
        points[unit].append(entry)
        if lane is not None:
            lane_points[lane].append(entry)
    lane_count = max(lane_points) + 1 if lane_points else 0

    lines = [f"DEF {args.def_file}",
             f"core ({core[0]:.1f}, {core[1]:.1f}) to ({core[2]:.1f}, {core[3]:.1f}) um",
             f"standard cells {len(cells)}: {named} named, "
             + ", ".join(f"{count} in round {index + 1}" for index, count in enumerate(assigned_by_round))
             + f", {len(points.get(UNASSIGNED, []))} unassigned",
             f"Named cells take the unit of their instance name. Each round gives every other cell the majority unit "
             f"of the cells it drives (2 votes) and that drive it (1 vote), over nets of {args.fanout} pins or fewer "
             f"and no clock net; {args.rounds} rounds at most.",
             "Positions in um; rel is the centroid as a share of the core from its south-west corner; spread is the "
             "RMS distance of cell centres from the centroid.",
             "",
             f"{'unit':<28} {'cells':>6} {'x0':>7} {'y0':>7} {'x1':>7} {'y1':>7} {'cx':>7} {'cy':>7} "
             f"{'rel x':>6} {'rel y':>6} {'spread':>7}"]
    order = [unit for unit in COLOURS if unit in points]
    for unit in order:
        centre, spread, x0, y0, x1, y1 = statistics(points[unit])
        lines.append(f"{unit:<28} {len(points[unit]):>6} {x0:>7.1f} {y0:>7.1f} {x1:>7.1f} {y1:>7.1f} "
                     f"{centre[0]:>7.1f} {centre[1]:>7.1f} {(centre[0] - core[0]) / core_width:>6.3f} "
                     f"{(centre[1] - core[1]) / core_height:>6.3f} {spread:>7.1f}")

    lane_centres = []
    if lane_count:
        lines += ["", "lanes in order", f"{'lane':>4} {'cells':>6} {'cx':>7} {'cy':>7} {'spread':>7} {'step':>7}"]
        for lane in range(lane_count):
            if lane not in lane_points:
                lines.append(f"{lane:>4} {0:>6}")
                continue
            centre, spread, *_ = statistics(lane_points[lane])
            step = math.dist(centre, lane_centres[-1]) if lane_centres else 0.0
            lane_centres.append(centre)
            lines.append(f"{lane:>4} {len(lane_points[lane]):>6} {centre[0]:>7.1f} {centre[1]:>7.1f} {spread:>7.1f} "
                         f"{step:>7.1f}")
        xs = [centre[0] for centre in lane_centres]
        eastward = sum(1 for a, b in zip(xs, xs[1:]) if b > a)
        chain = sum(math.dist(a, b) for a, b in zip(lane_centres, lane_centres[1:]))
        lines.append(f"lane centroid x in order: {' '.join(f'{x:.0f}' for x in xs)}")
        lines.append(f"steps to the east {eastward} of {len(xs) - 1}; chain length {chain:.0f} um, "
                     f"lane 0 to lane {lane_count - 1} {math.dist(lane_centres[0], lane_centres[-1]):.0f} um")
        for macro, cell in sorted(macros.items()):
            x0, y0, x1, y1 = box_of(cell, masters, scale)
            label = macro.split(".")[-2] if "." in macro else macro
            first = math.dist(lane_centres[0], ((x0 + x1) / 2, (y0 + y1) / 2))
            last = math.dist(lane_centres[-1], ((x0 + x1) / 2, (y0 + y1) / 2))
            lines.append(f"{label:<12} centre to lane 0 {first:>7.1f} um, to lane {lane_count - 1} {last:>7.1f} um")

    report = "\n".join(lines) + "\n"
    with open(args.report, "w") as out:
        out.write(report)
    print(report, end="")

    # picture
    die = design["die"]
    die_width = (die[2] - die[0]) / scale
    die_height = (die[3] - die[1]) / scale
    pixel = max(die_width, die_height) / args.pixels
    legend_width = 560
    height = int(math.ceil(die_height / pixel))
    canvas = Canvas(int(math.ceil(die_width / pixel)) + legend_width, height)

    def to_image(x, y):
        return (x - die[0] / scale) / pixel, height - (y - die[1] / scale) / pixel

    def fill_box(x0, y0, x1, y1, colour):
        left, top = to_image(x0, y1)
        right, bottom = to_image(x1, y0)
        canvas.fill(left, top, right, bottom, colour)

    def frame_box(x0, y0, x1, y1, colour, thickness=2):
        left, top = to_image(x0, y1)
        right, bottom = to_image(x1, y0)
        canvas.frame(left, top, right, bottom, colour, thickness)

    fill_box(die[0] / scale, die[1] / scale, die[2] / scale, die[3] / scale, (245, 245, 245))
    fill_box(*core, (255, 255, 255))
    for name, cell in pads.items():
        colour = (150, 150, 170) if cell[0].startswith("sg13g2_IOPad") else (215, 215, 225)
        fill_box(*box_of(cell, masters, scale), colour)
    for blockage in design["blockages"]:
        fill_box(*(value / scale for value in blockage), (235, 225, 225))
        frame_box(*(value / scale for value in blockage), (180, 120, 120), 1)
    for name, cell in cells.items():
        unit, lane = units[name]
        colour = lane_colour(lane, lane_count) if lane is not None else COLOURS[unit]
        fill_box(*box_of(cell, masters, scale), colour)
    frame_box(*core, (0, 0, 0), 2)
    for name, cell in macros.items():
        x0, y0, x1, y1 = box_of(cell, masters, scale)
        frame_box(x0, y0, x1, y1, (0, 0, 0), 3)
        label = name.split(".")[-2] if "." in name else name
        left, top = to_image(x0, y1)
        right, bottom = to_image(x1, y0)
        canvas.text((left + right) / 2 - text_width(label, 3) / 2, (top + bottom) / 2 - 10, label, (0, 0, 0), 3)

    # lane chain
    for a, b in zip(lane_centres, lane_centres[1:]):
        canvas.line(*to_image(*a), *to_image(*b), (0, 0, 0), 3)
    for lane, centre in enumerate(lane_centres):
        x, y = to_image(*centre)
        canvas.text(x - text_width(str(lane), 2) / 2, y - 7, str(lane), (0, 0, 0), 2, background=(255, 255, 255))

    # legend
    x = canvas.pixels.shape[1] - legend_width + 20
    y = 20
    canvas.text(x, y, "Cells by unit", (0, 0, 0), 3)
    y += 30
    canvas.text(x, y, args.def_file.split("/")[-1], (60, 60, 60), 2)
    y += 30
    for unit in order:
        if unit == LANES:
            continue
        canvas.fill(x, y, x + 28, y + 16, COLOURS[unit])
        canvas.frame(x, y, x + 28, y + 16, (0, 0, 0))
        canvas.text(x + 38, y + 1, f"{unit} {len(points[unit])}", (0, 0, 0), 2)
        y += 26
    if lane_count:
        y += 6
        canvas.text(x, y, f"{LANES} {len(points[LANES])}, by lane", (0, 0, 0), 2)
        y += 22
        bar = 440
        for column in range(bar):
            canvas.fill(x + column, y, x + column + 1, y + 20, lane_colour(column / (bar - 1) * (lane_count - 1),
                                                                        lane_count))
        canvas.frame(x, y, x + bar, y + 20, (0, 0, 0))
        y += 26
        canvas.text(x, y, "0", (0, 0, 0), 2)
        canvas.text(x + bar - text_width(str(lane_count - 1), 2), y, str(lane_count - 1), (0, 0, 0), 2)
        y += 22
        canvas.text(x, y, "line: lane centroids in order", (0, 0, 0), 2)
        y += 30
    canvas.frame(x, y, x + 28, y + 16, (0, 0, 0), 3)
    canvas.text(x + 38, y + 1, "SRAM", (0, 0, 0), 2)
    y += 26
    canvas.fill(x, y, x + 28, y + 16, (235, 225, 225))
    canvas.frame(x, y, x + 28, y + 16, (180, 120, 120))
    canvas.text(x + 38, y + 1, "placement blockage", (0, 0, 0), 2)
    y += 26
    canvas.fill(x, y, x + 28, y + 16, (150, 150, 170))
    canvas.text(x + 38, y + 1, "pad", (0, 0, 0), 2)
    y += 40
    note = [f"{named} cells named by the netlist.",
            "Others take the majority unit of",
            "the cells they drive (2 votes) and",
            f"that drive them (1), nets of {args.fanout} pins",
            f"or fewer, no clock nets, {len(assigned_by_round)} rounds:",
            " ".join(str(count) for count in assigned_by_round) + ".",
            f"{len(points.get(UNASSIGNED, []))} cells left unassigned."]
    for words in note:
        canvas.text(x, y, words, (60, 60, 60), 2)
        y += 20
    canvas.write_png(args.png)


if __name__ == "__main__":
    main()
