#!/usr/bin/env python3
"""Holds a placed layout (DEF) and the flow's settings to the floorplan and scan targets of the specification."""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan import read_lef_sizes  # noqa: E402

# figures of the specification (Floorplan, Power and test)
ONE_SIDED_CHANNEL = 40.0
TWO_SIDED_CHANNEL = 100.0
KEEPOUT_SHARE = 0.2
UTILIZATION_TOLERANCE = 0.05
TM2_WIDE = 5.0
TM2_SPACE = 5.0
TM2_RUN = 50.0
SIGNAL_TOP = "Metal5"
SUPPLY_LAYERS = {"Metal1", "Metal5", "TopMetal1", "TopMetal2"}
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ROLES = [
    (r"u_sub_ram[01]\b", "FS"),
    (r"u_map_ram[02]\b", "FS"),
    (r"u_map_ram[13]\b", "N"),
    (r"u_dly_ram\b", "N"),
]


class Layout:
    def __init__(self, path):
        self.units = 1000.0
        self.components = {}
        self.rows = []
        self.pins = []
        self.blockages = []
        self.special = defaultdict(list)
        self.special_vias = defaultdict(list)
        self.wires = []
        self.connections = defaultdict(list)
        self.read(path)

    def read(self, path):
        with open(path) as text:
            content = text.read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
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
        for found in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)",
                                 content, re.M):
            x, y, count, rows, step = (int(value) for value in found.groups())
            self.rows.append((self.um(x), self.um(y), self.um(x + count * step), self.um(y)))
        for record in self.section(content, "PINS").split(";"):
            found = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
            if found:
                self.pins.append((self.um(found.group(1)), self.um(found.group(2))))
        for record in self.section(content, "BLOCKAGES").split(";"):
            found = re.search(r"-\s+(LAYER\s+(\S+)|PLACEMENT).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                              record, re.S)
            if found:
                kind = found.group(2) or "PLACEMENT"
                self.blockages.append((kind, *(self.um(value) for value in found.groups()[2:])))
        for record in self.section(content, "SPECIALNETS").split(";"):
            name = re.search(r"-\s+(\S+)", record)
            if not name:
                continue
            for layer, width, points, _ in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)[^(]*((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)(\S*)",
                                                   record):
                coordinates = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
                if len(coordinates) == 2:
                    (x0, y0), (x1, y1) = coordinates
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    self.special[name.group(1)].append((layer, self.um(width), self.um(x0), self.um(y0),
                                                        self.um(x1), self.um(y1)))
                elif len(coordinates) == 1:
                    self.special_vias[name.group(1)].append((self.um(coordinates[0][0]), self.um(coordinates[0][1])))
        for record in self.section(content, "NETS").split(";"):
            name = re.search(r"-\s+(\S+)", record)
            if not name:
                continue
            routed = record.find("+ ROUTED")
            head = record if routed < 0 else record[:routed]
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                self.connections[name.group(1)].append((inst, pin))
            if routed >= 0:
                for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", record[routed:]):
                    self.wires.append((name.group(1), layer))

    @staticmethod
    def section(content, name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", content, re.S | re.M)
        return found.group(1) if found else ""

    def um(self, value):
        return int(value) / self.units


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
    return (x0 - half, min(y0, y1), x0 + half, max(y0, y1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--geometry", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--lef", action="append")
    args = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    lefs = args.lef or [
        f"{platform}/sg13g2_stdcell.lef", f"{platform}/sg13g2_io.lef",
        f"{kit}/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
        f"{platform}/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"]
    sizes, classes = read_lef_sizes(lefs)
    settings = read_settings(args.config, args.geometry)
    layout = Layout(args.def_file)
    results = []

    def check(item, passed, text):
        results.append((item, passed, text))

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
    macros = {name: layout.components[name] for name in boxes if classes.get(layout.components[name][0]) == "BLOCK"}
    pads = {name for name in boxes if classes.get(layout.components[name][0]) == "PAD"}
    cells = {name for name in boxes if name not in macros and name not in pads}
    filler = re.compile(r"sg13g2_(fill|decap)_")

    # core shape and utilization
    check("core", abs(side_x - side_y) <= 0.48, f"core {side_x:.2f} x {side_y:.2f} um")
    area = sum((boxes[name][2] - boxes[name][0]) * (boxes[name][3] - boxes[name][1])
               for name in cells | set(macros) if not filler.match(layout.components[name][0]))
    utilization = area / (side_x * side_y)
    target = float(settings["CORE_UTILIZATION"])
    check("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
          f"{100 * utilization:.1f} % of the core, target {100 * target:.0f} %")

    # keep-out corner
    corner_ok = keep[2] == core[2] and keep[3] == core[3] and min(keep[2] - keep[0], keep[3] - keep[1]) >= KEEPOUT_SHARE * side_y - 0.01
    check("keepout/size", corner_ok, f"{keep[2] - keep[0]:.2f} um square at the core's north-east corner")
    inside = [name for name in boxes if overlaps(boxes[name], keep)]
    check("keepout/cells", not inside, f"{len(inside)} instances in the corner {inside[:3]}")
    rows = [row for row in layout.rows if keep[0] < row[2] and keep[1] <= row[1] < keep[3]]
    check("keepout/rows", not rows, f"{len(rows)} rows in the corner")
    shapes = [(net, shape[0]) for net, wires in layout.special.items() for shape in wires
              if overlaps(segment_box(*shape[1:]), keep)]
    check("keepout/grid", not shapes, f"{len(shapes)} supply wires in the corner {shapes[:3]}")
    vias = [net for net, points in layout.special_vias.items() for x, y in points
            if keep[0] < x < keep[2] and keep[1] < y < keep[3]]
    check("keepout/vias", not vias, f"{len(vias)} supply vias in the corner")
    pins = [pin for pin in layout.pins if keep[0] < pin[0] < keep[2] and keep[1] < pin[1] < keep[3]]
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
                     and not re.match(r"sg13g2_(antennanp|fill_|decap_)", layout.components[cell][0])]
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
        touched = {pad for pad in pads for shape in layout.special.get(net, [])
                   if overlaps(segment_box(*shape[1:]), boxes[pad])}
        kinds = {layout.components[pad][0] for pad in touched}
        check(f"supply/{net}", len(touched) == 6 and kinds == {master},
              f"grid wires reach {len(touched)} pads of {sorted(kinds)}")

    # layers
    signal_layers = settings["SIGNAL_LAYERS"].split("-")
    top_ok = ROUTING_LAYERS.index(signal_layers[1]) <= ROUTING_LAYERS.index(SIGNAL_TOP)
    check("layers/settings", top_ok, f"signals routed on {settings['SIGNAL_LAYERS']}")
    high = [net for net, layer in layout.wires if layer in ROUTING_LAYERS
            and ROUTING_LAYERS.index(layer) > ROUTING_LAYERS.index(SIGNAL_TOP)]
    check("layers/signals", not high, f"{len(high)} signal wires above {SIGNAL_TOP}")
    grid_layers = {shape[0] for net in ("VDD", "VSS") for shape in layout.special.get(net, [])}
    check("layers/grid", grid_layers <= SUPPLY_LAYERS, f"grid on {sorted(grid_layers)}")
    wide = [(s, w) for net in ("VDD", "VSS") for s in layout.special.get(net, []) if s[0] == "TopMetal2" for w in [s[1]]]
    close = 0
    tm2 = [segment_box(*shape[1:]) + (shape[1],) for net in ("VDD", "VSS") for shape in layout.special.get(net, [])
           if shape[0] == "TopMetal2"]
    for index, a in enumerate(tm2):
        for b in tm2[index + 1:]:
            if max(a[4], b[4]) <= TM2_WIDE:
                continue
            run_x = min(a[2], b[2]) - max(a[0], b[0])
            run_y = min(a[3], b[3]) - max(a[1], b[1])
            space_x = max(a[0], b[0]) - min(a[2], b[2])
            space_y = max(a[1], b[1]) - min(a[3], b[3])
            if (run_x > TM2_RUN and 0 < space_y < TM2_SPACE) or (run_y > TM2_RUN and 0 < space_x < TM2_SPACE):
                close += 1
    check("layers/tm2_spacing", close == 0, f"{close} pairs of TopMetal2 lines over {TM2_WIDE} um wide closer than {TM2_SPACE} um")

    # scan chains
    pin_net = {}
    for net, pins_of_net in layout.connections.items():
        for inst, pin in pins_of_net:
            pin_net[(inst, pin)] = net
    flops = {name for name in boxes if layout.components[name][0].startswith("sg13g2_sdfrbp")}

    # repair may put buffers and inverter pairs into a chain
    def is_buffer(name):
        return re.match(r"sg13g2_(buf_|dlygate|inv_)", layout.components.get(name, ("",))[0]) is not None

    def is_inverter(name):
        return layout.components.get(name, ("",))[0].startswith("sg13g2_inv_")
    chains = int(settings["SCAN_CHAINS"])
    seen = set()
    lengths = []
    for chain in range(chains):
        net = pin_net.get((f"u_pad_scan_in_{chain}", "p2c"))
        members = []
        lockups = 0
        ended = False
        previous = None
        while net is not None and len(members) <= len(flops):
            loads = []
            pending = [(net, 0)]
            visited = set()
            while pending:
                current, inverted = pending.pop()
                visited.add(current)
                for inst, pin in layout.connections.get(current, []):
                    if (pin == "SCD" and inst in flops) or (pin == "D" and inst.startswith("scan_lockup_")) \
                            or inst == f"scan_out_gate_{chain}":
                        loads.append((inst, pin, inverted))
                    elif pin == "A" and is_buffer(inst):
                        output = pin_net.get((inst, "Y" if is_inverter(inst) else "X"))
                        if output not in visited:
                            pending.append((output, inverted ^ is_inverter(inst)))
            if len(loads) != 1:
                check(f"scan/{chain}/connected", False, f"net {net} has {len(loads)} chain loads")
                break
            inst, pin, inverted = loads[0]
            if inverted:
                check(f"scan/{chain}/connected", False, f"net {net} reaches {inst} inverted")
                break
            if inst == f"scan_out_gate_{chain}":
                ended = pin_net.get((f"u_pad_scan_out_{chain}", "c2p")) == pin_net.get((inst, "X"))
                break
            if inst.startswith("scan_lockup_"):
                lockups += 1
                if previous is None or pin_net.get((inst, "GATE_N")) != pin_net.get((previous, "CLK")):
                    check(f"scan/{chain}/lockup", False, f"{inst} is not clocked by the flop before it")
            else:
                members.append(inst)
                previous = inst
            net = pin_net.get((inst, "Q"))
        check(f"scan/{chain}/connected", ended, f"scan_in[{chain}] to scan_out[{chain}] through {len(members)} flops "
              f"and {lockups} lock-up latches")
        if members:
            last = members[-1]
            check(f"scan/{chain}/end", not re.search(r"\.stage1(\[|\$|$)", last), f"ends on {last}")
        seen.update(members)
        lengths.append(len(members))
    check("scan/all_flops", seen == flops, f"{len(seen)} of {len(flops)} scan flops on a chain")
    check("scan/balanced", lengths and max(lengths) - min(lengths) <= 1, f"chain lengths {lengths}")

    failed = [result for result in results if not result[1]]
    for item, passed, text in results:
        if not passed or os.environ.get("VERBOSE"):
            print(f"{'PASS' if passed else 'FAIL'}  {item}: {text}")
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    print("FLOORPLAN FAIL" if failed else "FLOORPLAN PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
