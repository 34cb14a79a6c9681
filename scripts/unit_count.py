#!/usr/bin/env python3
"""Cells, registers and area of each unit, from a netlist synthesized with its hierarchy kept."""

import argparse
import re
import sys
from collections import defaultdict

# Units as the specification's unit table names them, each with its instances. A cell goes to the unit of the
# longest path that holds it.
UNITS = [
    ("smp_fifo", ["u_core.u_fifo"]),
    ("slot_ctrl", ["u_core.u_slot"]),
    ("dly_line", ["u_core.u_dly"]),
    ("trk_*", ["u_core.u_trk"]),
    ("olm_*", ["u_core.u_olm"]),
    ("cor_*", ["u_core.u_cor", "u_core.u_feed"]),
    ("sub_banks", ["u_core.u_sub_banks"]),
    ("dop_*", ["u_core.u_dop"]),
    ("map_banks", ["u_core.u_map_banks"]),
    ("wfo_*", ["u_core.u_wfo"]),
    ("spi_slave", ["u_core.u_spi"]),
    ("regs", ["u_core.u_regs"]),
    ("mbist", ["u_core.u_mbist"]),
    ("core, other", ["u_core"]),
    ("pads", ["u_pad_"]),
]

KEYWORDS = {"input", "output", "inout", "wire", "assign", "module", "endmodule", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def read_liberty(paths):
    """Area and kind of each cell: 'register' for flip-flops and latches, else 'logic'."""
    cells = {}
    for path in paths:
        with open(path) as text:
            content = text.read()
        for block in re.split(r"\n\s*cell\s*\(", content)[1:]:
            name = re.match(r'\s*"?([\w$]+)"?\s*\)', block)
            area = re.search(r"\barea\s*:\s*([\d.eE+-]+)", block)
            if not name or not area:
                sys.exit(f"{path}: cell without name or area")
            sequential = re.search(r"\n\s*(ff|latch|ff_bank|latch_bank)\s*\(", block) is not None
            cells[name.group(1)] = (float(area.group(1)), "register" if sequential else "logic")
    return cells


def read_netlist(path):
    """Instances of each module: a list of (cell or module, instance name)."""
    with open(path) as text:
        content = text.read()
    modules = {}
    for found in re.finditer(r"^module\s+([\w$]+)\s*\((.*?)^endmodule", content, re.M | re.S):
        body = found.group(2)
        body = body[body.index(";") + 1:]
        modules[found.group(1)] = [(kind, name.strip().lstrip("\\")) for kind, name in INSTANCE.findall(body)
                                   if kind not in KEYWORDS]
    return modules


def flat_total(path):
    """Cell count and area of a flat synthesis, from its cell report."""
    with open(path) as text:
        found = re.search(r"^\s*(\d+)\s+([\d.]+)\s+cells\s*$", text.read(), re.M)
    if not found:
        sys.exit(f"{path}: no line of total cells")
    return int(found.group(1)), float(found.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="evaporite")
    parser.add_argument("--std-lib", action="append", required=True, help="Liberty of the standard cells")
    parser.add_argument("--lib", action="append", default=[], help="Liberty of macros and pads")
    parser.add_argument("--flat", required=True, help="cell report of the flat synthesis")
    parser.add_argument("--registers", required=True,
                        help="register report of a synthesis free to drop registers (source, class, reason)")
    parser.add_argument("--lane", default="u_core.u_cor.g_lane[0].u_lane", help="one lane's instance")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    standard = read_liberty(args.std_lib)
    other = read_liberty(args.lib)
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"{args.netlist}: no module {args.top}")

    # every leaf cell with its full path and the kept instances above it
    leaves = []

    def walk(module, path, above):
        for kind, name in modules[module]:
            inner = f"{path}.{name}" if path else name
            if kind in modules:
                walk(kind, inner, above + [inner])
            elif kind in standard:
                area, role = standard[kind]
                leaves.append((inner, above, role, area))
            elif kind in other:
                leaves.append((inner, above, "macro or pad", other[kind][0]))
            else:
                sys.exit(f"{args.netlist}: cell {kind} of {inner} is in no Liberty given")

    walk(args.top, "", [])

    def unit_of(path):
        best, length = "other", -1
        for unit, prefixes in UNITS:
            for prefix in prefixes:
                inside = path.startswith(prefix) if prefix.endswith("_") else path.startswith(prefix + ".")
                if inside and len(prefix) > length:
                    best, length = unit, len(prefix)
        return best

    # sums by unit and by kept instance
    by_unit = defaultdict(lambda: [0, 0, 0.0, 0, 0.0])
    by_instance = defaultdict(lambda: [0, 0, 0.0])
    for path, above, role, area in leaves:
        if role == "macro or pad":
            entry = by_unit["pads" if unit_of(path) == "pads" else "SRAM macros"]
            entry[3] += 1
            entry[4] += area
            continue
        entry = by_unit[unit_of(path)]
        entry[0] += 1
        entry[1] += role == "register"
        entry[2] += area
        for instance in above:
            record = by_instance[instance]
            record[0] += 1
            record[1] += role == "register"
            record[2] += area

    std_cells = sum(entry[0] for entry in by_unit.values())
    std_registers = sum(entry[1] for entry in by_unit.values())
    std_area = sum(entry[2] for entry in by_unit.values())
    others = sum(entry[3] for entry in by_unit.values())
    other_area = sum(entry[4] for entry in by_unit.values())
    lines = [f"netlist {args.netlist}", ""]

    # totals against the flat run
    lines.append(f"{'':32}{'cells':>10}{'area um2':>14}")
    lines.append(f"{'kept hierarchy, all cells':32}{std_cells + others:>10}{std_area + other_area:>14.1f}")
    lines.append(f"{'kept hierarchy, standard cells':32}{std_cells:>10}{std_area:>14.1f}")
    lines.append(f"{'kept hierarchy, registers':32}{std_registers:>10}")
    flat_cells, flat_area = flat_total(args.flat)
    lines.append(f"{'flat, all cells':32}{flat_cells:>10}{flat_area:>14.1f}")
    lines.append(f"{'flat, standard cells':32}{flat_cells - others:>10}{flat_area - other_area:>14.1f}")
    lines.append(f"{'kept against flat':32}{std_cells + others - flat_cells:>+10}"
                 f"{std_area + other_area - flat_area:>+14.1f}")
    lines.append("")

    # registers that the free synthesis drops: unread, constant or twins of others
    dropped = defaultdict(list)
    listed = 0
    with open(args.registers) as text:
        for line in text:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"{args.registers}: line not understood: {line.strip()}")
            name, kind, reason = fields
            listed += 1
            if kind != "kept":
                dropped[unit_of(name.replace("/", "."))].append(f"{name} ({kind}, {reason})")

    if listed == 0:
        sys.exit(f"{args.registers}: no registers listed")

    # units
    lines.append(f"{'unit':16}{'cells':>8}{'regs':>8}{'area um2':>12}{'share':>8}{'dropped':>9}  instances")
    for unit, prefixes in UNITS + [("other", []), ("SRAM macros", [])]:
        cells, registers, area, macros, macro_area = by_unit.get(unit, [0, 0, 0.0, 0, 0.0])
        if unit in ("pads", "SRAM macros"):
            lines.append(f"{unit:16}{macros:>8}{'':>8}{macro_area:>12.1f}{'':>17}  {', '.join(prefixes) or '-'}")
            continue
        lines.append(f"{unit:16}{cells:>8}{registers:>8}{area:>12.1f}{100.0 * cells / std_cells:>7.1f}%"
                     f"{len(dropped.get(unit, [])):>9}  {', '.join(prefixes)}")
    lines.append("")
    lines.append("registers dropped by the free synthesis:")
    lines += [f"  {entry}" for unit, _ in UNITS + [("other", [])] for entry in dropped.get(unit, [])]
    lines.append("")

    # lanes
    lane = by_instance.get(args.lane)
    pattern = re.escape(args.lane).replace(r"\[0\]", r"\[\d+\]")
    lanes = sorted((name for name in by_instance if re.fullmatch(pattern, name)), key=lambda name: name != args.lane)
    if not lane:
        sys.exit(f"{args.netlist}: no instance {args.lane}")
    lines.append(f"lanes {len(lanes)}, each {lane[0]} cells, {lane[1]} registers, {lane[2]:.1f} um2 "
                 f"({args.lane}); all lanes {lane[0] * len(lanes)} cells")
    lines.append("")

    # kept instances of 10 cells or more, lanes after the first left out
    summary = len(lines)
    lines.append(f"{'instance':48}{'cells':>8}{'regs':>8}{'area um2':>12}")
    for name in sorted(by_instance):
        cells, registers, area = by_instance[name]
        if cells < 10 or name in lanes[1:] or any(name.startswith(other + ".") for other in lanes[1:]):
            continue
        lines.append(f"{name:48}{cells:>8}{registers:>8}{area:>12.1f}")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:summary]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
