#!/usr/bin/env python3
"""Deliberate test fault: chain 1 cut in the middle, its flop there taking its scan input from its own data input.
scripts/scan_flush.py must fail it."""

import sys

import netlist_edit
from gate_netlist import Netlist
from scan_flush import trace

source, target = netlist_edit.arguments(sys.argv, "chain 1 cut")
netlist = Netlist(source)
elements, _ = trace(netlist, 1)
flops = [name for kind, name, _ in elements if kind == "flop"]
victim = flops[len(flops) // 2]
data = netlist.net(victim, "D")

text = netlist_edit.reconnect(netlist_edit.read(source), victim, "SCD", data)
netlist_edit.write(target, text)
print(f"damaged: chain 1 cut at flop {len(flops) // 2} of {len(flops)} ({victim}), scan input now on {data}")
