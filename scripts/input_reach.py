#!/usr/bin/env python3
"""Check where an input of a module can reach, on the design that scripts/proof_miter.py writes with
--gates-as-enables (SIDE_enables.json: flattened, each register behind a clock gate given the hold
multiplexer $gate_hold$NAME, whose select is the gate's enable $gate_en$NAME = en | test_en).

Usage: input_reach.py JSON TOP INPUT ENABLE

Passes when every path from INPUT through logic ends at the data side of a hold multiplexer whose gate
enable is ENABLE | test_en: the input then reaches no output and no register except in a cycle where
ENABLE (or the test enable) is high. Fails, with the first offending cell, when a path reaches a module
output, a register's data without such a gate, a multiplexer's select or hold side, or a gate enable.
"""
import json
import sys


def main():
    path, top, name, enable = sys.argv[1:5]
    mod = json.load(open(path))["modules"][top]
    ports = mod["ports"]
    if name not in ports or enable not in ports:
        sys.exit(f"INPUT REACH FAIL: {top} has no input {name if name not in ports else enable}")
    cells = mod["cells"]
    enable_bits = set(ports[enable]["bits"])
    # gate enables that are ENABLE | test_en
    gate_ok = set()
    for n, c in cells.items():
        if n.startswith("$gate_en$"):
            a, b = c["connections"]["A"], c["connections"]["B"]
            if set(a) <= enable_bits or set(b) <= enable_bits:
                gate_ok.add(c["connections"]["Y"][0])
    readers = {}
    for n, c in cells.items():
        for pin, bits in c["connections"].items():
            if c.get("port_directions", {}).get(pin) == "input":
                for b in bits:
                    readers.setdefault(b, []).append((n, pin))
    outputs = {b for p in ports.values() if p["direction"] == "output" for b in p["bits"]}
    frontier = list(ports[name]["bits"])
    seen = set(frontier)
    stopped = set()
    while frontier:
        bit = frontier.pop()
        if bit in outputs:
            sys.exit(f"INPUT REACH FAIL: {name} reaches an output of {top}")
        for cell, pin in readers.get(bit, []):
            c = cells[cell]
            if cell.startswith("$gate_hold$"):
                if pin == "B" and c["connections"]["S"][0] in gate_ok:
                    stopped.add(cell)
                    continue
                sys.exit(f"INPUT REACH FAIL: {name} reaches pin {pin} of {cell}, not the data side of a hold "
                         f"behind {enable}")
            if cell.startswith("$gate_en$"):
                sys.exit(f"INPUT REACH FAIL: {name} reaches the gate enable {cell}")
            if "CLK" in c["connections"]:
                sys.exit(f"INPUT REACH FAIL: {name} reaches pin {pin} of register {cell} ({c['type']}) with no "
                         f"gate on {enable}")
            for opin, obits in c["connections"].items():
                if c.get("port_directions", {}).get(opin) == "output":
                    for b in obits:
                        if isinstance(b, int) and b not in seen:
                            seen.add(b)
                            frontier.append(b)
    if not stopped:
        sys.exit(f"INPUT REACH FAIL: {name} reaches nothing; is it the right input?")
    print(f"INPUT REACH PASS: {top}.{name} reaches only the data of {len(stopped)} register(s) behind gates "
          f"enabled by {enable}: {', '.join(sorted(s.removeprefix('$gate_hold$') for s in stopped))}")


if __name__ == "__main__":
    main()
