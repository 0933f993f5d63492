#!/usr/bin/env python3
# ==============================================================================
# cut_usage.py  Nets that must cross each channel mouth and column cut
# ==============================================================================
"""Usage: cut_usage.py --def LAYOUT.def --lef FILE... --style base|compact|u480 [--pairs N] [--routed]

A net crosses a west mouth when it joins a cell in the channel to a cell west of the channel, and crosses a cut of
the west column when its pins lie on both sides of the cut's height. Cells count at their centres and ports at their
places. Signal and clock nets count; supply and tie nets do not. Tracks are the router grid's on the layers that run
across each boundary, as specification section 11.6 derives them. With --routed, a routed DEF's wires are read
instead, and a net counts at a boundary where one of its wires crosses it, by layer.
"""

import argparse
import re
import sys

from check_floorplan import boxes, eco_regions, read_def, read_settings, read_sizes

# Tracks per um across a west mouth (Metal3 and Metal5) and down the west column (Metal2 and Metal4)
ACROSS_MOUTH  = 4.25
DOWN_COLUMN   = 3.44
# Down the corridor, which holds no cells, so Metal2 keeps its whole pitch
IN_CORRIDOR   = 4.17
# Metal2 and Metal4 tracks taken by the grid's via stacks under one TopMetal1 pair
VIA_STACK_PAIR = 18
TIE = re.compile(r"^sg13g2_tie")


WIRE = re.compile(r"(?:\+ ROUTED|NEW)\s+(\w+)\s+\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)\s*"
                  r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)")


def routed_wires(path, dbu):
    """Signal wires of a routed DEF as (net, layer, x0, y0, x1, y1) in um."""
    wires = []
    net = None
    inside = False
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("NETS "):
                inside = True
                continue
            if text.startswith("END NETS"):
                break
            if not inside:
                continue
            if text.startswith("- "):
                net = text.split()[1]
                continue
            found = WIRE.match(text)
            if found:
                layer, x0, y0, x1, y1 = found.groups()
                x0, y0 = int(x0), int(y0)
                x1 = x0 if x1 == "*" else int(x1)
                y1 = y0 if y1 == "*" else int(y1)
                wires.append((net, layer, x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu))
    if not wires:
        raise SystemExit(f"cut_usage: {path} holds no routed wires")
    return wires


def crossing(wires, across_y, low, high):
    """Nets by layer whose wires cross a line: horizontal at y = across_y when across_y is set, else vertical at x."""
    nets = {}
    for net, layer, x0, y0, x1, y1 in wires:
        if across_y is not None and x0 == x1 and low[0] <= x0 < high[0] and min(y0, y1) < across_y < max(y0, y1):
            nets.setdefault(layer, set()).add(net)
        if across_y is None and y0 == y1 and low[1] <= y0 < high[1] and min(x0, x1) < low[0] < max(x0, x1):
            nets.setdefault(layer, set()).add(net)
    every = set().union(*nets.values()) if nets else set()
    return len(every), ", ".join(f"{layer} {len(names)}" for layer, names in sorted(nets.items()))


