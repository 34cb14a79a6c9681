#!/usr/bin/env python3
"""Floorplan figures of the chip, written as Tcl settings for flow/floorplan.tcl."""

import argparse
import math
import os
import re
import sys

ROW = 3.78
SITE = 0.48
# the core's corner lies on the row and site grid, which repeats every 30.24 um
CORNER_GRID = 30.24


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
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
                    classes[macro] = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_instances(netlist):
    pattern = re.compile(r"^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s+\($")
    instances = []
    with open(netlist) as text:
        for line in text:
            found = pattern.match(line)
            if found and found.group(1) not in ("module", "input", "output", "wire"):
                instances.append((found.group(1), found.group(2).lstrip("\\")))
    return instances


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    setting = {name: float(os.environ[name]) for name in
               ("CORE_UTILIZATION", "ROUTED_CELL_AREA", "CORE_MARGIN", "KEEPOUT_SHARE", "MACRO_HALO", "PIN_CHANNEL",
                "PAIR_CHANNEL", "SOUTH_CHANNEL")}
    scan_cell = os.environ["SCAN_CELL"]

    sizes, classes = read_lef_sizes(args.lef)
    instances = read_instances(args.netlist)

    # area that sets the core: standard cells after the scan swap, and the macros
    cell_area = 0.0
    cell_count = 0
    macros = {}
    for master, name in instances:
        if master not in sizes:
            sys.exit(f"floorplan: no LEF size for {master} ({name})")
        kind = classes.get(master, "CORE")
        if kind == "PAD":
            continue
        if kind == "BLOCK":
            macros[name] = master
            continue
        if re.match(r"sg13g2_(fill|decap)_", master):
            continue
        if re.match(r"sg13g2_dfrbp_", master):
            master = scan_cell
        width, height = sizes[master]
        cell_area += width * height
        cell_count += 1
    macro_area = sum(sizes[m][0] * sizes[m][1] for m in macros.values())
    if len(macros) != 7:
        sys.exit(f"floorplan: expected seven SRAMs, found {len(macros)}")

    sub_w, sub_h = sizes["RM_IHPSG13_1P_512x64_c2_bm_bist"]
    map_w, map_h = sizes["RM_IHPSG13_1P_512x32_c2_bm_bist"]

    # The side follows from utilization at the end of the flow, unless the two sub-sum banks and the channel between
    # them need more. The synthesized cells leave out the clock trees, repair, spares and diodes, so the routed cell
    # area of the flow settings sets the side; the synthesis count is reported beside it.
    side_by_area = snap_up(math.sqrt((setting["ROUTED_CELL_AREA"] + macro_area) / setting["CORE_UTILIZATION"]), ROW)
    side_by_banks = snap_up(2 * sub_w + setting["SOUTH_CHANNEL"], ROW)
    side = max(side_by_area, side_by_banks)
    margin = snap_up(setting["CORE_MARGIN"], CORNER_GRID)
    die = side + 2 * margin
    # rows set the height and sites the width, which comes out under a site narrower
    x0 = y0 = margin
    x1 = x0 + math.floor(side / SITE + 1e-9) * SITE
    y1 = y0 + side
    keep = snap_up(setting["KEEPOUT_SHARE"] * side, ROW)

    # macros by the role that the instance name gives
    def role(pattern):
        found = [name for name in macros if re.search(pattern, name)]
        if len(found) != 1:
            sys.exit(f"floorplan: {len(found)} macros match {pattern}")
        return found[0]

    halo = setting["MACRO_HALO"]
    place = []

    # sub-sum banks along the south edge, mirrored so their pins face north
    place.append((role(r"u_sub_ram0\b"), "MX", x0, y0))
    place.append((role(r"u_sub_ram1\b"), "MX", x1 - sub_w, y0))
    south_channel = (x1 - x0) - 2 * sub_w

    # map banks in a column on the east edge, two pairs whose pins face a shared channel
    y = y0 + sub_h + setting["PIN_CHANNEL"]
    for pair in ((0, 1), (2, 3)):
        lower, upper = pair
        place.append((role(rf"u_map_ram{lower}\b"), "MX", x1 - map_w, y))
        y += map_h + setting["PAIR_CHANNEL"]
        place.append((role(rf"u_map_ram{upper}\b"), "R0", x1 - map_w, y))
        y += map_h + 2 * halo
    column_top = y - 2 * halo

    # delay line on the north edge at the west end, pins south
    place.append((role(r"u_dly_ram\b"), "R0", x0, y1 - map_h))

    problems = []
    if south_channel < setting["SOUTH_CHANNEL"]:
        problems.append(f"the channel between the sub-sum banks is {south_channel:.1f} um")
    if column_top + halo > y1 - keep:
        problems.append(f"the map column reaches {column_top:.1f} um, into the keep-out from {y1 - keep:.1f} um")
    if problems:
        sys.exit("floorplan: " + "; ".join(problems))

    with open(args.out, "w") as tcl:
        tcl.write("# generated by scripts/floorplan.py from the synthesized netlist and flow/config.mk\n")
        tcl.write(f"set die_side {die:.2f}\n")
        tcl.write(f"set core_box {{{x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f}}}\n")
        tcl.write(f"set keepout_box {{{x1 - keep:.2f} {y1 - keep:.2f} {x1:.2f} {y1:.2f}}}\n")
        tcl.write(f"set macro_halo {halo:.2f}\n")
        tcl.write("set macro_places {\n")
        for name, orient, x, y in place:
            tcl.write(f"  {{{{{name}}} {orient} {x:.2f} {y:.2f}}}\n")
        tcl.write("}\n")

    utilization = (setting["ROUTED_CELL_AREA"] + macro_area) / (side * (x1 - x0))
    placed = (cell_area + macro_area) / (side * (x1 - x0))
    with open(args.report, "w") as report:
        report.write(f"standard cells      {cell_count} ({cell_area:.0f} um2, registers as {scan_cell})\n")
        report.write(f"routed cells        {setting['ROUTED_CELL_AREA']:.0f} um2 expected, "
                     f"{setting['ROUTED_CELL_AREA'] / cell_area:.3f} x the synthesized area\n")
        report.write(f"macros              {len(macros)} ({macro_area:.0f} um2)\n")
        report.write(f"core side by area   {side_by_area:.2f} um\n")
        report.write(f"core side by banks  {side_by_banks:.2f} um\n")
        report.write(f"core side S         {side:.2f} um\n")
        report.write(f"core                {x1 - x0:.2f} x {side:.2f} um\n")
        report.write(f"die side            {die:.2f} um, {die * die:.0f} um2\n")
        report.write(f"utilization         {100 * utilization:.1f} % routed, {100 * placed:.1f} % as synthesized\n")
        report.write(f"keep-out corner     {keep:.2f} um\n")
        report.write(f"south channel       {south_channel:.1f} um\n")
        report.write(f"map column top      {column_top - y0:.1f} um above the core's south edge\n")


if __name__ == "__main__":
    main()
