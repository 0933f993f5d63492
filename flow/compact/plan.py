#!/usr/bin/env python3
# ==============================================================================
# plan.py  Planned figures of the compact floorplan
# ==============================================================================
"""Usage: plan.py [--settings FILE ...]

Settings files are read in order, each over the last, as compact.mk merges them. Without --settings the base's and
then the compact's are read.
"""

import argparse
import math
import re

SITE, ROW = 0.48, 3.78
WIDE = (784.48, 118.78)
NARROW = (416.64, 118.78)
MACRO_AREA = 10 * WIDE[0] * WIDE[1] + NARROW[0] * NARROW[1]
FREEZE_CELLS = 530313.0
BASE_DIE = 2979319.0

# Cell area of the base by region, routed layout of run r13 (make check-free-sites): used share of open sites times
# 1.8144 um2, repair and spare cells included, fill taken as free
BASE_USED = {"S1": 152.6e3, "S2": 171.3e3, "S3": 96.7e3, "west column": 143.3e3, "south band": 44.7e3}

# Router tracks per um, rounded as scripts/cut_usage.py takes them
PITCH_H, PITCH_V = 0.42, 0.48
STRIPE_PITCH = 20 * ROW
METAL5_STRIPE = 1.6
# Metal2 and Metal4 tracks that the via stacks under one TopMetal1 pair close
VIA_STACK_PAIR = 18

# Signals of one channel through its west mouth when all four slices leave there. Each slice sends its partial
# maximum (16), field (2) and sum (18), compares (4) and neighbour (16); the channel's OAM read register sends 32.
# The channel takes the power sample (22), loads (2), alpha (3), its dither state (32), bank controls and write data
# (50), compare load (1), threshold (20), first lane (5) and word select (1), each slice's bank enable and OAM
# capture, and about 6 scan and reset nets.
SLICE_OUT = 16 + 2 + 18 + 4 + 16
CHANNEL_IN = 22 + 2 + 3 + 32 + 50 + 1 + 20 + 5 + 1
MOUTH_SIGNALS = 4 * SLICE_OUT + 32 + CHANNEL_IN + 4 * 2 + 6
# Channel S3: the loop's inputs from the column (window 10, peak and noise 32, path result 9), scan and reset
S3_SIGNALS = 10 + 32 + 9 + 6
# Corridor: the OAM unit's requests and write data to the profile (50), the done bit, each channel's read register
# above the segment (32) and the clock spine
OAM_REQUEST = 1 + 1 + 3 + 8 + 1 + 32 + 4

# IR estimate from the base: power and static drop at sign-off (run r13), TopMetal1 pairs and core height
POWER_MW, SUPPLY_V, BASE_DROP, BASE_PAIRS, BASE_CORE_H = 21.43, 1.2, 0.091, 26, 1440.18


def snap(value, pitch):
    return math.floor(value / pitch + 1e-6) * pitch


def read_settings(paths):
    values = {}
    for path in paths:
        for line in open(path):
            found = re.match(r"\s*export\s+(\w+)\s*:=\s*(.*?)\s*$", line)
            if found:
                values[found.group(1)] = found.group(2)
    return values


def grid_counts(width, height, bound):
    best = None
    for ny in range(1, 21):
        left = bound - height / (2.0 * ny)
        if left <= 0:
            continue
        nx = max(1, math.ceil(width / (2.0 * left)))
        if best is None or nx * ny < best[0] * best[1]:
            best = (nx, ny)
    return best


def subtract(spans, cuts):
    for cut_left, cut_right in cuts:
        kept = []
        for left, right in spans:
            if left < cut_left:
                kept.append((left, min(right, cut_left)))
            if right > cut_right:
                kept.append((max(left, cut_right), right))
        spans = kept
    return spans


