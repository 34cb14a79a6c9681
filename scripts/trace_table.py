#!/usr/bin/env python3
"""Print a VCD trace as a table: one row a signal, one column a time step, values in hex.

Usage: trace_table.py TRACE.vcd [PATTERN..]   (regular expressions on the full signal names)
"""
import re
import sys


def main():
    path = sys.argv[1]
    pats = [re.compile(p) for p in sys.argv[2:]]
    ids, scope, vals, rows, t = {}, [], {}, [], None
    for line in open(path):
        line = line.strip()
        if line.startswith("$scope"):
            scope.append(line.split()[2])
        elif line.startswith("$upscope"):
            scope.pop()
        elif line.startswith("$var"):
            p = line.split()
            ids.setdefault(p[3], []).append(".".join(scope + [p[4]]))
        elif line.startswith("#"):
            if t is not None:
                rows.append(dict(vals))
            t = int(line[1:])
        elif line[:1] in "bB":
            v, i = line[1:].split()
            for n in ids.get(i, []):
                vals[n] = v
        elif line[:1] in "01xzXZ" and len(line) > 1:
            for n in ids.get(line[1:], []):
                vals[n] = line[0]
    if t is not None:
        rows.append(dict(vals))
    names = sorted({n for r in rows for n in r})
    for n in names:
        if pats and not any(p.search(n) for p in pats):
            continue
        cells = []
        for r in rows:
            v = r.get(n, "-")
            if re.fullmatch(r"[01]+", v) and len(v) > 1:
                v = "%x" % int(v, 2)
            cells.append(v)
        print("%-44s %s" % (n, " ".join(cells)))


if __name__ == "__main__":
    main()