def report_routed(path, dbu, regions, west_x, core, tracks, corridor_tracks):
    wires = routed_wires(path, dbu)
    print(f"cut_usage: {len(wires)} routed wire segments of {path}")
    print(f"{'boundary':<28} {'tracks':>7} {'nets':>6} {'use':>6}  by layer")
    for name in ("S1", "S2", "S3"):
        left, bottom, right, top = regions[name][0]
        count, layers = crossing(wires, None, (west_x + 0.01, bottom), (right, top))
        mouth = ACROSS_MOUTH * (top - bottom - 10.0)
        print(f"{name + ' west mouth':<28} {mouth:7.0f} {count:6d} {100 * count / mouth:5.0f}%  {layers}")
    corridor = regions["corridor"][0]
    r_low, r_high = min(box[1] for box in regions["corridor"]), max(box[3] for box in regions["corridor"])
    for box in regions["corridor"]:
        for y in (box[1] + (box[3] - box[1]) / 4, box[1] + 3 * (box[3] - box[1]) / 4):
            count, layers = crossing(wires, y, (corridor[0], 0), (corridor[2], 0))
            print(f"{f'corridor at y {y - core[1]:.1f}':<28} {corridor_tracks:7.0f} {count:6d} "
                  f"{100 * count / corridor_tracks:5.0f}%  {layers}")
            count, layers = crossing(wires, y, (core[0], 0), (west_x, 0))
            print(f"{f'column at y {y - core[1]:.1f}':<28} {tracks:7.0f} {count:6d} "
                  f"{100 * count / tracks:5.0f}%  {layers}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--style", choices=["base", "compact", "u480"], required=True)
    parser.add_argument("--pairs", type=int, default=3, help="TopMetal1 pairs over the west column")
    parser.add_argument("--routed", action="store_true", help="count the routed wires across each boundary")
    args = parser.parse_args()

    layout = read_def(args.def_file)
    macros, cells = boxes(layout, read_sizes(args.lef))
    dbu = layout["dbu"]
    die = [value / dbu for value in layout["die"]]
    rows = layout["rows"]
    core = (min(int(row[3]) for row in rows) / dbu, min(int(row[4]) for row in rows) / dbu,
            max(int(row[3]) + int(row[7]) * int(row[11]) for row in rows) / dbu,
            max(int(row[4]) for row in rows) / dbu + 3.78)
    regions = eco_regions(macros, core, args.style)
    west_x = regions["S1"][0][0]

    if args.routed:
        if args.style not in ("compact", "u480"):
            raise SystemExit("cut_usage: --routed counts the compact and derivative floorplans' boundaries only")
        corridor = regions["corridor"][0]
        report_routed(args.def_file, dbu, regions, west_x, core,
                      DOWN_COLUMN * (west_x - core[0]) - VIA_STACK_PAIR * args.pairs,
                      IN_CORRIDOR * (corridor[2] - corridor[0]) - VIA_STACK_PAIR)
        return

    places = {name: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for name, (_, box, _) in cells.items()}
    # A bank's pins lie along its south edge, which faces up when the bank is mirrored
    places.update({name: ((box[0] + box[2]) / 2, box[3] if orient == "FS" else box[1])
                   for name, (_, box, orient) in macros.items()})
    ties = {name for name, (master, _, _) in cells.items() if TIE.match(master)}
    nets = []
    for net, connections in layout["nets"].items():
        if net in ("VDD", "VSS") or any(inst in ties for inst, _ in connections):
            continue
        points = []
        for inst, pin in connections:
            if inst == "PIN":
                place = layout["pins"].get(pin, ([], None))[1]
                if place:
                    points.append((place[0] / dbu, place[1] / dbu))
            elif inst in places:
                points.append(places[inst])
        if len(points) > 1:
            nets.append(points)

    print(f"cut_usage: {len(nets)} nets of {args.def_file}")
    print(f"{'boundary':<28} {'open um':>8} {'tracks':>7} {'nets':>6} {'use':>6}")

    # West mouths: channel cells joined to cells west of the channel
    for name in ("S1", "S2", "S3"):
        left, bottom, right, top = regions[name][0]
        inside = lambda point: point[0] >= left and bottom <= point[1] < top
        count = sum(1 for points in nets if any(map(inside, points)) and any(point[0] < west_x for point in points))
        height = top - bottom - 10.0
        tracks = ACROSS_MOUTH * height
        print(f"{name + ' west mouth':<28} {height:8.1f} {tracks:7.0f} {count:6d} {100 * count / tracks:5.0f}%")

    # West column cuts at the macro rows' edges: nets with pins both above and below the cut
    if args.style in ("compact", "u480"):
        heights = sorted({round(box[1], 2) for _, box, _ in macros.values() if box[0] <= west_x + 1.0} |
                         {round(box[3], 2) for _, box, _ in macros.values() if box[0] <= west_x + 1.0})
        # A net across a cut may run in the column or in the corridor beside it, whose one TopMetal1 pair closes
        # its own via stacks
        tracks = DOWN_COLUMN * (west_x - core[0]) - VIA_STACK_PAIR * args.pairs
        corridor = regions["corridor"][0]
        corridor_tracks = IN_CORRIDOR * (corridor[2] - corridor[0]) - VIA_STACK_PAIR
        print(f"{'corridor':<28} {corridor[2] - corridor[0]:8.1f} {corridor_tracks:7.0f}")
        for cut in heights:
            count = sum(1 for points in nets if min(p[1] for p in points) < cut < max(p[1] for p in points))
            print(f"{f'column at y {cut - core[1]:.1f}':<28} {west_x - core[0]:8.1f} {tracks:7.0f} {count:6d} "
                  f"{100 * count / tracks:5.0f}%, {100 * count / (tracks + corridor_tracks):3.0f}% with the corridor")


if __name__ == "__main__":
    main()
