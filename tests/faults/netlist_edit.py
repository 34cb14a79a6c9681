"""Edits of a copy of a flat layout netlist, for the deliberate faults of the gate-level checks."""

import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import gate_netlist  # noqa: E402


def arguments(argv, usage):
    if len(argv) not in (2, 3):
        sys.exit(f"usage: {os.path.basename(argv[0])} DAMAGED.v [NETLIST]  ({usage})")
    source = gate_netlist.netlist_argument(argv[2] if len(argv) == 3 else None)
    return source, argv[1]


def statement_span(text, instance):
    """Start and end of an instance statement, found by its name."""
    if instance.startswith("\\"):
        pattern = re.escape(instance) + r" \s*\("
    else:
        pattern = r"\b" + re.escape(instance) + r"\s*\("
    found = re.search(r"^\s*\S+\s+" + pattern, text, re.M)
    if not found:
        sys.exit(f"instance {instance} not found")
    return found.start(), text.index(";", found.end()) + 1


def net_text(net):
    return net + " " if net.startswith("\\") else net


def reconnect(text, instance, pin, net):
    """Connects one pin of an instance to another net."""
    start, end = statement_span(text, instance)
    statement = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\((?:\\\S+ |[^()]*?)\)", f".{pin}({net_text(net)})", statement, count=1)
    if count != 1:
        sys.exit(f"pin {pin} of {instance} not found")
    return text[:start] + changed + text[end:]


def add_cells(text, wires, cells):
    """Declares new wires and adds cell instances at the end of the top module."""
    end = text.rindex("endmodule")
    added = "".join(f" wire {net_text(wire)};\n" for wire in wires) + "".join(f" {cell}\n" for cell in cells)
    return text[:end] + added + text[end:]


def write(target, text):
    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    with open(target, "w") as out:
        out.write(text)


def read(source):
    with open(source) as text:
        return text.read()
