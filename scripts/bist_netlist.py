#!/usr/bin/env python3
"""Memory BIST started and read over SPI on a layout netlist or the RTL, with the kit's SRAM models and a monitor
of the quiet cycles around A_BIST_EN at every macro."""

import argparse
import glob
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402


BACKGROUNDS = {"solid": ["solid"], "checkerboard": ["checkerboard"], "both": ["solid", "checkerboard"]}


def expected_map(text):
    background, _, bits = text.partition("=")
    bits = bits[2:] if bits.startswith("0b") else bits
    if background not in BACKGROUNDS["both"] or len(bits) != 7 or set(bits) - {"0", "1"}:
        raise argparse.ArgumentTypeError(f"{text}: give BACKGROUND=0bMAP, as checkerboard=0b0010000")
    return background, bits


def rtl_sources():
    sources = sorted(glob.glob(os.path.join(gate_netlist.ROOT, "rtl", "*.sv")))
    package = os.path.join(gate_netlist.ROOT, "rtl", "evaporite_pkg.sv")
    return [package] + [path for path in sources if path != package]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", help="layout netlist (default: the latest stage's)")
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL in place of a netlist")
    parser.add_argument("--background", choices=sorted(BACKGROUNDS), default="both",
                        help="data background of the runs; both runs solid and then checkerboard in one simulation")
    parser.add_argument("--expect-map", action="append", default=[], type=expected_map, metavar="BACKGROUND=0bMAP",
                        help="BIST_FAIL_MAP that a run must give (default 0b0000000)")
    parser.add_argument("--fault", action="append", default=[], help="bench file that adds a fault, after the bench")
    parser.add_argument("--out", default=os.path.join(gate_netlist.BUILD, "bist_netlist"))
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--plusarg", action="append", default=[], help="passed to the bench, as quiet_cycles=2")
    args = parser.parse_args()
    if args.rtl and args.netlist:
        parser.error("give a netlist or --rtl, not both")
    if args.rtl:
        design = rtl_sources()
        label = "RTL"
        print("bist_netlist: RTL")
    else:
        design = [gate_netlist.netlist_argument(args.netlist)]
        label = "NETLIST"
        print(f"bist_netlist: {design[0]}")
    backgrounds = BACKGROUNDS[args.background]
    expected = dict(args.expect_map)
    for background in expected:
        if background not in backgrounds:
            parser.error(f"--expect-map {background} for a background that does not run")
        print(f"bist_netlist: BIST_FAIL_MAP 0b{expected[background]} expected with the {background} background")

    plusargs = [f"+background={args.background}"]
    plusargs += [f"+expect_map_{background}={bits}" for background, bits in expected.items()]
    plusargs += [f"+{plusarg}" for plusarg in args.plusarg]
    command = gate_netlist.simulation("bist_tb", "tb/gate/bist_tb.sv", design[0], args.out, plusargs)
    position = command.index(design[0])
    command[position:position + 1] = design
    # the monitor's package comes before the bench that reads it, and a fault's bind after it
    bench = command.index(os.path.join(gate_netlist.ROOT, "tb/gate/bist_tb.sv"))
    command.insert(bench, os.path.join(gate_netlist.ROOT, "tb/gate/sram_quiet_monitor.sv"))
    for fault in reversed(args.fault):
        command.insert(bench + 2, os.path.abspath(fault))
    code, output, seconds = gate_netlist.run(command, os.path.join(args.out, "sim.log"), args.timeout)
    lines = [line for line in output.splitlines() if line.startswith(("ID", "STATUS", "BIST"))]
    for line in lines:
        print(line)
    results = [line for line in lines if line.startswith("BIST BACKGROUND ")]
    ran = [line.split()[2].rstrip(":") for line in results]
    passed = code == 0 and "BIST PASS" in lines and ran == backgrounds and \
        not any(line.startswith(("BIST FAIL", "BIST QUIET FAIL")) for line in lines)
    if code != 0 or not any(line.startswith("BIST") for line in lines):
        print("\n".join(output.splitlines()[-20:]))
    if ran != backgrounds:
        print(f"BIST FAIL: results for {', '.join(ran) or 'no background'}, expected {', '.join(backgrounds)}")
    print(f"BIST {label} {'PASS' if passed else 'FAIL'} ({' and '.join(backgrounds)} background, "
          f"{seconds:.0f} s simulation, log {args.out}/sim.log)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
