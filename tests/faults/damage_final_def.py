#!/usr/bin/env python3
"""Deliberate test fault: a copy of the routed DEF (and optionally its GDS) broken against each target of the
routed layout, with the list of items that scripts/check_floorplan.py --final must fail."""

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--gds", nargs=2, metavar=("SOURCE", "TARGET"))
args = parser.parse_args()

with open(args.source) as text:
    lines = text.read().split("\n")
expected = []
done = []


def fail(message):
    sys.exit(f"damage_final_def: {message}")


def span(name):
    start = next((index for index, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line)), None)
    if start is None:
        fail(f"no {name} section")
    end = next(index for index in range(start, len(lines)) if lines[index].startswith(f"END {name}"))
    return start, end


def records(name):
    """Line ranges of the records of a section, each from its '- name' line to the line ending in ';'."""
    start, end = span(name)
    found = []
    index = start + 1
    while index < end:
        if lines[index].lstrip().startswith("- "):
            first = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            found.append((lines[first].split()[1], first, index))
        index += 1
    return found


units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(lines[:20])).group(1))
rows = [re.match(r"ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", line)
        for line in lines if line.startswith("ROW ")]
rows = [tuple(int(value) for value in row.groups()) for row in rows if row]
row_x0 = min(row[0] for row in rows)
row_x1 = max(row[0] + row[2] * row[3] for row in rows)
row_y0 = min(row[1] for row in rows)
row_y1 = max(row[1] for row in rows)
corner = re.search(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", "\n".join(lines[slice(*span("BLOCKAGES"))]))
if not corner:
    fail("no placement blockage over the corner")
keep_x0, keep_y0 = int(corner.group(1)), int(corner.group(2))
drop = set()
edits = {}

# components
start, end = span("COMPONENTS")
component = re.compile(r"^(\s*- )(\S+) (\S+)( .*)$")
places = {}
masters = {}
for index in range(start + 1, end):
    found = component.match(lines[index])
    if found:
        masters[found.group(2)] = (found.group(3), index)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", found.group(4))
        if place:
            places[found.group(2)] = (int(place.group(1)), int(place.group(2)))

# spare groups gone from the west 45 % of the rows
west = row_x0 + 0.45 * (row_x1 - row_x0)
groups = {re.match(r"spare_(\d+)_0$", name).group(1) for name in masters if re.match(r"spare_\d+_0$", name)}
gone = {group for group in groups if places.get(f"spare_{group}_0", (row_x1, 0))[0] < west}
if not gone or len(gone) == len(groups):
    fail("no spare groups to take out of the west side")
for name, (master, index) in masters.items():
    found = re.match(r"spare_(\d+)_", name)
    if found and found.group(1) in gone:
        drop.add(index)
expected += ["final/spare_groups", "final/spare_distance", "final/spare_share"]
done.append(f"{len(gone)} of {len(groups)} spare groups removed from the west side")

# Most decap is gone, and a quarter of the 8-site decap became buffers that repair never needed. A 2-site buffer
# keeps within the decap's own footprint, so nothing else moves.
decap = sorted((index, master) for name, (master, index) in masters.items() if re.match(r"sg13g2_decap_\d+$", master))
if not decap:
    fail("no decap")
turned = removed = 0
for count, (index, master) in enumerate(decap):
    if master == "sg13g2_decap_8" and count % 4 == 0:
        found = component.match(lines[index])
        edits[index] = f"{found.group(1)}excess_buffer_{count} sg13g2_buf_2{found.group(4)}"
        turned += 1
    elif count % 40 != 1:
        drop.add(index)
        removed += 1
expected += ["utilization", "final/decap_share", "final/decap_gaps"]
done.append(f"{turned} decap cells turned into buffers and {removed} of the other {len(decap) - turned} removed")

# one bond pad missing
bond = "IO_BOND_u_pad_spi_sck"
if bond not in masters:
    fail(f"no {bond}")
drop.add(masters[bond][1])
expected += ["final/pads/north/bond", "final/pads/bond_count"]
done.append(f"{bond} removed")

# the sample and frame clock pads swapped on their nets
swaps = {"( u_pad_smp_clk pad )": "( u_pad_wf_clk pad )", "( u_pad_wf_clk pad )": "( u_pad_smp_clk pad )"}
expected += ["final/pads/west/ports", "final/pads/east/ports", "final/pads/west/bond", "final/pads/east/bond"]

# a lock-up latch clocked from the sample clock pad, ahead of the clock multiplexer
lockups = sorted(name for name, (master, index) in masters.items() if name.startswith("scan_lockup_"))
gates = sorted(name for name in masters if re.match(r"scan_out_gate_\d+$", name))
if not lockups or len(gates) < 2:
    fail("no lock-up latch or fewer than two chains")
lockup = lockups[0]
lockup_chain = int(re.match(r"scan_lockup_(\d+)_", lockup).group(1))
cut_chain = (lockup_chain + 1) % len(gates)
expected += [f"scan/{lockup_chain}/lockup", f"scan/{cut_chain}/connected"]

# nets: the lock-up clock moved, one chain's output cut, tie nets of the removed spares gone, and a wire, a via and
# a TopMetal1 wire added
routed = None
moved = cut = 0
for name, first, last in records("NETS"):
    found = re.match(r"spare_(\d+)_low", name)
    if found and found.group(1) in gone:
        drop.update(range(first, last + 1))
        continue
    for index in range(first, last + 1):
        line = edits.get(index, lines[index])
        if f"( {lockup} GATE_N )" in line:
            line = line.replace(f" ( {lockup} GATE_N )", "")
            moved += 1
        if "( u_pad_smp_clk p2c )" in line:
            line = line.replace("( u_pad_smp_clk p2c )", f"( u_pad_smp_clk p2c ) ( {lockup} GATE_N )")
            moved += 1
        if f"( scan_out_gate_{cut_chain} A )" in line:
            line = line.replace(f" ( scan_out_gate_{cut_chain} A )", "")
            cut += 1
        line = line.replace(f"( {bond} pad )", "")
        line = re.sub(r"\( u_pad_(smp|wf)_clk pad \)", lambda match: swaps[match.group(0)], line)
        edits[index] = line
    if routed is None and any("+ ROUTED" in lines[index] for index in range(first, last + 1)) \
            and lines[last].rstrip().endswith(";") and name.startswith("_"):
        routed = last
if moved != 2 or cut != 1 or routed is None:
    fail(f"nets not as expected: lock-up clock {moved}, chain cut {cut}, routed net {routed}")
x, y = keep_x0 + 20000, keep_y0 + 20000
middle_x, middle_y = (row_x0 + row_x1) // 2, (row_y0 + row_y1) // 2
edits[routed] = edits.get(routed, lines[routed]).rstrip().rstrip(";").rstrip() + "\n" + "\n".join([
    f"      NEW Metal3 ( {x} {y} ) ( {x + 80000} * )",
    f"      NEW Metal2 ( {x} {y} ) Via2_YX",
    f"      NEW Metal5 ( {middle_x} {middle_y} ) TopVia1EWNS",
    f"      NEW TopMetal1 ( {middle_x} {middle_y} ) ( * {middle_y + 60000} ) ;"])
expected += ["final/keepout_routes", "layers/signals"]
done.append(f"{lockup} clocked from the sample clock pad, scan_out_gate_{cut_chain} cut from its chain, "
            "a Metal3 wire and a via in the corner, a TopMetal1 signal wire")

# special nets: a wide TopMetal2 strap 3 um beside a VDD strap, and the pad changes above
strap = None
for name, first, last in records("SPECIALNETS"):
    for index in range(first, last + 1):
        line = lines[index].replace(f"( {bond} pad )", "")
        line = re.sub(r"\( u_pad_(smp|wf)_clk pad \)", lambda match: swaps[match.group(0)], line)
        found = re.search(r"NEW TopMetal2 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if name == "VDD" and strap is None and found:
            width, x0, y0, x1, y1 = (int(value) for value in found.groups())
            if y0 == y1 and x1 - x0 > 600000 and x0 + 600000 < keep_x0:
                centre = y0 + width // 2 + 3000 + 3000
                line += (f"\n      NEW TopMetal2 6000 + SHAPE STRIPE ( {x0 + 100000} {centre} )"
                         f" ( {x0 + 600000} {centre} )")
                strap = centre
        edits[index] = line
if strap is None:
    fail("no horizontal VDD strap on TopMetal2")
expected += ["final/tm2_spacing", "layers/tm2_spacing"]
done.append("a 6 um TopMetal2 strap 3 um from a VDD strap over 500 um, the smp_clk and wf_clk pads swapped")

# fill in the corner
blockages_end = span("BLOCKAGES")[1]
edits[blockages_end] = lines[blockages_end] + "\n" + "\n".join([
    "FILLS 1 ;",
    f"    - LAYER Metal4 RECT ( {keep_x0 + 30000} {keep_y0 + 30000} ) ( {keep_x0 + 35000} {keep_y0 + 31000} ) ;",
    "END FILLS"])
expected.append("final/keepout_fill")
done.append("a Metal4 fill rectangle in the corner")

# section counts
kept = [edits.get(index, line) for index, line in enumerate(lines) if index not in drop]
content = "\n".join(kept)
for name in ("COMPONENTS", "NETS"):
    section = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", content, re.S | re.M)
    number = len(re.findall(r"^\s*- ", section.group(1), re.M))
    content = re.sub(rf"^{name} \d+ ;", f"{name} {number} ;", content, count=1, flags=re.M)

os.makedirs(os.path.dirname(args.target) or ".", exist_ok=True)
with open(args.target, "w") as out:
    out.write(content)

# a Metal3 fill square in the corner of the GDS
if args.gds:
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(args.gds[0])
    square = [keep_x0 + 40000, keep_y0 + 40000, keep_x0 + 45000, keep_y0 + 45000]
    box = kdb.Box(*[round(value / units / layout.dbu) for value in square])
    layout.top_cell().shapes(layout.layer(30, 22)).insert(box)
    layout.write(args.gds[1])
    expected.append("final/keepout_gds")
    done.append("a Metal3 fill square in the corner of the GDS")

with open(args.target + ".expected", "w") as out:
    out.write("\n".join(expected) + "\n")
for line in done:
    print(f"damaged: {line}")
