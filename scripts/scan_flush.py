#!/usr/bin/env python3
"""Scan shift simulation through every chain of a layout netlist, with spi_cs_n high and then low."""

import argparse
import os
import re
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402
from gate_netlist import Netlist  # noqa: E402

CHAINS = 3
SCAN_FLOP = re.compile(r"sg13g2_sdfrbp_\d+$")
LOCKUP = re.compile(r"sg13g2_dllrq_\d+$")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$|assign$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
PLAIN_FLOP = re.compile(r"sg13g2_dfrbp_\d+$")
MUX = re.compile(r"sg13g2_mux2_\d+$")

# tester timing in shift: 40 ns cycles, inputs driven 5 ns after the rising edge, outputs strobed 10 ns before the next
PERIOD_NS = 40
DRIVE_NS = 5
STROBE_NS = 30
DRIVE = Fraction(DRIVE_NS, PERIOD_NS)
STROBE = Fraction(STROBE_NS, PERIOD_NS)


class Broken(Exception):
    pass


def pad_net(netlist, pad, pin):
    if pad not in netlist.instances:
        raise Broken(f"pad {pad} missing")
    return netlist.net(pad, pin)


def source(netlist, net):
    """The net behind buffers and inverters, and whether an odd number of inverters lies between."""
    inverted = 0
    while net in netlist.driver:
        name, pin = netlist.driver[net]
        cell = netlist.cell(name)
        if INVERTER.match(cell):
            inverted ^= 1
        elif not BUFFER.match(cell):
            break
        net = netlist.net(name, "A")
    return net, inverted


def clock_phase(netlist, net, what, test_mode):
    """0 where the pin follows core_clk in test mode, 1 where it follows its complement."""
    phase = 0
    seen = set()
    while True:
        if net in seen or net not in netlist.driver:
            raise Broken(f"clock of {what} has no driver at {net}")
        seen.add(net)
        name, pin = netlist.driver[net]
        cell = netlist.cell(name)
        if name == "u_pad_core_clk":
            return phase
        if BUFFER.match(cell):
            net = netlist.net(name, "A")
        elif INVERTER.match(cell):
            phase ^= 1
            net = netlist.net(name, "A")
        elif cell.startswith("sg13g2_slgcp_"):
            net = netlist.net(name, "CLK")
        elif cell.startswith("sg13g2_mux2_"):
            select, inverted = source(netlist, netlist.net(name, "S"))
            if select != test_mode:
                raise Broken(f"clock of {what} passes mux {name}, which test_mode does not select")
            net = netlist.net(name, "A0" if inverted else "A1")
        else:
            raise Broken(f"clock of {what} comes from {cell} {name}, not from core_clk")


def pair_scan_input(netlist, flop, scan_enable):
    """Scan input of a plain flop that takes part in a chain through a mux in front of its D: the mux's A1,
    with the mux selecting it while scan_en is high."""
    data, inverted = source(netlist, netlist.net(flop, "D"))
    mux = netlist.driver.get(data, (None, None))[0]
    if mux is None or not MUX.match(netlist.cell(mux)) or inverted:
        raise Broken(f"spare pair at {flop}: D is not driven by a mux2 without inversion")
    select = netlist.net(mux, "S")
    if source(netlist, select) != (scan_enable, 0):
        raise Broken(f"spare pair at {flop}: select of {mux} is on {select}, not on scan_en")
    scan_input = netlist.net(mux, "A1")
    if scan_input is None:
        raise Broken(f"spare pair at {flop}: A1 of {mux} is open")
    return scan_input


def trace(netlist, chain):
    """Elements of one chain from scan_in to scan_out, and whether the chain inverts."""
    test_mode = pad_net(netlist, "u_pad_test_mode", "p2c")
    scan_enable = pad_net(netlist, "u_pad_scan_en", "p2c")
    net = pad_net(netlist, f"u_pad_scan_out_{chain}", "c2p")
    elements = []
    inverted = 0
    seen = set()
    gate_found = False
    while True:
        if net in seen:
            raise Broken(f"chain {chain} loops at {net}")
        seen.add(net)
        if net not in netlist.driver:
            raise Broken(f"chain {chain}: net {net} has no driver")
        name, pin = netlist.driver[net]
        cell = netlist.cell(name)
        if name == f"u_pad_scan_in_{chain}":
            break
        if BUFFER.match(cell):
            net = netlist.net(name, "A")
        elif INVERTER.match(cell):
            inverted ^= 1
            net = netlist.net(name, "A")
        elif not gate_found:
            inputs = [netlist.net(name, "A"), netlist.net(name, "B")]
            sources = [source(netlist, net) for net in inputs]
            if not cell.startswith("sg13g2_and2_") or (test_mode, 0) not in sources:
                raise Broken(f"chain {chain}: scan_out is driven by {cell} {name}, not by an AND with test_mode")
            net = inputs[1] if sources[0] == (test_mode, 0) else inputs[0]
            gate_found = True
        elif SCAN_FLOP.match(cell):
            inverted ^= pin == "Q_N"
            phase = clock_phase(netlist, netlist.net(name, "CLK"), name, test_mode)
            elements.append(("flop", name, phase))
            net = netlist.net(name, "SCD")
        elif PLAIN_FLOP.match(cell) and pin in ("Q", "Q_N"):
            inverted ^= pin == "Q_N"
            net = pair_scan_input(netlist, name, scan_enable)
            phase = clock_phase(netlist, netlist.net(name, "CLK"), name, test_mode)
            elements.append(("pair", name, phase))
        elif LOCKUP.match(cell):
            phase = clock_phase(netlist, netlist.net(name, "GATE_N"), name, test_mode)
            elements.append(("latch", name, phase))
            net = netlist.net(name, "D")
        else:
            raise Broken(f"chain {chain}: scan path reaches {cell} {name} (pin {pin})")
    elements.reverse()
    return elements, inverted


