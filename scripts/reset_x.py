#!/usr/bin/env python3
"""Four-state simulation of a layout netlist: no control output is unknown once rst_n has acted."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", help="layout netlist (default: the latest stage's)")
    parser.add_argument("--out", default=os.path.join(gate_netlist.BUILD, "reset_x"))
    parser.add_argument("--cycles", type=int, default=4000, help="core cycles after the release")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    netlist_path = gate_netlist.netlist_argument(args.netlist)
    print(f"reset_x: {netlist_path}")

    command = gate_netlist.simulation("reset_x_tb", "tb/gate/reset_x_tb.sv", netlist_path, args.out,
                                      [f"+cycles={args.cycles}"])
    code, output, seconds = gate_netlist.run(command, os.path.join(args.out, "sim.log"), args.timeout)
    lines = [line for line in output.splitlines()
             if line.startswith(("X at", "not quiet", "outputs after", "RESET X"))]
    for line in lines:
        print(line)
    passed = code == 0 and any(line.startswith("RESET X PASS") for line in lines)
    if code != 0 or not any(line.startswith("RESET X") for line in lines):
        print("\n".join(output.splitlines()[-20:]))
    print(f"RESET X {'PASS' if passed else 'FAIL'} ({seconds:.0f} s simulation, log {args.out}/sim.log)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
