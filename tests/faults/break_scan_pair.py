#!/usr/bin/env python3
"""Deliberate test fault: a spare pair of a scan chain (a plain flop behind a mux on scan_en) broken, in a layout
netlist and optionally its DEF. A layout without a pair gets one spliced into chain 1 first, and with --intact it
is left whole, as an input that the scan tracers must pass."""

import argparse
import math
import re
import sys

import netlist_edit
from gate_netlist import Netlist, netlist_argument
from scan_flush import Broken, source as behind_buffers, trace

SPARE = re.compile(r"spare_(\d+)_\w+$")
CHAIN = 1
LEAF_SINKS = 8

parser = argparse.ArgumentParser()
parser.add_argument("target", help="damaged netlist")
parser.add_argument("netlist", nargs="?", help="layout netlist (default: the latest stage's)")
parser.add_argument("--def", dest="def_files", nargs=2, metavar=("SOURCE", "TARGET"), help="the layout's DEF")
parser.add_argument("--chains", nargs=2, metavar=("SOURCE", "TARGET"),
                    help="chain report, written with the spliced chain one flop longer")
parser.add_argument("--fault", choices=("select", "data", "output"), default="select",
                    help="mux select on a tie net, flop D on a tie net, or the next element fed past the pair")
parser.add_argument("--intact", action="store_true", help="splice a whole pair and break nothing")
args = parser.parse_args()

source = netlist_argument(args.netlist)
netlist = Netlist(source)
chains = []
for chain in range(3):
    try:
        chains.append(trace(netlist, chain)[0])
    except Broken as error:
        sys.exit(f"break_scan_pair: {source} does not trace: {error}")


def group_of(name):
    found = SPARE.match(name)
    if not found:
        sys.exit(f"break_scan_pair: {name} is not a spare cell")
    return found.group(1)


def tie_net(group):
    nets = sorted(net for net, (name, _) in netlist.driver.items() if name.startswith(f"spare_{group}_tie"))
    if not nets:
        sys.exit(f"break_scan_pair: spare group {group} has no tie net")
    return nets[0]


def free(name):
    if name not in netlist.instances:
        return False
    cell, pins = netlist.instances[name]
    tie = re.compile(rf"spare_{group_of(name)}_low\d+$")
    for pin, nets in pins.items():
        for net in nets:
            if pin in netlist.outputs[cell] and netlist.loads.get(net):
                return False
            if pin not in netlist.outputs[cell] and not tie.match(net):
                return False
    return True