def shift_latency(elements):
    """Cycles from driving scan_in to strobing the same bit at scan_out.

    A flop, or a spare pair, takes data at its first active edge after the data arrives; a lock-up latch passes it
    while open, else at its opening edge. Phase 0 elements are active at the rising edge of core_clk (latches open
    while it is low).
    """
    epsilon = Fraction(1, 1000)
    time = DRIVE
    for kind, _, phase in elements:
        if kind in ("flop", "pair"):
            edge = Fraction(phase, 2)
            cycles = (time - edge) // 1 + 1
            time = cycles + edge + epsilon
        else:
            opens = Fraction(1 - phase, 2)
            position = (time - opens) % 1
            if position >= Fraction(1, 2):
                time = time + (1 - position)
            time += epsilon
    strobe = time - STROBE
    return int(-(-strobe // 1))


def read_report(path):
    report = {}
    with open(path) as text:
        for line in text:
            fields = line.split()
            if len(fields) >= 3 and fields[0].isdigit():
                report[int(fields[0])] = (int(fields[1]), int(fields[2]))
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", help="layout netlist (default: the latest stage's)")
    parser.add_argument("--chains", default=os.environ.get("SCAN_CHAIN_REPORT") or
                        os.path.join(gate_netlist.FLOW_DIR, "scan", "chains.txt"),
                        help="chain report of the scan stage")
    parser.add_argument("--out", default=os.path.join(gate_netlist.BUILD, "scan_flush"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bits", type=int, default=256)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    netlist_path = gate_netlist.netlist_argument(args.netlist)
    print(f"scan_flush: {netlist_path}")

    # chains by tracing, against the chain report
    netlist = Netlist(netlist_path)
    if not os.path.isfile(args.chains):
        print(f"SCAN FLUSH FAIL: chain report {args.chains} not found")
        return 1
    report = read_report(args.chains)
    problems = []
    plusargs = []
    latencies = {}
    chained = 0
    for chain in range(CHAINS):
        try:
            elements, inverted = trace(netlist, chain)
        except Broken as error:
            problems.append(str(error))
            if chain in report:
                latencies[chain] = report[chain][0]
            continue
        flops = sum(kind != "latch" for kind, _, _ in elements)
        pairs = [name for kind, name, _ in elements if kind == "pair"]
        latches = len(elements) - flops
        falling = sum(kind != "latch" and phase for kind, _, phase in elements)
        latency = shift_latency(elements)
        chained += flops - len(pairs)
        spliced = f", spare pairs {' '.join(pairs)}" if pairs else ""
        print(f"chain {chain}: {flops} flops ({falling} on the falling edge{spliced}), {latches} lock-up latches, "
              f"{'inverting, ' if inverted else ''}shift latency {latency} cycles")
        if report.get(chain) != (flops, latches):
            problems.append(f"chain {chain}: traced {flops} flops and {latches} lock-ups, "
                            f"the chain report has {report.get(chain)}")
        latencies[chain] = latency
        if inverted:
            plusargs.append(f"+invert{chain}")
    flops_total = sum(1 for cell, _ in netlist.instances.values() if SCAN_FLOP.match(cell))
    print(f"{flops_total} scan flops in the netlist, {flops_total - chained} outside the traced chains")
    for problem in problems:
        print(f"  {problem}")
    if len(latencies) < CHAINS:
        print("SCAN FLUSH FAIL: chains could neither be traced nor found in the chain report")
        return 1
    plusargs += [f"+latency{chain}={latency}" for chain, latency in latencies.items()]

    # simulation, kept running on a broken trace to show what the chains do
    os.makedirs(args.out, exist_ok=True)
    command = gate_netlist.simulation("scan_flush_tb", "tb/gate/scan_flush_tb.sv", netlist_path, args.out,
                                      [f"+seed={args.seed}", f"+bits={args.bits}", f"+period_ns={PERIOD_NS}",
                                       f"+drive_ns={DRIVE_NS}", f"+strobe_ns={STROBE_NS}"] + plusargs)
    code, output, seconds = gate_netlist.run(command, os.path.join(args.out, "sim.log"), args.timeout)
    lines = [line for line in output.splitlines() if line.startswith(("CHAIN", "SCAN FLUSH"))]
    for line in lines:
        print(line)
    passed = code == 0 and "SCAN FLUSH PASS" in lines and not problems
    if code != 0 or not any(line.startswith("SCAN FLUSH") for line in lines):
        print("\n".join(output.splitlines()[-20:]))
    print(f"SCAN FLUSH {'PASS' if passed else 'FAIL'} ({seconds:.0f} s simulation, log {args.out}/sim.log)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
