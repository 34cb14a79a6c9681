#!/usr/bin/env python3
"""Spare cells of a routed DEF as a CSV, with the spare-cell rule and its measured figures."""

import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

# spare-cell rule of the specification (Power and test): about 2% of the cell area, every cell within the reach
SHARE_RANGE = (0.015, 0.03)
SPARE = re.compile(r"spare_(\d+)_(tie)?(\d+)$")


def read_lef(paths):
    """Size, class and pin directions of every macro."""
    sizes, classes, directions = {}, {}, defaultdict(dict)
    for path in paths:
        macro = pin = None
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
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif macro and words[0] == "END" and words[1:2] == [pin]:
                    pin = None
                elif macro and words[0] == "END" and words[1:2] == [macro]:
                    macro = pin = None
    return sizes, classes, directions


def read_components(path):
    """Name, master, lower-left corner in um and orientation of every placed component."""
    components = []
    units = None
    inside = False
    record = ""
    with open(path) as text:
        for line in text:
            if units is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = float(found.group(1))
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            record += line
            if ";" not in line:
                continue
            found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+"
                              r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record, re.S)
            if not found:
                sys.exit(f"spare_list: unplaced or unread component: {record.strip()[:80]}")
            name, master, x, y, orient = found.groups()
            components.append((name.replace("\\", ""), master, int(x), int(y), orient))
            record = ""
    if units is None or not inside:
        sys.exit(f"spare_list: no units or no components in {path}")
    return [(name, master, x / units, y / units, orient) for name, master, x, y, orient in components]


def read_connections(path):
    """Net of every connected instance pin, and the pins of every net, from the NETS section."""
    with open(path) as text:
        content = text.read()
    start = re.search(r"^NETS \d+ ;", content, re.M)
    end = content.find("\nEND NETS", start.end()) if start else -1
    if end < 0:
        sys.exit(f"spare_list: no NETS section in {path}")
    net_of, pins = {}, defaultdict(list)
    for record in re.finditer(r"^\s*- (\S+)(.*?)(?=\s\+\s|\s;)", content[start.end():end], re.M | re.S):
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record.group(2)):
            instance = instance.replace("\\", "")
            net_of[(instance, pin)] = record.group(1)
            pins[record.group(1)].append((instance, pin))
    return net_of, pins


