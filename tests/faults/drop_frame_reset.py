#!/usr/bin/env python3
"""Deliberate test fault: the register that drives wf_frame loses its reset, so the pin is unknown while rst_n is
low. scripts/reset_x.py must fail it."""

import sys

import netlist_edit
from gate_netlist import Netlist

source, target = netlist_edit.arguments(sys.argv, "wf_frame register without reset")
netlist = Netlist(source)
net = netlist.net("u_pad_wf_frame", "c2p")
while True:
    name, pin = netlist.driver[net]
    if not netlist.cell(name).startswith("sg13g2_buf_"):
        break
    net = netlist.net(name, "A")
if not netlist.cell(name).startswith("sg13g2_sdfrbp_"):
    sys.exit(f"wf_frame is driven by {netlist.cell(name)} {name}, not by a register")

text = netlist_edit.reconnect(netlist_edit.read(source), name, "RESET_B", "fault_frame_reset_n")
text = netlist_edit.add_cells(text, ["fault_frame_reset_n"],
                              ["sg13g2_tiehi fault_frame_tie (.L_HI(fault_frame_reset_n));"])
netlist_edit.write(target, text)
print(f"damaged: {name} without reset")
