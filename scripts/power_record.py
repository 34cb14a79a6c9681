#!/usr/bin/env python3
"""Power of a routed layout on the workload, by class, unit, clock tree, clock gate and net.

Reads the power check's files of one sign-off run (report, per-instance table, activity annotation, routed netlist,
typical-corner parasitics) and the clock-pin table of scripts/power_pins.tcl. Generated cells carry no unit in
their names, so each is charged to the units of the registers and SRAMs that its output reaches through logic,
in proportion to how many of each it reaches; a cell that reaches none is charged to the registers that drive it,
and what is left is reported as unattributed.
"""

import argparse
import collections
import json
import re
import sys

UNITS = [
    ("correlator lanes", r"u_core\.u_cor\.g_lane\["),
    ("correlator drain", r"u_core\.u_cor\.u_drain\."),
    ("correlator broadcast and control", r"u_core\.u_cor\."),
    ("correlator feed and slot control", r"u_core\.u_(feed|slot)\."),
    ("delay line", r"u_core\.u_dly\."),
    ("tracker", r"u_core\.u_trk\."),
    ("open-loop model", r"u_core\.u_olm\."),
    ("sub-sum banks", r"u_core\.u_sub_banks\."),
    ("transform: control", r"u_core\.u_dop\.u_ctrl\."),
    ("transform: DFT", r"u_core\.u_dop\.u_dft\."),
    ("transform: power", r"u_core\.u_dop\.u_power\."),
    ("transform: averaging", r"u_core\.u_dop\.u_avg\."),
    ("transform: other", r"u_core\.u_dop\."),
    ("map banks", r"u_core\.u_map_banks\."),
    ("frame port", r"u_core\.u_wfo\."),
    ("SPI and registers", r"u_core\.u_(spi|regs)\."),
    ("memory BIST", r"u_core\.u_mbist\."),
    ("sample FIFO", r"u_core\.u_fifo\."),
    ("resets and clock muxes", r"u_core\.u_(core_rst|smp_rst|smp_clk_mux|spi_clk_mux)\."),
    ("scan", r"scan_lockup_"),
]
CLOCK_TREES = "clock trees"
PADS = "pads"
PHYSICAL = "filler, decap, diodes, spares"
UNATTRIBUTED = "unattributed"
PHYSICAL_CELLS = re.compile(r"sg13g2_(fill|decap|antennanp)|bondpad|sg13g2_Corner|sg13g2_Filler")
CLOCK_GATE_CELL = re.compile(r"sg13g2_(s?lgcp)")
REGISTER_CELL = re.compile(r"sg13g2_(s?dfrbp|s?dfrbpq|sdfbbp|dl[lh])")
MACRO_CELL = re.compile(r"^RM_IHPSG13")
CLOCK_PINS = {"CLK", "GATE", "GATE_N"}


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def fail(message):
    print(f"POWER RECORD FAIL: {message}")
    sys.exit(1)


def read_liberty(path):
    """Pin directions and capacitances of each cell."""
    cells = {}
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = cells.setdefault(match.group(1), {})
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match and cell is not None:
                pin = cell.setdefault(match.group(1), {"direction": None, "cap": 0.0})
                continue
            if pin is not None:
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match:
                    pin["direction"] = match.group(1)
                match = re.match(r"\s*capacitance\s*:\s*([\d.eE+-]+)", line)
                if match:
                    pin["cap"] = float(match.group(1))
    if not cells:
        fail(f"no cells in {path}")
    return cells


