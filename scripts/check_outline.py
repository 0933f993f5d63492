#!/usr/bin/env python3
# ==============================================================================
# check_outline.py  Layout outline: utilization, aspect ratio and pin sides
# ==============================================================================
"""Usage: check_outline.py --settings flow/settings.mk --def LAYOUT.def --lef FILE... [--aspect 1.4] [--tolerance 1]"""

import argparse
import math
import sys

from check_floorplan import (ROW_HEIGHT, SITE_WIDTH, Checker, boxes, check_pins, check_utilization, read_def,
                             read_settings, read_sizes)
from hold_area import NOT_LOGIC, read_masters

ASPECT    = 1.4
TOLERANCE = 1.0


def check_aspect(check, name, width, height, target, tolerance):
    ratio = width / height
    error = 100.0 * abs(ratio - target) / target
    check.judge(f"aspect {name}", error <= tolerance,
                f"{width:.2f} x {height:.2f} um, {ratio:.4f}:1, {error:.2f}% from {target:g}:1, limit {tolerance:g}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--aspect", type=float, default=ASPECT)
    parser.add_argument("--tolerance", type=float, default=TOLERANCE)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    layout = read_def(args.def_file)
    macros, cells = boxes(layout, read_sizes(args.lef))

    # Fill and decap cells come after routing and are no part of the utilization
    classes = {name: master["class"] for name, master in read_masters(args.lef).items()}
    logic = {name: cell for name, cell in cells.items() if classes.get(cell[0]) not in NOT_LOGIC}

    check = Checker()
    core = check_utilization(check, layout, macros, logic, settings)
    die = [value / layout["dbu"] for value in layout["die"]]
    check_aspect(check, "core", core[2] - core[0], core[3] - core[1], args.aspect, args.tolerance)
    check_aspect(check, "die", die[2] - die[0], die[3] - die[1], args.aspect, args.tolerance)
    check_pins(check, layout)

    # Starting utilization: the macros and the cell area at RTL freeze over the core, as the outline was derived
    if "START_UTILIZATION" in settings:
        target = float(settings["START_UTILIZATION"])
        start_cells = float(settings["START_CELL_AREA"])
        macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for _, box, _ in macros.values())
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        share = 100.0 * (macro_area + start_cells) / core_area
        check.judge("start utilization", abs(share - target) <= 0.1,
                    f"({macro_area:.0f} + {start_cells:.0f}) um2 over {core_area:.0f} um2 of core, {share:.2f}%, "
                    f"target {target:g}% within 0.1 points")
    # The derivative's core is the least on the row grid at the aspect ratio that holds the macros and the cell area
    # at RTL freeze at the starting utilization
    if settings.get("FLOORPLAN_STYLE") == "u480":
        macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for _, box, _ in macros.values())
        area = (macro_area + float(settings["START_CELL_AREA"])) / (float(settings["START_UTILIZATION"]) / 100.0)
        rows = round(math.sqrt(area / args.aspect) / ROW_HEIGHT)
        sites = round(args.aspect * rows * ROW_HEIGHT / SITE_WIDTH)
        width, height = core[2] - core[0], core[3] - core[1]
        ok = abs(width - sites * SITE_WIDTH) < 0.01 and abs(height - rows * ROW_HEIGHT) < 0.01
        check.judge("derivation", ok, f"core {width:.2f} x {height:.2f} um, derived {sites} sites x {rows} rows = "
                    f"{sites * SITE_WIDTH:.2f} x {rows * ROW_HEIGHT:.2f} um from {area:.0f} um2")
    print(f"check_outline: {len(cells) - len(logic)} fill and decap cells left out, {check.failures} failed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
