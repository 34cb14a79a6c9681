#!/usr/bin/env python3
"""Capacitance of the bond pad from the technology LEF's area and fringe figures, held to the constraints."""

import argparse
import re
import sys
from pathlib import Path


def layer_figures(tech_lef):
    """CPERSQDIST (pF/um2) and EDGECAPACITANCE (pF/um) of each routing layer."""
    figures = {}
    layer = None
    for line in tech_lef.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and words[-1] != ";":
            layer = words[1]
        elif words[:2] == ["CAPACITANCE", "CPERSQDIST"] and layer:
            figures.setdefault(layer, {})["area"] = float(words[2])
        elif words[:1] == ["EDGECAPACITANCE"] and layer:
            figures.setdefault(layer, {})["edge"] = float(words[1])
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
    return figures


def pin_plates(macro_lef, macro):
    """Rectangles of the macro's pin, by layer, in um."""
    text = macro_lef.read_text()
    body = re.search(rf"MACRO {macro}\b(.*?)END {macro}\b", text, re.S)
    if not body:
        raise ValueError(f"no macro {macro} in {macro_lef}")
    pin = re.search(r"\bPIN \w+(.*?)\bEND \w+", body.group(1), re.S)
    if not pin:
        raise ValueError(f"macro {macro} has no pin")
    plates = []
    layer = None
    for line in pin.group(1).splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            x0, y0, x1, y1 = map(float, words[1:5])
            plates.append((layer, abs(x1 - x0), abs(y1 - y0)))
    return plates


def sdc_value(sdc, name):
    match = re.search(rf"^set {name} ([0-9.]+)", sdc.read_text(), re.M)
    if not match:
        raise ValueError(f"{sdc} sets no {name}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", type=Path, required=True)
    parser.add_argument("--bond-pad-lef", type=Path, required=True)
    parser.add_argument("--macro", default="bondpad_70x70")
    parser.add_argument("--sdc", type=Path, required=True)
    args = parser.parse_args()

    try:
        figures = layer_figures(args.tech_lef)
        plates = pin_plates(args.bond_pad_lef, args.macro)
        sdc_max = sdc_value(args.sdc, "bond_pad_max")
        sdc_min = sdc_value(args.sdc, "bond_pad_min")
    except (OSError, ValueError) as error:
        print(f"BOND PAD FAIL: {error}")
        return 1
    if not plates:
        print("BOND PAD FAIL: no plates")
        return 1

    total = 0.0
    lowest = None
    print(f"{'layer':10} {'area um2':>9} {'edge um':>8} {'area pF':>8} {'fringe pF':>9} {'plate pF':>9}")
    for layer, width, height in plates:
        if layer not in figures or set(figures[layer]) != {"area", "edge"}:
            print(f"BOND PAD FAIL: layer {layer} has no area and edge figures")
            return 1
        area = width * height
        edge = 2 * (width + height)
        area_cap = area * figures[layer]["area"]
        fringe_cap = edge * figures[layer]["edge"]
        plate = area_cap + fringe_cap
        print(f"{layer:10} {area:9.1f} {edge:8.1f} {area_cap:8.4f} {fringe_cap:9.4f} {plate:9.4f}")
        total += plate
        if lowest is None:
            lowest = plate
    print(f"every plate over the substrate (setup)   {total:.4f} pF")
    print(f"lowest plate alone (hold)                {lowest:.4f} pF")
    print(f"constraints: bond_pad_max {sdc_max} pF, bond_pad_min {sdc_min} pF")

    failures = []
    if not total <= sdc_max < total + 0.001:
        failures.append(f"bond_pad_max {sdc_max} is not {total:.4f} rounded up to the fF")
    if not lowest - 0.001 < sdc_min <= lowest:
        failures.append(f"bond_pad_min {sdc_min} is not {lowest:.4f} rounded down to the fF")
    for failure in failures:
        print(f"BOND PAD FAIL: {failure}")
    if failures:
        return 1
    print("BOND PAD PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
