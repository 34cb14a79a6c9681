#!/usr/bin/env python3
"""Instances whose connections the ECO changed, with each pin's old and new net, from the ECO's edit report."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="edit report of the ECO (JSON)")
    parser.add_argument("--run", required=True, help="name of the run in the runs table")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.report) as stream:
        report = json.load(stream)
    moves = report.get("connections")
    if not moves:
        sys.exit(f"eco_connections: no connections in {args.report}")
    added = {name for name, _, _ in report["cells_added"]}
    width = max(len(move[0]) for move in moves)
    lines = [f"# Connections changed by the ECO of run {args.run}: written by make eco-connections from the ECO's "
             "edit report. Do not edit.",
             f"# {len(report['changed_instances'])} instances, {len(moves)} pins, "
             f"{len(added)} of the instances new",
             f"{'instance':<{width}}  {'pin':<8} {'old net':<40} new net"]
    for instance, pin, old, new in sorted(moves, key=lambda move: (move[0] in added, move[0], move[1])):
        lines.append(f"{instance:<{width}}  {pin:<8} {old or '-':<40} {new}")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"eco_connections: {len(report['changed_instances'])} instances, {len(moves)} pins, written to {args.out}")


if __name__ == "__main__":
    main()
