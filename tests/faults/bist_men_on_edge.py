#!/usr/bin/env python3
"""Deliberate test fault: A_BIST_MEN of map bank 1 driven by A_BIST_EN, so the macro is enabled in the cycles next to
both edges of A_BIST_EN. The BIST itself still passes; scripts/bist_netlist.py must fail it on the quiet cycles."""

import re
import sys

import netlist_edit
from gate_netlist import Netlist

source, target = netlist_edit.arguments(sys.argv, "BIST enable of a macro on its BIST_EN")
netlist = Netlist(source)
macro = next((name for name in netlist.instances if re.search(r"u_map_ram1\b.*u_macro$", name)), None)
if macro is None:
    sys.exit("map bank 1 macro not found")
bist_en = netlist.net(macro, "A_BIST_EN")

text = netlist_edit.reconnect(netlist_edit.read(source), macro, "A_BIST_MEN", bist_en)
netlist_edit.write(target, text)
print(f"damaged: {macro} A_BIST_MEN on A_BIST_EN ({bist_en})")
