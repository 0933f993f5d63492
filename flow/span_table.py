#!/usr/bin/env python3
# ==============================================================================
# span_table.py  Placed results of each search span
# ==============================================================================
"""Usage: span_table.py TARGET SPAN...; reads build/flow-spanN, prints the table and the span nearest TARGET."""

import re
import sys
from pathlib import Path

PLACED = {
    "instances": r"^instances\s+(\d+)",
    "without buffers": r"^instances without buffers\s+(\d+)",
    "buffers": r"^buffers\s+(\d+)",
    "registers": r"^scan registers\s+(\d+)",
    "cell area": r"^cell area\s+(\d+)",
    "utilization": r"^utilization\s+([\d.]+)",
    "setup": r"^worst setup slack\s+(-?[\d.]+)",
    "hold": r"^worst hold slack\s+(-?[\d.]+)",
}


def figures(span):
    folder = Path(f"build/flow-span{span}")
    synthesis = (folder / "logs/synth.log").read_text()
    placed = (folder / "reports/placed.txt").read_text()
    row = {"span": span, "synthesized": re.search(r"^cells (\d+)", synthesis, re.MULTILINE)[1]}
    for name, pattern in PLACED.items():
        found = re.search(pattern, placed, re.MULTILINE)
        if not found:
            raise SystemExit(f"span {span}: no '{name}' in {folder}/reports/placed.txt")
        row[name] = found[1]
    return row


def main():
    target, spans = int(sys.argv[1]), sys.argv[2:]
    rows = [figures(span) for span in spans]
    columns = [("span", 4), ("synthesized", 11), ("instances", 9), ("without buffers", 15), ("buffers", 7),
               ("registers", 9), ("cell area", 9), ("utilization", 11), ("setup", 6), ("hold", 6)]
    print("  ".join(f"{name:>{width}}" for name, width in columns))
    print("  ".join(f"{'':>{width}}" if name not in ("cell area", "utilization", "setup", "hold") else
                    f"{ {'cell area': 'um2', 'utilization': '%', 'setup': 'ns', 'hold': 'ns'}[name]:>{width}}"
                    for name, width in columns))
    for row in rows:
        print("  ".join(f"{row[name]:>{width}}" for name, width in columns))
    nearest = min(rows, key=lambda row: abs(int(row["instances"]) - target))
    print(f"\nnearest to {target} placed instances: span {nearest['span']} ({nearest['instances']})")


if __name__ == "__main__":
    main()
