#!/usr/bin/env python3
"""Deliberate test fault: data output bit 5 of map bank 2 stuck at 0, the macro's own output left open.
scripts/bist_netlist.py must fail it and name map bank 2 (BIST_FAIL_MAP bit 25)."""

import re
import sys

import netlist_edit
from gate_netlist import Netlist

source, target = netlist_edit.arguments(sys.argv, "SRAM output bit stuck at 0")
netlist = Netlist(source)
macro = next((name for name in netlist.instances if re.search(r"u_map_ram2\b.*u_macro$", name)), None)
if macro is None:
    sys.exit("map bank 2 macro not found")
bit = 5
connected = netlist.instances[macro][1]["A_DOUT"]
stuck = connected[len(connected) - 1 - bit]

# A_DOUT is a concatenation, most significant bit first
text = netlist_edit.read(source)
start, end = netlist_edit.statement_span(text, macro)
statement = text[start:end]
pin = re.search(r"\.A_DOUT\(\{(.*?)\}\)", statement, re.S)
if not pin:
    sys.exit(f"A_DOUT of {macro} is not a concatenation")
items = [item.strip() for item in pin.group(1).split(",")]
if len(items) != len(connected) or items[len(items) - 1 - bit].rstrip() != stuck:
    sys.exit(f"A_DOUT of {macro} not understood")
items[len(items) - 1 - bit] = "fault_open_dout"
statement = statement[:pin.start(1)] + ",\n    ".join(netlist_edit.net_text(item.rstrip()) for item in items) + \
    statement[pin.end(1):]
text = text[:start] + statement + text[end:]
text = netlist_edit.add_cells(text, ["fault_open_dout"],
                              [f"sg13g2_tielo fault_dout_tie (.L_LO({netlist_edit.net_text(stuck)}));"])
netlist_edit.write(target, text)
print(f"damaged: {macro} A_DOUT[{bit}] ({stuck}) stuck at 0")
