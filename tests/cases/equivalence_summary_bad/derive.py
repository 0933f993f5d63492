#!/usr/bin/env python3
# ==============================================================================
# derive.py  Equivalence report with one compare point undecided
# ==============================================================================
"""Usage: derive.py report.json BAD/report.json

One compare point of a passing proof drops out of the comparison, as a budget-bound search can leave one, while the
verdict and exit code still read as equivalent."""

import json
import sys

report = json.load(open(sys.argv[1]))
comparison = report["comparison"]
if report["verdict"] != "EQUIVALENT" or comparison["compare_points_compared"] < 1:
    sys.exit(f"derive.py: {sys.argv[1]} is no passing proof")

comparison["compare_points_compared"] -= 1
comparison["compare_points_comparable"] -= 1
json.dump(report, open(sys.argv[2], "w"), indent=2)
print(f"derive.py: {comparison['compare_points_compared']} of "
      f"{report['designs'][0]['compare_points']['collected']} compare points compared")
