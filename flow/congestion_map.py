#!/usr/bin/env python3
# ==============================================================================
# congestion_map.py  Overflow by layer and a map of it
# ==============================================================================
"""Usage: congestion_map.py LOG REPORT [BIN_UM] [--no-overflow] ; prints the table and a map.

Fails on an unread log. With --no-overflow it fails on overflow, unless the router states that every gcell edge
over its adjusted capacity still has free tracks: that overflow eats only the share kept for pin access."""

import re
import sys
from collections import Counter

MARKS = [(800, "#"), (300, "O"), (100, "o"), (20, ":"), (0, ".")]


def layer_table(log):
    lines = open(log, errors="replace").read().splitlines()
    starts = [index for index, line in enumerate(lines) if "Final congestion report" in line]
    if not starts:
        sys.exit(f"congestion_map: no final congestion report in {log}")
    table = []
    for line in lines[starts[-1] + 1:]:
        found = re.match(r"(\w+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s*(\d+) /\s*(\d+)", line)
        if found:
            table.append(found.groups())
        elif table and not line.startswith("-"):
            break
    if not table:
        sys.exit(f"congestion_map: the congestion table in {log} has no rows")
    return table


def overflow_bins(report, size):
    bins = {"Horizontal": Counter(), "Vertical": Counter()}
    kind = None
    overflow = 0
    for line in open(report, errors="replace"):
        if found := re.match(r"violation type: (\w+)", line):
            kind = found[1]
        elif found := re.search(r"congestion:(\d+)", line):
            overflow = int(found[1])
        elif found := re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line):
            x = (float(found[1]) + float(found[3])) / 2
            y = (float(found[2]) + float(found[4])) / 2
            bins.setdefault(kind, Counter())[(int(x // size), int(y // size))] += overflow
    return bins


def mark(value):
    if value == 0:
        return " "
    return next(symbol for bound, symbol in MARKS if value >= bound)


def main():
    strict = "--no-overflow" in sys.argv
    words = [word for word in sys.argv[1:] if word != "--no-overflow"]
    log, report = words[0], words[1]
    size = float(words[2]) if len(words) > 2 else 40.0

    print(f"{'layer':<8} {'resource':>10} {'demand':>10} {'usage':>8} {'overflow':>9}")
    total = 0
    for layer, resource, demand, usage, _, _, overflow in layer_table(log):
        print(f"{layer:<8} {resource:>10} {demand:>10} {usage:>7}% {overflow:>9}")
        if layer == "Total":
            total = int(overflow)

    bins = overflow_bins(report, size)
    columns = 1 + max((i for counts in bins.values() for i, _ in counts), default=0)
    rows = 1 + max((j for counts in bins.values() for _, j in counts), default=0)
    for kind, counts in bins.items():
        print(f"\n{kind} overflow in {size:g} um bins, {sum(counts.values())} in all "
              f"(. under 20, : under 100, o under 300, O under 800, # above)")
        for row in range(rows - 1, -1, -1):
            line = "".join(mark(counts[(column, row)]) for column in range(columns))
            print(f"{row * size:7.0f} |{line}|")
        for (column, row), value in counts.most_common(5):
            print(f"  x {column * size:.0f} to {(column + 1) * size:.0f}, y {row * size:.0f} to {(row + 1) * size:.0f}: {value}")

    if strict and total:
        text = open(log, errors="replace").read()
        notes = re.findall(r"GRT-9010\] (.*)", text)
        if not notes or "all have free tracks" not in notes[-1]:
            sys.exit(f"congestion_map: {total} tracks of overflow left, detailed routing would not close")
        print(f"\n{total} tracks over the adjusted capacity, all on edges with free tracks: {notes[-1]}")


if __name__ == "__main__":
    main()
