#!/usr/bin/env python3
"""Deliberate test fault: an SPI flop of chain 0 held in reset while spi_cs_n is high, in every mode.
scripts/scan_flush.py must fail its pass with spi_cs_n high and pass the one with it low."""

import sys

import netlist_edit
from gate_netlist import Netlist
from scan_flush import trace

source, target = netlist_edit.arguments(sys.argv, "chip select resets a scan flop")
netlist = Netlist(source)
elements, _ = trace(netlist, 0)
victims = [name for kind, name, _ in elements if kind == "flop" and ".u_spi." in name]
if len(victims) < 2:
    sys.exit("chain 0 has no SPI flops to damage")
victim = victims[len(victims) // 2]
chip_select = netlist.net("u_pad_spi_cs_n", "p2c")

text = netlist_edit.reconnect(netlist_edit.read(source), victim, "RESET_B", "fault_cs_reset_n")
text = netlist_edit.add_cells(text, ["fault_cs_reset_n"],
                              [f"sg13g2_inv_1 fault_cs_inverter (.A({netlist_edit.net_text(chip_select)}), "
                               ".Y(fault_cs_reset_n));"])
netlist_edit.write(target, text)
print(f"damaged: {victim} reset by spi_cs_n high")
