#!/usr/bin/env python3
"""Constraints, parasitics and manifest of the hand-off views."""

import argparse
import hashlib
import json
import os
import re
import shutil
import sys

# exit status of 'parasitics' when the sign-off extraction does not belong to this layout
NOT_SIGNED = 2


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def flatten(path, seen=()):
    """The SDC with every sourced file of the project spliced in, so that each mode's file stands alone."""
    if path in seen:
        sys.exit(f"views: {path} sources itself")
    lines = []
    with open(path) as stream:
        for line in stream:
            found = re.match(r"\s*source\s+(\S+)\s*$", line)
            if found:
                lines.append(f"# {found.group(1)}\n")
                lines += flatten(found.group(1), seen + (path,))
                lines.append(f"# end of {found.group(1)}\n")
            else:
                lines.append(line)
    return lines


def write_sdc(args):
    os.makedirs(args.out, exist_ok=True)
    modes = []
    for path in args.sdc:
        name = os.path.basename(path)
        if name == "common.sdc":
            continue
        lines = flatten(path)
        with open(os.path.join(args.out, name), "w") as stream:
            stream.writelines(lines)
        modes.append(name)
        if name == args.timing_mode:
            # The timing model takes its input slews from its own tables, so the board's driving cell goes.
            kept = [line for line in lines if not re.match(r"\s*set_driving_cell\b", line)]
            if len(kept) == len(lines):
                sys.exit(f"views: no set_driving_cell line in {path}, though the timing model's copy expects one")
            os.makedirs(os.path.dirname(args.timing_sdc), exist_ok=True)
            with open(args.timing_sdc, "w") as stream:
                stream.writelines(kept)
    if args.timing_mode not in modes:
        sys.exit(f"views: no {args.timing_mode} among {args.sdc}")
    print(f"constraints: {', '.join(modes)}; timing model from {args.timing_mode} without set_driving_cell")


def signed_layout(report_path, def_path):
    """Why the sign-off run does not belong to this layout, or None where it does."""
    if not os.path.isfile(report_path):
        return f"no sign-off report {report_path}"
    with open(report_path) as stream:
        inputs = json.load(stream).get("inputs", {})
    signed = [value for key, value in inputs.items() if key.endswith(".def")]
    if not signed:
        return f"the sign-off report {report_path} names no DEF"
    if sha256(def_path) not in signed:
        return f"the sign-off report {report_path} was made on another layout than {def_path}"
    return None


def parasitics(args):
    os.makedirs(args.out, exist_ok=True)
    notes = []
    if args.extracted:
        if not os.path.isfile(args.extracted) or os.path.getsize(args.extracted) == 0:
            sys.exit(f"views: the extraction {args.extracted} is missing or empty")
        for corner in args.corners:
            shutil.copyfile(args.extracted, os.path.join(args.out, f"{corner}.spef"))
            notes.append(f"{corner}.spef  extracted by the views target with the flow's rules ({args.rules}); "
                         "one nominal extraction, the same for every corner, without the bond pads")
    else:
        reason = signed_layout(args.report, args.def_file)
        missing = [corner for corner in args.corners
                   if not os.path.isfile(os.path.join(args.parasitics, f"{corner}.spef"))]
        if reason is None and missing:
            reason = f"no sign-off SPEF for {', '.join(missing)} in {args.parasitics}"
        if reason:
            print(f"parasitics: {reason}, so they are extracted here")
            return NOT_SIGNED
        for corner in args.corners:
            source = os.path.join(args.parasitics, f"{corner}.spef")
            shutil.copyfile(source, os.path.join(args.out, f"{corner}.spef"))
            notes.append(f"{corner}.spef  copied from {os.path.realpath(source)}, the sign-off extraction of this "
                         f"layout (its report names the DEF's sha256)")
    with open(os.path.join(args.out, "SOURCE.txt"), "w") as stream:
        stream.write("\n".join(notes) + "\n")
    print("\n".join(notes))
    return 0


def manifest(args):
    root = args.views
    problems = []
    rows = []
    for path in sorted(args.files):
        if not os.path.isfile(path):
            problems.append(f"{path} is missing")
            continue
        size = os.path.getsize(path)
        if size == 0:
            problems.append(f"{path} is empty")
        rows.append((os.path.relpath(path, root), size))
    gds = os.path.join(root, "gds", "evaporite.gds")
    if os.path.isfile(gds):
        reason = signed_layout(args.report, args.def_file)
        digest = sha256(gds)
        if reason is None:
            with open(args.report) as stream:
                report = json.load(stream)
            signed = [value for key, value in report.get("inputs", {}).items() if key.endswith(".gds")]
            gds_note = (f"the GDS is the one of the sign-off report {args.report} (verdict {report.get('verdict')})"
                        if digest in signed else f"the GDS differs from the one of the sign-off report {args.report}")
        else:
            gds_note = f"the GDS is not signed off: {reason}"
    else:
        gds_note = "no GDS"
    source = os.path.join(root, "spef", "SOURCE.txt")
    spef_notes = open(source).read().splitlines() if os.path.isfile(source) else ["no note on the parasitics"]

    with open(args.out, "w") as stream:
        stream.write(f"Evaporite-GRC hand-off views of the routed layout in {args.layout}\n")
        stream.write(f"{gds_note}\n")
        stream.write("parasitics:\n")
        for line in spef_notes:
            stream.write(f"  {line}\n")
        stream.write("\n")
        stream.write(f"{'bytes':>12}  file\n")
        for name, size in rows:
            stream.write(f"{size:>12}  {name}\n")
    print(open(args.out).read(), end="")
    for problem in problems:
        print(f"VIEWS FAIL: {problem}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    sdc = commands.add_parser("sdc", help="each mode's constraints as one file, and the timing model's copy")
    sdc.add_argument("sdc", nargs="+")
    sdc.add_argument("--out", required=True)
    sdc.add_argument("--timing-mode", default="func.sdc")
    sdc.add_argument("--timing-sdc", required=True)

    spef = commands.add_parser("parasitics", help="each corner's SPEF from the sign-off run of this layout")
    spef.add_argument("corners", nargs="+")
    spef.add_argument("--def", dest="def_file", required=True)
    spef.add_argument("--report", required=True)
    spef.add_argument("--parasitics", required=True)
    spef.add_argument("--rules", default="")
    spef.add_argument("--extracted", help="SPEF of the views' own extraction, to stand for every corner")
    spef.add_argument("--out", required=True)

    listing = commands.add_parser("manifest", help="every view with its size")
    listing.add_argument("files", nargs="+")
    listing.add_argument("--views", required=True)
    listing.add_argument("--layout", required=True)
    listing.add_argument("--def", dest="def_file", required=True)
    listing.add_argument("--report", required=True)
    listing.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.command == "sdc":
        write_sdc(args)
        return 0
    if args.command == "parasitics":
        return parasitics(args)
    return manifest(args)


if __name__ == "__main__":
    sys.exit(main())
