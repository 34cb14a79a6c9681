#!/usr/bin/env python3
"""Collect the port timing reports of every corner and mode into one table, and fail on a negative slack."""

import argparse
import re
import sys
from pathlib import Path

PORT = re.compile(r"^port (\S+)\s+(input|output)\s+(?:clock|setup\s+(\S+) hold\s+(\S+))$")
SLEW = re.compile(r"^slew (\S+)\s+(\S+)\s+rise (\S+) fall (\S+)$")
HEADER = re.compile(r"^corner (\S+) mode (\S+)$")


def read_report(path):
    lines = path.read_text().splitlines()
    if not lines or not HEADER.match(lines[0]):
        raise ValueError(f"{path}: no header line")
    ports, slews = {}, {}
    for line in lines[1:]:
        if match := PORT.match(line):
            name, direction, setup, hold = match.groups()
            ports[name] = (direction, setup, hold)
        elif match := SLEW.match(line):
            name, driver, rise, fall = match.groups()
            slews[name] = (driver, float(rise), float(fall))
        else:
            raise ValueError(f"{path}: unparsed line: {line}")
    if not ports:
        raise ValueError(f"{path}: no port lines")
    return ports, slews


def worst(entries):
    """Smallest slack over the modes, with its mode, or '-' where no mode times the path."""
    timed = [(float(value), mode) for value, mode in entries if value != "-"]
    if not timed:
        return None
    return min(timed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--slew-corner", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    reports = {}
    try:
        for corner in args.corners:
            for mode in args.modes:
                reports[corner, mode] = read_report(args.folder / f"{corner}_{mode}.txt")
    except (OSError, ValueError) as error:
        print(f"PORT TIMING FAIL: {error}")
        return 1

    names = sorted(reports[args.corners[0], args.modes[0]][0])
    failures = []
    rows = []
    for name in names:
        direction = reports[args.corners[0], args.modes[0]][0][name][0]
        cells = []
        for corner in args.corners:
            try:
                entries = [reports[corner, mode][0][name] for mode in args.modes]
            except KeyError:
                failures.append(f"{name} missing at {corner}")
                continue
            for kind, index in (("setup", 1), ("hold", 2)):
                if entries[0][1] is None:
                    cells.append("clock")
                    continue
                result = worst([(entry[index], mode) for entry, mode in zip(entries, args.modes)])
                if result is None:
                    cells.append("-")
                    continue
                value, mode = result
                cells.append(f"{value:+.3f} {mode}")
                if value < 0:
                    failures.append(f"{name} {kind} {value:+.3f} ns at {corner} in {mode}")
        rows.append([name, direction] + cells)

    header = ["port", "dir"] + [f"{kind} {corner.split('_')[0]}" for corner in args.corners
                                for kind in ("setup", "hold")]
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)), rule]
    lines += [" ".join(str(text).ljust(width) for text, width in zip(row, widths)) for row in rows]
    lines.append(rule)

    # The slowest edge over the modes: a mode that holds an output constant gives it no slew.
    slews = {}
    for mode in args.modes:
        for name, (driver, rise, fall) in reports[args.slew_corner, mode][1].items():
            _, old_rise, old_fall = slews.get(name, (driver, 0.0, 0.0))
            slews[name] = (driver, max(rise, old_rise), max(fall, old_fall))
    lines += ["", f"output pad slew into the board load, {args.slew_corner}, ns", ""]
    slew_header = ["port", "pad pin", "rise", "fall"]
    slew_rows = [[name, driver, f"{rise:.3f}", f"{fall:.3f}"] for name, (driver, rise, fall) in sorted(slews.items())]
    slew_widths = [max(len(row[column]) for row in slew_rows + [slew_header]) for column in range(4)]
    slew_rule = " ".join("=" * width for width in slew_widths)
    lines += [slew_rule, " ".join(t.ljust(w) for t, w in zip(slew_header, slew_widths)), slew_rule]
    lines += [" ".join(t.ljust(w) for t, w in zip(row, slew_widths)) for row in slew_rows]
    lines.append(slew_rule)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    if not slews:
        failures.append("no output pad slew lines")
    if failures:
        for failure in failures:
            print(f"PORT TIMING FAIL: {failure}")
        return 1
    print(f"PORT TIMING PASS: {len(rows)} ports, {len(args.corners)} corners, {len(args.modes)} modes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
