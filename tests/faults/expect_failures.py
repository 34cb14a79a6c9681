#!/usr/bin/env python3
"""Passes when a report of scripts/check_floorplan.py ends in FLOORPLAN FAIL and fails every expected item."""

import re
import sys

report_path, expected_path = sys.argv[1], sys.argv[2]
with open(report_path) as text:
    report = text.read().splitlines()
with open(expected_path) as text:
    expected = [line.strip() for line in text if line.strip()]

failed = {re.match(r"FAIL  (\S+):", line).group(1) for line in report if re.match(r"FAIL  \S+:", line)}
missed = [item for item in expected if item not in failed]
for item in expected:
    print(f"{'failed, as it should' if item in failed else 'NOT FAILED'}  {item}")
for item in sorted(failed - set(expected)):
    print(f"also failed  {item}")
if not report or report[-1] != "FLOORPLAN FAIL":
    sys.exit("the check did not end in FLOORPLAN FAIL")
if missed:
    sys.exit(f"the damaged layout passed {len(missed)} items that it must fail")
print(f"all {len(expected)} damaged items failed")
