#!/usr/bin/env python3
# ==============================================================================
# unit_regions.py  Registers of each unit by floorplan region
# ==============================================================================
"""Usage: unit_regions.py --def PLACED.def --lef FILE... --style base|compact|u480

Counts the scan registers of each unit by the floorplan region that holds their centres, with the regions that the
floorplan check uses. Spare registers are left out."""

import argparse
import re
from collections import Counter, defaultdict

from check_floorplan import SPARE_NAME, boxes, centre, eco_regions, read_def, read_sizes

# Units in the order of the data flow, each by the first pattern that its register names match
UNITS = [
    ("est_rx",                 r"u_est_rx\."),
    ("combiner",               r"u_combiner\."),
    ("slice 0",                r"u_profile\.g_slice\[0\]\."),
    ("slice 1",                r"u_profile\.g_slice\[1\]\."),
    ("slice 2",                r"u_profile\.g_slice\[2\]\."),
    ("slice 3",                r"u_profile\.g_slice\[3\]\."),
    ("slice 4",                r"u_profile\.g_slice\[4\]\."),
    ("slice 5",                r"u_profile\.g_slice\[5\]\."),
    ("slice 6",                r"u_profile\.g_slice\[6\]\."),
    ("slice 7",                r"u_profile\.g_slice\[7\]\."),
    ("channel read registers", r"u_profile\.g_channel\["),
    ("rest of profile",        r"u_profile\."),
    ("peak",                   r"u_peak\."),
    ("first path",             r"u_first_path\."),
    ("loop",                   r"u_loop\."),
    ("cmd_tx",                 r"u_cmd_tx\."),
    ("oam",                    r"u_oam\."),
    ("axil",                   r"u_axil\."),
    ("reset synchronizers",    r"u_(core|axil)_reset_sync\."),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--style", choices=["base", "compact", "u480"], required=True)
    args = parser.parse_args()

    layout = read_def(args.def_file)
    macros, cells = boxes(layout, read_sizes(args.lef))
    dbu = layout["dbu"]
    rows = layout["rows"]
    core = (min(int(row[3]) for row in rows) / dbu, min(int(row[4]) for row in rows) / dbu,
            max(int(row[3]) + int(row[7]) * int(row[11]) for row in rows) / dbu,
            max(int(row[4]) for row in rows) / dbu + 3.78)
    regions = eco_regions(macros, core, args.style)

    counts = defaultdict(Counter)
    unmatched = []
    for name, (master, box, _) in cells.items():
        if not master.startswith("sg13g2_sdf") or SPARE_NAME.match(name):
            continue
        unit = next((unit for unit, pattern in UNITS if re.match(pattern, name)), None)
        if unit is None:
            unmatched.append(name)
            continue
        x, y = centre(box)
        region = next((region for region, parts in regions.items()
                       if any(part[0] <= x < part[2] and part[1] <= y < part[3] for part in parts)), "outside")
        counts[unit][region] += 1

    print(f"unit_regions: scan registers of {args.def_file} by region")
    for unit, _ in UNITS:
        by_region = ", ".join(f"{region} {count}" for region, count in counts[unit].most_common())
        print(f"{unit:<24} {sum(counts[unit].values()):5d}  {by_region}")
    if unmatched:
        raise SystemExit(f"unit_regions: {len(unmatched)} registers match no unit, such as {unmatched[:3]}")


if __name__ == "__main__":
    main()
