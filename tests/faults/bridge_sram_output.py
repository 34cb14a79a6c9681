#!/usr/bin/env python3
"""Deliberate test fault: data output bits 4 and 5 of map bank 1 bridged as a wired-AND, each net that the macro drove
now driven by an AND of both raw outputs. scripts/bist_netlist.py must pass it with the solid background and fail it
with the checkerboard alone, naming map bank 1 (BIST_FAIL_MAP 0b0010000)."""

import re
import sys

import netlist_edit
from gate_netlist import TOKEN, Netlist

BITS = (4, 5)

source, target = netlist_edit.arguments(sys.argv, "two SRAM output bits bridged")
netlist = Netlist(source)
macro = next((name for name in netlist.instances if re.search(r"u_map_ram1\b.*u_macro$", name)), None)
if macro is None:
    sys.exit("map bank 1 macro not found")
connected = netlist.instances[macro][1].get("A_DOUT", [])
if len(connected) != 32:
    sys.exit(f"A_DOUT of {macro} has {len(connected)} bits, not 32")
bridged = [connected[len(connected) - 1 - bit] for bit in BITS]
for net in bridged:
    driven = netlist.driver.get(net, (None,))[0] == macro
    if net.startswith(("1'b", "_unconnected")) or not driven or not netlist.loads[net]:
        sys.exit(f"A_DOUT of {macro}: net {net} is not a driven, loaded output of the macro")


def bit_text(net):
    """A net as Verilog text; a bit of an escaped bus keeps the space before its index."""
    found = re.match(r"(\\\S+?)\[(\d+)\]$", net)
    if found and found.group(1) in netlist.widths:
        return f"{found.group(1)} [{found.group(2)}]"
    return netlist_edit.net_text(net)


# The pin is rewritten as a concatenation, most significant bit first, whatever form the writer gave it
# (a concatenation, a whole bus or a part of one). Escaped names may hold brackets, so the span is found by tokens.
text = netlist_edit.read(source)
start, end = netlist_edit.statement_span(text, macro)
statement = text[start:end]
pin = re.search(r"\.\s*A_DOUT\s*\(", statement)
if not pin:
    sys.exit(f"A_DOUT of {macro} not found")
depth, close = 1, None
for token in TOKEN.finditer(statement, pin.end()):
    depth += {"(": 1, ")": -1}.get(token.group(0), 0)
    if depth == 0:
        close = token.start()
        break
if close is None:
    sys.exit(f"A_DOUT of {macro} not understood")

raw = [f"fault_bridge_raw_{bit}" for bit in BITS]
items = list(connected)
for bit, wire in zip(BITS, raw):
    items[len(items) - 1 - bit] = wire
statement = statement[:pin.end()] + "{" + ",\n    ".join(bit_text(item) for item in items) + "}" + statement[close:]
text = text[:start] + statement + text[end:]

cells = [f"sg13g2_and2_1 fault_bridge_and_{bit} (.A({raw[0]}), .B({raw[1]}), .X({bit_text(net)}));"
         for bit, net in zip(BITS, bridged)]
text = netlist_edit.add_cells(text, raw, cells)
netlist_edit.write(target, text)

# the edit read back: each bridged net has the AND as its driver, and the macro drives the raw nets
damaged = Netlist(target)
for bit, wire, net in zip(BITS, raw, bridged):
    if damaged.driver.get(net) != (f"fault_bridge_and_{bit}", "X") or damaged.driver.get(wire, (None,))[0] != macro:
        sys.exit(f"bridge on {net} not found in {target}")
print(f"damaged: {macro} A_DOUT[{BITS[0]}] ({bridged[0]}) and A_DOUT[{BITS[1]}] ({bridged[1]}) bridged, wired-AND")
