#!/usr/bin/env python3
# ==============================================================================
# hold_area.py  Hold-repair cell area against standard-cell area
# ==============================================================================
"""Usage: hold_area.py LAYOUT.def|LAYOUT.odb --lef FILE... [--limit PERCENT] [--work DIR]"""

import argparse
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

LIMIT = 8.0

# The repair names its cells hold<N>; delay cells are barred from every other step
HOLD_NAME   = re.compile(r"^hold\d+$")
HOLD_MASTER = re.compile(r"^sg13g2_dlygate")
NOT_LOGIC   = {"BLOCK", "CORE SPACER", "CORE WELLTAP", "PAD", "COVER", "ENDCAP"}


def read_masters(paths):
    masters, name = {}, None
    for path in paths:
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "area": None}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif name and words[0] == "SIZE":
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def read_components(path):
    components, inside, statement = [], False, ""
    for line in open(path):
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            inside = True
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            break
        if not inside:
            continue
        statement += " " + line.strip()
        if statement.rstrip().endswith(";"):
            found = re.match(r"\s*- (\S+) (\S+)", statement)
            if not found:
                raise SystemExit(f"unparsed component: {statement.strip()[:100]}")
            components.append((found[1].replace("\\", ""), found[2]))
            statement = ""
    if not components:
        raise SystemExit(f"{path}: no components")
    return components


def as_def(layout, work):
    if not layout.endswith(".odb"):
        return layout
    work.mkdir(parents=True, exist_ok=True)
    script, written = work / "odb_to_def.tcl", work / (Path(layout).stem + ".def")
    script.write_text(f"read_db {layout}\nwrite_def {written}\n")
    status = subprocess.run(["openroad", "-no_init", "-exit", str(script)], capture_output=True, text=True)
    if status.returncode or not written.exists():
        raise SystemExit(f"{layout} could not be read, give its DEF:\n{status.stdout[-600:]}{status.stderr[-600:]}")
    return str(written)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=LIMIT)
    parser.add_argument("--work", default="build/own/hold")
    args = parser.parse_args()

    masters = read_masters(args.lef)
    components = read_components(as_def(args.layout, Path(args.work)))

    cell_area, hold_area, cells, hold_cells = 0.0, 0.0, 0, Counter()
    for name, master in components:
        if master not in masters or masters[master]["area"] is None:
            raise SystemExit(f"no LEF size for {master} of {name}")
        if masters[master]["class"] in NOT_LOGIC:
            continue
        area = masters[master]["area"]
        cell_area += area
        cells += 1
        if HOLD_NAME.match(name) or HOLD_MASTER.match(master):
            hold_area += area
            hold_cells[master] += 1

    share = 100.0 * hold_area / cell_area
    print(f"hold_area: {args.layout}")
    for master, count in sorted(hold_cells.items()):
        print(f"  {master:<24} {count:6d}")
    print(f"{'hold cells':<28} {sum(hold_cells.values()):10d}")
    print(f"{'hold cell area':<28} {hold_area:10.0f} um2")
    print(f"{'standard cells':<28} {cells:10d}")
    print(f"{'standard-cell area':<28} {cell_area:10.0f} um2   (no fill, decap, tap or macros)")
    print(f"{'hold share':<28} {share:10.2f} %    limit {args.limit:g} %")
    passed = share <= args.limit
    print(f"hold_area: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