def read_netlist(path):
    """Instances with their cells and pin connections."""
    text = open(path).read()
    start = text.find("module ")
    if start < 0:
        fail(f"no module in {path}")
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.([\w\[\]]+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    for body in text[start:].split(";"):
        body = body.strip()
        if not body or body.startswith(("module", "input", "output", "inout", "wire", "endmodule", "//")):
            continue
        match = statement.match(body)
        if not match:
            fail(f"unparsed statement in {path}: {body[:120]}")
        name = match.group(2).strip().lstrip("\\")
        pins = {}
        for pin, net in connection.findall(match.group(3)):
            if net:
                pins[pin] = net.strip().lstrip("\\")
        instances[name] = (match.group(1), pins)
    if not instances:
        fail(f"no instances in {path}")
    return instances


def read_activity(path):
    """Transitions per second and duty of each annotated pin."""
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity lines in {path}")
    return activity


def read_table(path, columns):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:len(columns)] != columns:
            fail(f"unexpected header in {path}: {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            rows[fields[0]] = fields
    if not rows:
        fail(f"no rows in {path}")
    return rows


def read_wire_caps(path, nets):
    """Wire capacitance (pF) of the nets asked for, from the SPEF's net headers."""
    names = {}
    caps = {}
    with open(path) as handle:
        in_map = False
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and " " in line and not line.startswith("*D_NET"):
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                    continue
                if line.strip() == "":
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                net = names.get(key, key)
                if net in nets:
                    caps[net] = float(cap)
    return caps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, action="append")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--clock-hz", type=float, default=1e9 / 8.333)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = json.load(open(args.report))
    figures = report.get("figures", {})
    liberty = {}
    for path in args.liberty:
        liberty.update(read_liberty(path))
    instances = read_netlist(args.netlist)
    activity = read_activity(args.activity)
    table = read_table(args.table, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
    pins_table = read_table(args.pins, ["instance", "cell", "clock_pin_internal_w"])

    # The netlist leaves out filler, decap, diodes and the supply pads, which the table holds.
    missing = set(instances) - set(table)
    extra = {name for name in set(table) - set(instances)
             if not PHYSICAL_CELLS.search(table[name][1]) and not name.startswith("u_pad_")}
    if missing or extra:
        fail(f"{len(missing | extra)} instances differ between the power table and the netlist, "
             f"such as {sorted(missing | extra)[:3]}")
    for name in set(table) - set(instances):
        instances[name] = (table[name][1], {})

    def is_output(cell, pin):
        entry = liberty.get(cell, {}).get(pin)
        if entry is None and PHYSICAL_CELLS.search(cell):
            return False
        if entry is None:
            fail(f"pin {cell}/{pin} not in the Liberty files")
        return entry["direction"] == "output"

    # nets: driver and loads
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if is_output(cell, pin):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def kind(name):
        cell = instances[name][0]
        if MACRO_CELL.match(cell):
            return "macro"
        if name.startswith("u_pad_") or cell.startswith("sg13g2_IOPad"):
            return "pad"
        if PHYSICAL_CELLS.search(cell):
            return "physical"
        if REGISTER_CELL.match(cell):
            return "register"
        if CLOCK_GATE_CELL.match(cell):
            return "gate"
        return "logic"

    kinds = {name: kind(name) for name in instances}

    # clock network: from the clock pads through buffers, inverters, gates and muxes to the clock pins
    clock_nets = set()
    clock_cells = set()
    roots = [pins.get("p2c") for name, (cell, pins) in instances.items()
             if name in ("u_pad_core_clk", "u_pad_smp_clk", "u_pad_spi_sck")]
    frontier = [net for net in roots if net]
    if len(frontier) != 3:
        fail("the three clock pads were not found in the netlist")
    while frontier:
        net = frontier.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for name, pin in loads.get(net, []):
            if kinds[name] in ("register", "macro", "pad", "physical") or pin in ("GATE", "SCE"):
                continue
            cell, pins = instances[name]
            if kinds[name] == "logic" and "mux" in cell and not re.search(r"clk_mux|launch_mux", name):
                continue
            clock_cells.add(name)
            for out_pin, out_net in pins.items():
                if is_output(cell, out_pin):
                    frontier.append(out_net)

    # units of registers and SRAMs
    own_unit = {}
    for name in instances:
        if kinds[name] in ("register", "macro") or (kinds[name] == "gate" and unit_of(name)):
            own_unit[name] = unit_of(name) or (PHYSICAL if name.startswith("spare") else UNATTRIBUTED)

    # forward reach of each net to register and SRAM inputs, through logic
    reach = {}

    def reach_of(start):
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in reach:
                continue
            children = []
            for name, pin in loads.get(net, []):
                if kinds[name] == "logic" and name not in clock_cells:
                    cell, pins = instances[name]
                    children += [out for pin_name, out in pins.items() if is_output(cell, pin_name)]
            if not expanded:
                stack.append((net, True))
                stack += [(child, False) for child in children if child not in reach]
                continue
            counts = collections.Counter()
            for name, pin in loads.get(net, []):
                if name in own_unit:
                    counts[own_unit[name]] += 1
            for child in children:
                counts.update(reach.get(child, {}))
            total = sum(counts.values())
            reach[net] = {unit: count / total for unit, count in counts.items()} if total else {}
        return reach[start]

    # backward: the units of the registers that drive a net through logic
    back = {}

    def back_of(net, depth=0):
        if net in back:
            return back[net]
        back[net] = {}
        source = driver.get(net)
        result = collections.Counter()
        if source:
            name = source[0]
            if name in own_unit:
                result[own_unit[name]] += 1
            elif kinds[name] == "logic" and depth < 40:
                cell, pins = instances[name]
                for pin, in_net in pins.items():
                    if not is_output(cell, pin):
                        for unit, share in back_of(in_net, depth + 1).items():
                            result[unit] += share
        total = sum(result.values())
        back[net] = {unit: share / total for unit, share in result.items()} if total else {}
        return back[net]

    power = collections.defaultdict(lambda: collections.Counter())
    shares = {}
    for name, fields in table.items():
        internal, switching, leakage, total = (float(value) for value in fields[2:6])
        if kinds[name] == "pad":
            share = {PADS: 1.0}
        elif kinds[name] == "physical" or name.startswith("spare"):
            share = {PHYSICAL: 1.0}
        elif name in clock_cells or kinds[name] == "gate":
            share = {CLOCK_TREES: 1.0}
        elif name in own_unit:
            share = {own_unit[name]: 1.0}
        else:
            cell, pins = instances[name]
            outs = [net for pin, net in pins.items() if is_output(cell, pin)]
            combined = collections.Counter()
            for net in outs:
                combined.update(reach_of(net))
            if not combined:
                ins = [net for pin, net in pins.items() if not is_output(cell, pin)]
                for net in ins:
                    combined.update(back_of(net))
            total_share = sum(combined.values())
            share = ({unit: value / total_share for unit, value in combined.items()} if total_share
                     else {UNATTRIBUTED: 1.0})
        shares[name] = share
        kind_name = kinds[name] if kinds[name] in ("register", "macro") else "logic"
        if share.get(CLOCK_TREES) == 1.0:
            kind_name = "clock"
        for unit, part in share.items():
            power[unit][kind_name] += total * part
            power[unit]["total"] += total * part

    whole = sum(float(fields[5]) for fields in table.values())
    with open(f"{args.out}/units.tsv", "w") as handle:
        handle.write("unit\ttotal_mw\tregisters_mw\tlogic_mw\tmacros_mw\tclock_mw\tshare_pct\n")
        for unit, counts in sorted(power.items(), key=lambda item: -item[1]["total"]):
            handle.write(f"{unit}\t{counts['total'] * 1e3:.3f}\t{counts['register'] * 1e3:.3f}\t"
                         f"{counts['logic'] * 1e3:.3f}\t{counts['macro'] * 1e3:.3f}\t{counts['clock'] * 1e3:.3f}\t"
                         f"{100 * counts['total'] / whole:.2f}\n")
    print(f"POWER RECORD whole {whole * 1e3:.3f} mW, unattributed {power[UNATTRIBUTED]['total'] * 1e3:.3f} mW")

    # classes
    with open(f"{args.out}/classes.tsv", "w") as handle:
        handle.write("figure\tvalue_mw\n")
        for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                    "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"):
            if key not in figures:
                fail(f"the report has no figure {key}")
            handle.write(f"{key}\t{figures[key]:.3f}\n")
        handle.write(f"core_power_mw\t{figures['power_mw'] - figures['pad_power_mw']:.3f}\n")

    # clock trees: buffers, wire and sink pins
    wire_caps = read_wire_caps(args.spef, clock_nets)
    rows = collections.defaultdict(lambda: collections.Counter())
    for name in clock_cells | {name for name in instances if kinds[name] == "gate"}:
        cell, pins = instances[name]
        internal, switching = float(table[name][2]), float(table[name][3])
        wire = pin_cap = 0.0
        for pin, net in pins.items():
            if is_output(cell, pin):
                wire += wire_caps.get(net, 0.0)
                for load, load_pin in loads.get(net, []):
                    pin_cap += liberty[instances[load][0]].get(load_pin, {}).get("cap", 0.0)
        wire_share = wire / (wire + pin_cap) if wire + pin_cap else 0.0
        row = rows[cell]
        row["count"] += 1
        row["internal"] += internal
        row["wire"] += switching * wire_share
        row["pins"] += switching * (1 - wire_share)
    sink_internal = collections.Counter()
    for name, fields in pins_table.items():
        sink_internal[next(iter(shares.get(name, {UNATTRIBUTED: 1})))] += float(fields[2])
    with open(f"{args.out}/clock.tsv", "w") as handle:
        handle.write("cell\tcount\tinternal_mw\twire_switching_mw\tpin_switching_mw\n")
        for cell, row in sorted(rows.items(), key=lambda item: -item[1]["internal"] - item[1]["wire"]):
            handle.write(f"{cell}\t{row['count']}\t{row['internal'] * 1e3:.3f}\t{row['wire'] * 1e3:.3f}\t"
                         f"{row['pins'] * 1e3:.3f}\n")
        handle.write(f"register clock pins (internal)\t{len(pins_table)}\t"
                     f"{sum(sink_internal.values()) * 1e3:.3f}\t\t\n")
    with open(f"{args.out}/sinks.tsv", "w") as handle:
        handle.write("unit\tclock_pin_internal_mw\n")
        for unit, value in sink_internal.most_common():
            handle.write(f"{unit}\t{value * 1e3:.3f}\n")

    # clock gates: enable duty and the registers behind each
    behind = {}

    def registers_behind(net, seen):
        result = []
        for name, pin in loads.get(net, []):
            if kinds[name] == "register" and pin in CLOCK_PINS:
                result.append(name)
            elif name in clock_cells and kinds[name] != "gate" and name not in seen:
                seen.add(name)
                cell, pins = instances[name]
                for out_pin, out_net in pins.items():
                    if is_output(cell, out_pin):
                        result += registers_behind(out_net, seen)
        return result

    with open(f"{args.out}/gates.tsv", "w") as handle:
        handle.write("gate\tunit\tenable_duty\tclock_share\tregisters\tregisters_mw\tclock_pins_mw\n")
        for name in sorted(name for name in instances if kinds[name] == "gate"):
            cell, pins = instances[name]
            enable = activity.get(f"{name}.GATE")
            gated = activity.get(f"{name}.GCLK")
            source = activity.get(f"{name}.CLK")
            if enable is None or gated is None or source is None:
                fail(f"no activity for the pins of {name}")
            registers = registers_behind(pins["GCLK"], set())
            behind[name] = registers
            registers_power = sum(float(table[register][5]) for register in registers)
            pins_power = sum(float(pins_table[register][2]) for register in registers if register in pins_table)
            handle.write(f"{name}\t{unit_of(name)}\t{enable[1]:.4f}\t{gated[0] / (2 * args.clock_hz):.4f}\t"
                         f"{len(registers)}\t{registers_power * 1e3:.3f}\t{pins_power * 1e3:.3f}\n")

    # registers on clocks without a gate, by group, with how often their data changes
    gated_registers = {register for registers in behind.values() for register in registers}
    groups = collections.defaultdict(lambda: collections.Counter())
    for name in instances:
        if kinds[name] != "register" or name in gated_registers:
            continue
        base = re.sub(r"(\[\d+\])+$", "", name.split("$")[0])
        kind_name = "enable" if "$_DFFE" in name else "plain"
        group = groups[(base, kind_name)]
        group["count"] += 1
        group["power"] += float(table[name][5])
        group["clock_pin"] += float(pins_table[name][2]) if name in pins_table else 0.0
        q = activity.get(f"{name}.Q")
        group["toggles"] += q[0] if q else 0.0
    with open(f"{args.out}/ungated.tsv", "w") as handle:
        handle.write("registers\tkind\tunit\tbits\tpower_uw\tclock_pins_uw\tdata_changes_per_cycle\n")
        for (base, kind_name), group in sorted(groups.items(), key=lambda item: -item[1]["power"]):
            handle.write(f"{base}\t{kind_name}\t{unit_of(base + '.') or unit_of(base)}\t{group['count']}\t"
                         f"{group['power'] * 1e6:.1f}\t{group['clock_pin'] * 1e6:.1f}\t"
                         f"{group['toggles'] / group['count'] / args.clock_hz:.4f}\n")

    # cells that layout added to the logic, by kind and unit
    added = collections.defaultdict(lambda: collections.Counter())
    for name, share in shares.items():
        match = re.match(r"(rebuffer|hold|fanout|remap|load_slew|split|wire)\d", name)
        if not match:
            continue
        for unit, part in share.items():
            added[(match.group(1), unit)]["count"] += part
            added[(match.group(1), unit)]["power"] += float(table[name][5]) * part
            added[(match.group(1), unit)]["area_cells"] += 1 if part == max(share.values()) else 0
    with open(f"{args.out}/added.tsv", "w") as handle:
        handle.write("kind\tunit\tcells\tpower_uw\n")
        for (kind_name, unit), row in sorted(added.items(), key=lambda item: -item[1]["power"]):
            handle.write(f"{kind_name}\t{unit}\t{row['count']:.0f}\t{row['power'] * 1e6:.1f}\n")

    # largest nets by switching power, by their drivers
    ranked = sorted(table.items(), key=lambda item: -float(item[1][3]))
    data = [(name, fields) for name, fields in ranked
            if name not in clock_cells and kinds[name] not in ("pad", "gate", "physical")]
    for file_name, rows_ranked in (("nets.tsv", ranked[:40]), ("data_nets.tsv", data[:40])):
        with open(f"{args.out}/{file_name}", "w") as handle:
            handle.write("net\tdriver\tcell\tswitching_uw\tfanout\ttransitions_per_cycle\tunit\n")
            for name, fields in rows_ranked:
                cell, pins = instances[name]
                pin, net = next((pin, net) for pin, net in pins.items() if is_output(cell, pin))
                rate = activity.get(f"{name}.{pin}", (0.0, 0.0))[0]
                unit = max(shares[name], key=shares[name].get)
                handle.write(f"{net}\t{name}\t{cell}\t{float(fields[3]) * 1e6:.1f}\t{len(loads.get(net, []))}\t"
                             f"{rate / args.clock_hz:.3f}\t{unit}\n")
    print("POWER RECORD written")


if __name__ == "__main__":
    main()
