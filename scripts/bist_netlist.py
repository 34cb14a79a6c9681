#!/usr/bin/env python3
"""Memory BIST started and read over SPI on a layout netlist, with the kit's SRAM models and a monitor of the
quiet cycles around A_BIST_EN at every macro."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", help="layout netlist (default: the latest stage's)")
    parser.add_argument("--out", default=os.path.join(gate_netlist.BUILD, "bist_netlist"))
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--plusarg", action="append", default=[], help="passed to the bench, as quiet_cycles=2")
    args = parser.parse_args()
    netlist_path = gate_netlist.netlist_argument(args.netlist)
    print(f"bist_netlist: {netlist_path}")

    command = gate_netlist.simulation("bist_tb", "tb/gate/bist_tb.sv", netlist_path, args.out,
                                      [f"+{plusarg}" for plusarg in args.plusarg])
    # the monitor's package comes before the bench that reads it
    bench = command.index(os.path.join(gate_netlist.ROOT, "tb/gate/bist_tb.sv"))
    command.insert(bench, os.path.join(gate_netlist.ROOT, "tb/gate/sram_quiet_monitor.sv"))
    code, output, seconds = gate_netlist.run(command, os.path.join(args.out, "sim.log"), args.timeout)
    lines = [line for line in output.splitlines() if line.startswith(("ID", "STATUS", "BIST"))]
    for line in lines:
        print(line)
    passed = code == 0 and "BIST PASS" in lines and not any(line.startswith(("BIST FAIL", "BIST QUIET FAIL"))
                                                            for line in lines)
    if code != 0 or not any(line.startswith("BIST") for line in lines):
        print("\n".join(output.splitlines()[-20:]))
    print(f"BIST NETLIST {'PASS' if passed else 'FAIL'} ({seconds:.0f} s simulation, log {args.out}/sim.log)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