def spare_states(spares, directions, net_of, pins):
    """'free' for a spare whose inputs are all on its group's tie nets and whose outputs drive nothing, else 'used'.
    A tie cell is free while its net reaches only inputs of its own group's spares."""
    states = {}
    for name, master, *_ in spares:
        group, tie, _ = SPARE.match(name).groups()
        tie_net = re.compile(rf"spare_{group}_low\d+$")
        used = False
        for pin, direction in directions[master].items():
            net = net_of.get((name, pin))
            if direction == "OUTPUT" and tie:
                own = re.compile(rf"spare_{group}_\d+$")
                used |= net is None or any(not own.match(other) for other, _ in pins[net] if other != name)
            elif direction == "OUTPUT":
                used |= net is not None and any(other != name for other, _ in pins[net])
            elif direction == "INPUT":
                used |= net is None or not tie_net.match(net)
        states[name] = "used" if used else "free"
    return states


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reach", type=float, required=True, help="largest distance of a cell from a group, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes, classes, directions = read_lef(args.lef)
    components = read_components(args.def_file)
    unknown = sorted({master for _, master, *_ in components if master not in sizes})
    if unknown:
        sys.exit(f"spare_list: no LEF for {unknown[:5]}")

    # Logic cells are the standard cells other than filler and decap (CORE SPACER), as in the layout checks.
    spares, others = [], []
    for component in components:
        name, master = component[:2]
        kind = classes.get(master, "")
        if not kind.startswith("CORE") or kind.endswith("SPACER"):
            continue
        if name.startswith("spare_"):
            if not SPARE.match(name):
                sys.exit(f"spare_list: spare cell {name} is not named spare_<group>_<n> or spare_<group>_tie<k>")
            spares.append(component)
        else:
            others.append(component)
    if not spares:
        print("SPARES FAIL: no spare cell in the layout")
        return 1

    # list, by group and then by cell
    def order(component):
        group, tie, number = SPARE.match(component[0]).groups()
        return int(group), bool(tie), int(number)
    spares.sort(key=order)
    states = spare_states(spares, directions, *read_connections(args.def_file))
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["group", "instance", "cell", "x_um", "y_um", "orientation", "state"])
        for name, master, x, y, orient in spares:
            writer.writerow([SPARE.match(name).group(1), name, master, f"{x:.3f}", f"{y:.3f}", orient, states[name]])

    # reach: from each logic cell's centre to the centre of the nearest group that still holds a free cell of every
    # kind, and to the nearest free cell of each kind
    def centre(component):
        _, master, x, y, orient = component
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2

    def farthest(places):
        bins = defaultdict(list)
        for place in places:
            bins[(int(place[0] // args.reach), int(place[1] // args.reach))].append(place)
        worst, worst_name, far = 0.0, None, 0
        for component in others:
            x, y = centre(component)
            column, row = int(x // args.reach), int(y // args.reach)
            nearest = min((math.hypot(x - px, y - py) for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                           for px, py in bins.get((column + dx, row + dy), [])), default=math.inf)
            if nearest > args.reach:
                nearest = min((math.hypot(x - px, y - py) for px, py in places), default=math.inf)
                far += 1
            if nearest > worst:
                worst, worst_name = nearest, component[0]
        return worst, worst_name, far

    logic = [component for component in spares if not SPARE.match(component[0]).group(2)]
    kinds = sorted({component[1] for component in logic})
    members = defaultdict(list)
    free_kinds = defaultdict(set)
    for component in spares:
        group = SPARE.match(component[0]).group(1)
        members[group].append(centre(component))
        if component in logic and states[component[0]] == "free":
            free_kinds[group].add(component[1])
    whole = [group for group in members if free_kinds[group] == set(kinds)]
    places = [(sum(x for x, _ in members[group]) / len(members[group]),
               sum(y for _, y in members[group]) / len(members[group])) for group in whole]
    worst, worst_name, far = farthest(places)
    by_kind = {}
    for kind in kinds:
        cells = [centre(component) for component in logic if component[1] == kind and states[component[0]] == "free"]
        by_kind[kind] = (len(cells),) + farthest(cells)

    def area(component):
        width, height = sizes[component[1]]
        return width * height
    spare_area = sum(area(component) for component in spares)
    other_area = sum(area(component) for component in others)
    share = spare_area / other_area

    share_ok = SHARE_RANGE[0] <= share <= SHARE_RANGE[1]
    reach_ok = bool(whole) and far == 0
    used = sorted((component for component in spares if states[component[0]] == "used"), key=order)
    print(f"spare cells: {len(spares)} in {len(members)} groups, listed in {args.out}")
    print(f"used spare cells: {len(used)} {' '.join(component[0] for component in used[:8])}".rstrip()
          + (" ..." if len(used) > 8 else ""))
    print(f"{'PASS' if share_ok else 'FAIL'}  spare area {spare_area:.0f} um2, {100 * share:.2f}% of the other logic "
          f"cells' {other_area:.0f} um2 (rule: about 2%, held to {100 * SHARE_RANGE[0]:.1f} to "
          f"{100 * SHARE_RANGE[1]:.1f}%)")
    print(f"{'PASS' if reach_ok else 'FAIL'}  farthest logic cell {worst:.1f} um from the centre of a group "
          f"({worst_name}), {far} cells beyond the rule's {args.reach:.0f} um, on the {len(whole)} of "
          f"{len(members)} groups that hold a free cell of every kind")
    print("reach by kind: farthest logic cell from the nearest free cell of the kind")
    for kind, (count, distance, name, beyond) in by_kind.items():
        print(f"  {kind:16s} {count:4d} free  {distance:6.1f} um ({name}), {beyond} cells beyond {args.reach:.0f} um")
    passed = share_ok and reach_ok
    print(f"SPARES {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