# DEF placement of the cells that may take part
positions = {}
if args.def_files:
    with open(args.def_files[0]) as text:
        def_lines = text.read().split("\n")
    placed = re.compile(r"^\s*- (\S+) \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    for line in def_lines:
        found = placed.match(line)
        if found:
            positions[found.group(1)] = (int(found.group(2)), int(found.group(3)))
        elif line.startswith("END COMPONENTS"):
            break


def def_name(name):
    return name.lstrip("\\").strip().replace("[", "\\[").replace("]", "\\]")


# the pair: the one already in a chain, else a new one between two flops of one clock leaf in chain 1
# Each connection maps an instance's pin to a new net, to the net of another pin (as that pin ends up), or to a
# tie net of the group.
connections = {}
pairs = [(chain, index, name) for chain, elements in enumerate(chains) for index, (kind, name, _) in
         enumerate(elements) if kind == "pair"]
if pairs:
    if args.intact or args.chains:
        sys.exit(f"break_scan_pair: {source} already holds a spare pair")
    chain, index, flop = pairs[0]
    group = group_of(flop)
    mux = netlist.driver[behind_buffers(netlist, netlist.net(flop, "D"))[0]][0]
    following = chains[chain][index + 1] if index + 1 < len(chains[chain]) else None
    scan_pin = {"flop": "SCD", "latch": "D", "pair": None}.get(following[0]) if following else None
    action = f"spare pair {flop} in chain {chain}"
else:
    candidates = []
    elements = chains[CHAIN]
    for (kind_a, first, _), (kind_b, second, _) in zip(elements, elements[1:]):
        clock = netlist.net(second, "CLK")
        sinks = sum(pin == "CLK" for _, pin in netlist.loads.get(clock, []))
        if kind_a == kind_b == "flop" and netlist.driver.get(netlist.net(second, "SCD")) == (first, "Q") \
                and netlist.net(first, "CLK") == clock and sinks < LEAF_SINKS:
            candidates.append((first, second))
    groups = sorted({group_of(name) for name in netlist.instances if re.match(r"spare_\d+_0$", name)}, key=int)
    groups = [group for group in groups if all(free(f"spare_{group}_{number}") for number in (0, 3, 7))]
    if not candidates or not groups:
        sys.exit(f"break_scan_pair: {len(candidates)} flop pairs on a clock leaf of fewer than {LEAF_SINKS} sinks "
                 f"in chain {CHAIN}, {len(groups)} spare groups with a free flop, mux and nand")
    if positions:
        def distance(choice):
            (_, second), group = choice
            flop_at, spare_at = positions.get(def_name(second)), positions.get(f"spare_{group}_0")
            return math.dist(flop_at, spare_at) if flop_at and spare_at else math.inf
        (first, second), group = min(((candidate, group) for candidate in candidates for group in groups),
                                     key=distance)
    else:
        first, second = candidates[len(candidates) // 2]
        group = groups[0]
    flop, mux, data_gate = f"spare_{group}_0", f"spare_{group}_7", f"spare_{group}_3"
    chain = CHAIN
    following, scan_pin = ("flop", second, 0), "SCD"
    # The functional data comes from a spare nand of the same group, so that a cell used only through its output
    # is also seen.
    connections = {
        (data_gate, "Y"): ("new", f"scan_pair_{group}_data"),
        (mux, "A0"): ("new", f"scan_pair_{group}_data"),
        (mux, "A1"): ("pin", first, "Q"),
        (mux, "S"): ("pin", second, "SCE"),
        (mux, "X"): ("new", f"scan_pair_{group}_d"),
        (flop, "D"): ("new", f"scan_pair_{group}_d"),
        (flop, "CLK"): ("pin", second, "CLK"),
        (flop, "RESET_B"): ("pin", second, "RESET_B"),
        (flop, "Q"): ("new", f"scan_pair_{group}_q"),
        (second, "SCD"): ("new", f"scan_pair_{group}_q"),
    }
    action = f"spare pair {flop} and {mux} spliced into chain {CHAIN} between {first} and {second}"

if args.intact:
    pass
elif args.fault == "select":
    connections[(mux, "S")] = ("tie", group)
    action += f", select of {mux} on a tie net"
elif args.fault == "data":
    connections[(flop, "D")] = ("tie", group)
    action += f", D of {flop} on a tie net"
else:
    if not scan_pin:
        sys.exit("break_scan_pair: no scan flop or lock-up latch follows the pair")
    connections[(following[1], scan_pin)] = ("pin", mux, "A1")
    action += f", {following[1]} fed from the pair's scan input"


# netlist
def netlist_net(where):
    if where[0] == "pin" and (where[1], where[2]) in connections:
        return netlist_net(connections[(where[1], where[2])])
    if where[0] == "new":
        return where[1]
    if where[0] == "tie":
        return tie_net(where[1])
    return netlist.net(where[1], where[2])


def set_pin(text, instance, pin, net):
    start, end = netlist_edit.statement_span(text, instance)
    connection = f".{pin}({netlist_edit.net_text(net)})"
    statement, count = re.subn(r"\." + pin + r"\((?:\\\S+ |[^()]*?)\)", lambda _: connection, text[start:end], count=1)
    if not count:
        close = statement.rindex(")")
        statement = statement[:close] + f",\n    {connection}" + statement[close:]
    return text[:start] + statement + text[end:]


text = netlist_edit.read(source)
resolved = {key: netlist_net(where) for key, where in connections.items()}
for (instance, pin), net in resolved.items():
    if net is None:
        sys.exit(f"break_scan_pair: no net for {instance} {pin}")
    text = set_pin(text, instance, pin, net)
new_nets = sorted({where[1] for where in connections.values() if where[0] == "new"})
if new_nets:
    declarations = text.index("\n wire ", text.index("module evaporite"))
    text = text[:declarations] + "".join(f"\n wire {net};" for net in new_nets) + text[declarations:]
netlist_edit.write(args.target, text)
print(f"damaged: {action} in {args.target}")

# DEF: the same pins moved between net records
if args.def_files:
    start = next(index for index, line in enumerate(def_lines) if re.match(r"NETS \d+ ;", line))
    end = next(index for index in range(start, len(def_lines)) if def_lines[index].startswith("END NETS"))
    records = []
    for index in range(start + 1, end):
        if def_lines[index].lstrip().startswith("- "):
            records.append([def_lines[index]])
        else:
            records[-1].append(def_lines[index])
    members = {}
    heads = []
    for number, record in enumerate(records):
        joined = "\n".join(record)
        split = re.search(r"\s\+\s|\s;\s*$", joined)
        head, rest = joined[:split.start()], joined[split.start():]
        name = head.split()[1]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        heads.append([name, pins, rest, False])
        for pin in pins:
            members[pin] = number
    by_name = {head[0]: number for number, head in enumerate(heads)}

    def def_net(where):
        if where[0] == "pin" and (where[1], where[2]) in connections:
            return def_net(connections[(where[1], where[2])])
        if where[0] == "new":
            return where[1]
        if where[0] == "tie":
            return tie_net(where[1])
        holder = members.get((def_name(where[1]), where[2]))
        if holder is None:
            sys.exit(f"break_scan_pair: pin {where[2]} of {where[1]} is on no net of the DEF")
        return heads[holder][0]

    targets = {(def_name(instance), pin): def_net(where) for (instance, pin), where in connections.items()}
    for pin, net in targets.items():
        if pin in members:
            head = heads[members[pin]]
            head[1].remove(pin)
            head[3] = True
        if net not in by_name:
            by_name[net] = len(heads)
            heads.append([net, [], " + USE SIGNAL ;", True])
        head = heads[by_name[net]]
        head[1].append(pin)
        head[3] = True
    for number, (name, pins, rest, changed) in enumerate(heads):
        if number < len(records) and not changed:
            continue
        line = f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in pins) + rest
        if number < len(records):
            records[number] = [line]
        else:
            records.append([line])
    def_lines[start:end] = [f"NETS {len(records)} ;"] + [line for record in records for line in record]
    netlist_edit.write(args.def_files[1], "\n".join(def_lines))
    print(f"damaged: the same in {args.def_files[1]}")

# chain report: the spliced chain one flop longer
if args.chains:
    with open(args.chains[0]) as report:
        lines = report.read().split("\n")
    for index, line in enumerate(lines):
        found = re.match(r"^(\s*\d+\s+)(\d+)(.*)$", line)
        if found and int(found.group(1)) == chain:
            flops = str(int(found.group(2)) + 1).rjust(len(found.group(2)))
            lines[index] = found.group(1) + flops + found.group(3)
    netlist_edit.write(args.chains[1], "\n".join(lines))
    print(f"chain report: chain {chain} one flop longer in {args.chains[1]}")
