#!/usr/bin/env python3
# ==============================================================================
# unit_area.py  Cell and macro area of a routed netlist by unit
# ==============================================================================
"""Usage: unit_area.py --netlist FILE --liberty FILE... --lef FILE... --groups CLOCKS.log --out FILE

Units are the power census's: an instance's top-level name, the clock tree for clock cells without one, and for
other logic without one the unit of the nearest named cell that it feeds. Spare cells stand apart. Areas are the
LEF sizes of the masters, and hold cells are those of the hold-area check."""

import argparse
import sys
from collections import defaultdict
from pathlib import Path

from hold_area import HOLD_MASTER, HOLD_NAME
from power_census import UNITS, Design, Failure, assign_units, fail, read_groups, read_liberty, read_netlist


def read_sizes(paths):
    sizes, name = {}, None
    for path in paths:
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif words[0] == "SIZE" and name is not None:
                sizes[name] = float(words[1]) * float(words[3])
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return sizes


def tally(args):
    cells = read_liberty(args.liberty)
    ports, instances = read_netlist(args.netlist, cells)
    design = Design(ports, instances, cells)
    groups, _clocks = read_groups(args.groups)
    units, by_fanout = assign_units(design, instances, groups)
    sizes = read_sizes(args.lef)

    missing = sorted({master for master, _pins in instances.values() if master not in sizes})
    if missing:
        fail(f"{len(missing)} masters have no LEF size, {missing[0]} first")

    rows = defaultdict(lambda: [0, 0.0, 0, 0.0, 0, 0.0])
    for name, (master, _pins) in instances.items():
        unit = "spares" if name.startswith("spare_") else units[name]
        row = rows[unit]
        if cells[master].memory:
            row[4] += 1
            row[5] += sizes[master]
            continue
        row[0] += 1
        row[1] += sizes[master]
        if HOLD_NAME.match(name) or HOLD_MASTER.match(master):
            row[2] += 1
            row[3] += sizes[master]

    order = UNITS + ["clock tree", "spares", "other"]
    unknown = sorted(set(rows) - set(order))
    if unknown:
        fail(f"unit {unknown[0]} is not in the table's order")
    lines = [f"# {args.netlist}: {len(instances)} instances, {by_fanout} placed in a unit by fanout",
             f"{'unit':<12} {'cells':>8} {'cell_um2':>12} {'hold':>6} {'hold_um2':>10} {'macros':>6} {'macro_um2':>12}"]
    totals = [0, 0.0, 0, 0.0, 0, 0.0]
    for unit in order:
        row = rows.get(unit, [0, 0.0, 0, 0.0, 0, 0.0])
        lines.append(f"{unit:<12} {row[0]:>8} {row[1]:>12.1f} {row[2]:>6} {row[3]:>10.1f} {row[4]:>6} {row[5]:>12.1f}")
        totals = [total + value for total, value in zip(totals, row)]
    lines.append(f"{'all':<12} {totals[0]:>8} {totals[1]:>12.1f} {totals[2]:>6} {totals[3]:>10.1f} {totals[4]:>6} "
                 f"{totals[5]:>12.1f}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--groups", required=True, help="power/clocks.log of a sign-off power run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        text = tally(args)
    except Failure as error:
        print(f"unit_area: FAIL {error}", file=sys.stderr)
        return 1
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
