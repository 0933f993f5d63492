#!/usr/bin/env python3
# ==============================================================================
# release_figures.py  Sign-off figures of several runs side by side
# ==============================================================================
"""Usage: release_figures.py LABEL=report.json [LABEL=report.json ...]

Prints a reStructuredText table of the main figures of each sign-off report. A figure that a report lacks stops it."""

import json
import re
import sys

ROWS = [
    ("setup slack, slow corner (ns)", lambda r: f"{fig(r, 'setup_slack_ns'):+.3f}"),
    ("hold slack, fast corner (ns)", lambda r: f"{fig(r, 'hold_slack_ns'):+.3f}"),
    ("transition at the tightest pin, slow (ns)", lambda r: worst(r, "electrical", "slew/func/slow_1p08V_125C")),
    ("clock insertion, core_clk (ns)", lambda r: f"{fig(r, 'clock_latency_ns'):.3f}"),
    ("clock skew (ns)", lambda r: f"{fig(r, 'clock_skew_ns'):.3f}"),
    ("IR drop (%)", lambda r: f"{fig(r, 'ir_drop_pct'):.3f}"),
    ("placed cells", lambda r: f"{fig(r, 'placed_cells'):,.0f}"),
    ("cell area (um2)", lambda r: f"{fig(r, 'cell_area_um2'):,.0f}"),
    ("power (mW)", lambda r: f"{fig(r, 'power_mw'):.2f}"),
    ("cells added, resized, moved", lambda r: changes(r)),
    ("nets rerouted", lambda r: f"{fig(r, 'nets_rerouted'):,.0f}" if "nets_rerouted" in r["figures"] else "-"),
]


def fig(report, name):
    if name not in report["figures"]:
        sys.exit(f"release_figures: {report['name']} has no figure {name}")
    return report["figures"][name]


def worst(report, check, item):
    for entry in report["checks"][check]["items"]:
        if entry["name"] == item:
            found = re.search(r"worst \S+ ([\d.]+) ns", entry["text"])
            if not found:
                sys.exit(f"release_figures: unparsed {check} item {item}: {entry['text']}")
            return f"{float(found[1]):.3f}"
    sys.exit(f"release_figures: {report['name']} has no {check} item {item}")


def changes(report):
    figures = report["figures"]
    if "cells_added" not in figures:
        return "-"
    return f"{figures['cells_added']:.0f}, {figures['cells_resized']:.0f}, {figures['cells_moved']:.0f}"


def main():
    columns = []
    for argument in sys.argv[1:]:
        label, path = argument.split("=", 1)
        report = json.load(open(path))
        columns.append((label, [value(report) for _, value in ROWS], report["verdict"]))
    width = max(len(name) for name, _ in ROWS)
    cell = max(16, max(len(label) for label, _, _ in columns))
    rule = "=" * width + " " + " ".join("=" * cell for _ in columns)
    print(rule)
    print((f"{'Figure':<{width}} " + " ".join(f"{label:<{cell}}" for label, _, _ in columns)).rstrip())
    print(rule)
    for index, (name, _) in enumerate(ROWS):
        print((f"{name:<{width}} " + " ".join(f"{values[index]:<{cell}}" for _, values, _ in columns)).rstrip())
    print((f"{'verdict':<{width}} " + " ".join(f"{verdict:<{cell}}" for _, _, verdict in columns)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