def length(spans):
    return sum(right - left for left, right in spans)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", nargs="+", default=["flow/settings.mk", "flow/compact/settings.mk"])
    args = parser.parse_args()
    s = read_settings(args.settings)
    num = lambda key: float(s[key])

    # ------------------------------------------------------------------------------
    # Outline
    # ------------------------------------------------------------------------------

    core_w, core_h = snap(num("CORE_WIDTH"), SITE), snap(num("CORE_HEIGHT"), ROW)
    mx, my = math.ceil(num("CORE_MARGIN") / SITE) * SITE, math.ceil(num("CORE_MARGIN") / ROW) * ROW
    die_w, die_h = core_w + 2 * mx, core_h + 2 * my
    util = 100.0 * (MACRO_AREA + FREEZE_CELLS) / (core_w * core_h)
    print("Outline")
    print(f"  core {core_w:.2f} x {core_h:.2f} um = {core_w * core_h:,.0f} um2, {round(core_w / SITE)} sites x "
          f"{round(core_h / ROW)} rows, ratio {core_w / core_h:.4f}, utilization {util:.2f}%")
    print(f"  die  {die_w:.2f} x {die_h:.2f} um = {die_w * die_h:,.0f} um2, ratio {die_w / die_h:.4f}, "
          f"{100 * (1 - die_w * die_h / BASE_DIE):.1f}% less than the base's")

    # ------------------------------------------------------------------------------
    # Macro rows
    # ------------------------------------------------------------------------------

    halo, gap, corridor = num("MACRO_HALO"), num("ROW_GAP"), num("CORRIDOR_WIDTH")
    east_x = snap(core_w - WIDE[0], SITE)
    west_x = snap(east_x - corridor - WIDE[0], SITE)
    log_x = snap(core_w - NARROW[0], SITE)
    corridor_left, corridor_right = west_x + WIDE[0], east_x
    corridor_x = (corridor_left + corridor_right) / 2

    def row_below(top, space):
        return snap(top - space - WIDE[1], ROW)

    y = {"R1": row_below(core_h, 0.0)}
    y["R2"] = row_below(y["R1"], num("CHANNEL_S1"))
    y["R3"] = row_below(y["R2"], gap)
    y["R4"] = row_below(y["R3"], num("CHANNEL_S2"))
    y["R5"] = row_below(y["R4"], gap)
    y["R6"] = 0.0
    top = {row: value + WIDE[1] for row, value in y.items()}
    orient = {"R1": "N", "R2": "FS", "R3": "N", "R4": "FS", "R5": "N", "R6": "FS"}
    print("Macro rows (um from the core's south-west corner)")
    print(f"  west banks x {west_x:.2f}, east banks x {east_x:.2f}, log bank x {log_x:.2f}")
    print(f"  corridor x {corridor_left:.2f} to {corridor_right:.2f}, {corridor_right - corridor_left:.2f} wide, "
          f"centre {corridor_x:.2f}; west column {west_x:.2f} wide")
    for row in ["R1", "R2", "R3", "R4", "R5", "R6"]:
        print(f"  {row} y {y[row]:8.2f} to {top[row]:8.2f}  {orient[row]}")
    s1 = y["R1"] - top["R2"]
    s2 = y["R3"] - top["R4"]
    s3 = y["R5"] - top["R6"]
    print(f"  S1 {s1:.2f}, S2 {s2:.2f}, S3 {s3:.2f}, row gaps {y['R2'] - top['R3']:.2f} and "
          f"{y['R4'] - top['R5']:.2f}, north margin {core_h - top['R1']:.2f}")

    # ------------------------------------------------------------------------------
    # Anchors
    # ------------------------------------------------------------------------------

    anchor_east = west_x - halo - num("ANCHOR_LANE")
    anchor_west = anchor_east - num("ANCHOR_WIDTH")
    # The channel anchors are centred on the corridor's setting, not on its width on the site grid
    middle = corridor_left + corridor / 2
    reach = num("CHANNEL_ANCHOR_WIDTH")
    print("Anchors of the first placement")
    print(f"  u_peak        x {anchor_west:.2f} to {anchor_east:.2f}, y {y['R3']:.2f} to {top['R2']:.2f}")
    print(f"  u_first_path  x {anchor_west:.2f} to {anchor_east:.2f}, y {top['R4']:.2f} to {y['R3']:.2f}")
    print(f"  channel 0     x {middle - reach:.2f} to {middle + reach:.2f}, y {top['R2'] + halo:.2f} to "
          f"{y['R1'] - halo:.2f}")
    print(f"  channel 1     x {middle - reach:.2f} to {middle + reach:.2f}, y {top['R4'] + halo:.2f} to "
          f"{y['R3'] - halo:.2f}")

    # ------------------------------------------------------------------------------
    # Capacity
    # ------------------------------------------------------------------------------

    # Open sites as the floorplan check counts them: rows cut by the macros' halos, less the corridor's blockage
    # The row cutter also drops the one row left between the halos of two rows standing back to back, so each such
    # pair cuts the rows as one box
    macros = [(x, low, x + WIDE[0], high) for low, high in [(y["R1"], top["R1"]), (y["R3"], top["R2"]),
                                                          (y["R5"], top["R4"])] for x in (west_x, east_x)]
    macros.append((log_x, 0.0, core_w, NARROW[1]))
    segments = [(y["R1"], top["R1"]), (y["R3"], top["R2"]), (y["R5"], top["R4"])]
    mouth = num("CORRIDOR_MOUTH")
    blockages = []
    for bottom, upper in segments:
        blockages.append((corridor_left, bottom, corridor_right, upper))
        if bottom - mouth >= 0.0:
            blockages.append((corridor_left - mouth, bottom - mouth, corridor_right + mouth, bottom))
        if upper + mouth <= core_h:
            blockages.append((corridor_left - mouth, upper, corridor_right + mouth, upper + mouth))

    rows = []
    for index in range(round(core_h / ROW)):
        bottom = index * ROW
        spans = [(0.0, core_w)]
        for left, low, right, high in macros:
            if bottom < high + halo - 1e-6 and bottom + ROW > low - halo + 1e-6:
                first = math.floor((left - halo) / SITE + 1e-6) * SITE
                last = math.ceil((right + halo) / SITE - 1e-6) * SITE
                spans = subtract(spans, [(first, last)])
        rows.append((bottom + ROW / 2, spans))

    regions = {
        "S1": (west_x, top["R2"], core_w, y["R1"]),
        "S2": (west_x, top["R4"], core_w, y["R3"]),
        "S3": (west_x, top["R6"], core_w, y["R5"]),
        "west column": (0.0, top["R6"], west_x, core_h),
        "south band": (0.0, 0.0, log_x, top["R6"]),
    }

    def open_area(box):
        left, low, right, high = box
        area = 0.0
        for middle, spans in rows:
            if not low <= middle < high:
                continue
            clipped = [(max(a, left), min(b, right)) for a, b in spans if min(b, right) > max(a, left)]
            cuts = [(cut[0], cut[2]) for cut in blockages if cut[1] <= middle < cut[3]]
            area += length(subtract(clipped, cuts)) * ROW
        return area

    print("Capacity (open area of the rows less halos and blockage; cells of the routed base, run r13)")
    opened = {name: open_area(box) for name, box in regions.items()}
    for name, box in regions.items():
        left, low, right, high = box
        used = BASE_USED[name]
        print(f"  {name:<12} x {left:7.2f} to {right:7.2f}, y {low:7.2f} to {high:7.2f}  open {opened[name]:9,.0f} um2  "
              f"cells {used:9,.0f} um2  {100 * used / opened[name]:5.1f}%")
    total_open, total_used = sum(opened.values()), sum(BASE_USED.values())
    print(f"  {'total':<12} open {total_open:,.0f} um2, cells {total_used:,.0f} um2, {100 * total_used / total_open:.1f}%")
    joined = ["S3", "south band", "west column"]
    print(f"  S3, south band and west column together "
          f"{100 * sum(BASE_USED[name] for name in joined) / sum(opened[name] for name in joined):.1f}%")

    # ------------------------------------------------------------------------------
    # Tracks
    # ------------------------------------------------------------------------------

    metal3 = (1.0 / PITCH_H) * (1.0 - num("ROUTE_ADJUST_METAL3"))
    stripe_tracks = 2 * math.ceil((METAL5_STRIPE + 2 * PITCH_H) / PITCH_H)
    metal5 = (1.0 / PITCH_H) * (1.0 - num("ROUTE_ADJUST_UPPER")) * (1.0 - stripe_tracks * PITCH_H / STRIPE_PITCH)
    metal2_cells = (1.0 / PITCH_V) * (1.0 - num("ROUTE_ADJUST_METAL2"))
    metal2_open = 1.0 / PITCH_V
    metal4 = (1.0 / PITCH_V) * (1.0 - num("ROUTE_ADJUST_UPPER"))
    across = round(metal3 + metal5, 2)
    down_column = round(metal2_cells + metal4, 2)
    down_corridor = round(metal2_open + metal4, 2)
    print(f"Tracks per um: across a west mouth {metal3:.2f} (Metal3) + {metal5:.2f} (Metal5) = {across:.2f}; "
          f"down the column {metal2_cells:.2f} (Metal2) + {metal4:.2f} (Metal4) = {down_column:.2f}; "
          f"down the corridor {metal2_open:.2f} + {metal4:.2f} = {down_corridor:.2f}")

    # TopMetal1 pairs: one centred on the corridor, the rest at the stripe pitch
    top_width, top_gap = 2.2, 4.0
    first_stripe = math.fmod(corridor_x - (top_width + top_gap) / 2, STRIPE_PITCH)
    pairs = [first_stripe + index * STRIPE_PITCH for index in range(40)
             if first_stripe + index * STRIPE_PITCH + top_width + top_gap + top_width / 2 <= core_w]
    column_pairs = sum(1 for x in pairs if x < west_x)

    column_tracks = round(down_column * west_x) - VIA_STACK_PAIR * column_pairs
    corridor_tracks = round(down_corridor * (corridor_right - corridor_left)) - VIA_STACK_PAIR
    print(f"  {'boundary':<26} {'open um':>8} {'tracks':>7} {'signals':>8} {'use':>5}")
    for name, height, signals in [("S1 west mouth", s1, MOUTH_SIGNALS), ("S2 west mouth", s2, MOUTH_SIGNALS),
                                  ("S3 west mouth", s3, S3_SIGNALS)]:
        tracks = round(across * (height - 2 * halo))
        print(f"  {name:<26} {height - 2 * halo:8.1f} {tracks:7d} {signals:8d} {100 * signals / tracks:4.0f}%")
    for name, signals in [("corridor beside R2 and R3", OAM_REQUEST + 1 + 32 + 1),
                          ("corridor beside R4 and R5", OAM_REQUEST + 1 + 2 * 32 + 1)]:
        print(f"  {name:<26} {corridor_right - corridor_left:8.1f} {corridor_tracks:7d} {signals:8d} "
              f"{100 * signals / corridor_tracks:4.0f}%")
    print(f"  {'west column, each cut':<26} {west_x:8.1f} {column_tracks:7d}   (less {column_pairs} TopMetal1 pairs' "
          f"via stacks), {column_tracks + corridor_tracks} with the corridor beside it")

    # ------------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------------

    print("Pins")
    print(f"  west  s_est_*  y {20.0:.2f} to {top['R4']:.2f}")
    print(f"  east  m_cmd_*  y {top['R6'] + halo:.2f} to {y['R5'] - halo:.2f}")
    print(f"  south others   x {20.0:.2f} to {log_x - halo - 20.0:.2f}; core_clk x {corridor_x:.2f}")

    # ------------------------------------------------------------------------------
    # Power grid
    # ------------------------------------------------------------------------------

    # Each TopMetal1 stripe feeds its share of the current along its length, so the drop scales with both
    current = POWER_MW / SUPPLY_V
    scale = (BASE_PAIRS / len(pairs)) * (core_h / BASE_CORE_H)
    print("Power grid")
    print(f"  TopMetal1 pairs every {STRIPE_PITCH:.1f} um from x {first_stripe:.2f}: {len(pairs)}, {column_pairs} over "
          f"the west column; Metal5 stripes every {STRIPE_PITCH:.1f} um")
    print(f"  IR estimate: {current:.1f} mA over {len(pairs)} pairs of {core_h:.0f} um against the base's "
          f"{BASE_PAIRS} of {BASE_CORE_H:.0f} um, drop {BASE_DROP:.3f}% x {scale:.2f} = {BASE_DROP * scale:.3f}%")

    # ------------------------------------------------------------------------------
    # Clock
    # ------------------------------------------------------------------------------

    root_y = 5.0
    level = {"south": top["R6"] / 2, "S3": (top["R6"] + y["R5"]) / 2, "S2": (top["R4"] + y["R3"]) / 2,
             "S1": (top["R2"] + y["R1"]) / 2}
    bound = {"S1": (y["R2"] + top["R3"]) / 2, "S2": (y["R4"] + top["R5"]) / 2, "S3": top["R6"]}
    tap_offset = 12.0
    farthest = (corridor_x - tap_offset) + (core_h - level["S1"])
    print("Clock")
    print(f"  root at x {corridor_x:.2f}, y {root_y:.1f}; taps {tap_offset:.0f} um either side of the corridor at y "
          + ", ".join(f"{level[name]:.2f} ({name})" for name in ["south", "S3", "S2", "S1"]))
    print(f"  sinks join S1 from y {bound['S1']:.2f}, S2 from {bound['S2']:.2f}, S3 from {bound['S3']:.2f}, "
          f"the south band below")
    print(f"  spine {level['S1'] - root_y:.0f} um from the root to the S1 taps; farthest column sink about "
          f"{farthest:.0f} um from its tap")

    # ------------------------------------------------------------------------------
    # Spare grid
    # ------------------------------------------------------------------------------

    spare_bound = num("SPARE_DISTANCE") - 10.0
    spare_regions = {
        "S1": (core_w - west_x, s1),
        "S2": (core_w - west_x, s2),
        "S3": (core_w - west_x, s3),
        "west column": (west_x, core_h - top["R6"]),
        "south band": (log_x, top["R6"]),
    }
    print(f"Spare grid (bound {spare_bound:.0f} um for the grid, {num('SPARE_DISTANCE'):.0f} um in all)")
    total = 0
    for name, (width, height) in spare_regions.items():
        nx, ny = grid_counts(width, height, spare_bound)
        reach = width / (2 * nx) + height / (2 * ny)
        total += nx * ny
        print(f"  {name:<12} {width:8.2f} x {height:7.2f}  grid {nx} x {ny}  reach {reach:5.1f} um  groups {nx * ny}")
    print(f"  total {total} groups on core_clk, {total * 17} cells, before the axil_clk groups")


if __name__ == "__main__":
    main()
