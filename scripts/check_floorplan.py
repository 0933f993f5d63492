#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py  Placed layout against floorplan and scan targets
# ==============================================================================
"""Usage: check_floorplan.py --settings flow/settings.mk --pdn flow/pdn.tcl --def PLACED.def --lef FILE..."""

import argparse
import math
import re
import sys
from collections import defaultdict

WEST_PORTS  = re.compile(r"s_est_")
EAST_PORTS  = re.compile(r"m_cmd_")
SUPPLY_PINS = {"VDD", "VSS"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
MIN_CHANNEL = 100.0
SPARE_NAME = re.compile(r"spare_(\w+?)_(\d+)_(\w+)$")
SPARE_GROUP = {
    "reg": "sg13g2_sdfrbpq_1", "mux": "sg13g2_mux2_1", "inv0": "sg13g2_inv_1", "inv1": "sg13g2_inv_1",
    "nand0": "sg13g2_nand2_1", "nand1": "sg13g2_nand2_1", "nor0": "sg13g2_nor2_1", "nor1": "sg13g2_nor2_1",
    "aoi": "sg13g2_a21oi_1", "oai": "sg13g2_o21ai_1", "xor": "sg13g2_xor2_1", "buf": "sg13g2_buf_2",
    "diode": "sg13g2_antennanp", "tie_hi": "sg13g2_tiehi", "tie_lo0": "sg13g2_tielo", "tie_lo1": "sg13g2_tielo",
    "tie_lo2": "sg13g2_tielo",
}
SPARE_CLOCKS = {"core_clk", "axil_clk"}
SPARE_INPUTS = {"sg13g2_mux2_1": 3, "sg13g2_inv_1": 1, "sg13g2_nand2_1": 2, "sg13g2_nor2_1": 2, "sg13g2_a21oi_1": 3,
                "sg13g2_o21ai_1": 3, "sg13g2_xor2_1": 2, "sg13g2_buf_2": 1}
ROW_HEIGHT = 3.78
SITE_WIDTH = 0.48
# Tracks down the west column after the router's adjustments (Metal2 and Metal4, specification section 11.6), and the
# Metal2 and Metal4 tracks that the via stacks under one TopMetal1 pair close, one pair every 20 rows
COLUMN_TRACKS = 3.44
VIA_STACK_PAIR = 18
STRIPE_PITCH = 20 * ROW_HEIGHT


def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*export\s+(\w+)\s*:?=\s*(.*?)\s*(#.*)?$", line)
        if found:
            settings[found[1]] = found[2]
    return settings


def read_sizes(paths):
    sizes, macro = {}, None
    for path in paths:
        for line in open(path, errors="replace"):
            if found := re.match(r"\s*MACRO\s+(\S+)", line):
                macro = found[1]
            elif macro and (found := re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)):
                sizes[macro] = (float(found[1]), float(found[2]))
            elif macro and (found := re.match(r"\s*CLASS\s+(\w+)", line)):
                sizes.setdefault(macro + ":class", found[1])
    return sizes


def read_def(path):
    layout = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "rows": [], "blockages": []}
    section, statement = None, ""
    for line in open(path):
        head = line.split()
        if not head:
            continue
        if head[0] == "END" and len(head) > 1 and head[1] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = None
            continue
        if head[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section, statement = head[0], ""
            continue
        if section is None:
            if head[0] == "UNITS":
                layout["dbu"] = float(head[3])
            elif head[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                layout["die"] = numbers
            elif head[0] == "ROW":
                layout["rows"].append(head)
            elif head[:3] == ["-", "PLACEMENT", "RECT"]:
                layout["blockages"].append([int(value) for value in re.findall(r"-?\d+", line)])
            continue
        if section == "SPECIALNETS":
            layout["special_layers"].update(re.findall(r"\b(Metal\d|TopMetal\d)\b", line))
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        text, statement = statement.strip(), ""
        if section == "COMPONENTS":
            found = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if found:
                name = found[1].replace("\\", "")
                layout["components"][name] = (found[2], int(found[4]), int(found[5]), found[6])
        elif section == "PINS":
            name = re.match(r"- (\S+)", text)[1].replace("\\", "")
            layers = re.findall(r"\+ LAYER (\S+)", text)
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            layout["pins"][name] = (layers, (int(placed[1]), int(placed[2])) if placed else None)
        elif section == "NETS":
            found = re.match(r"- (\S+)(.*)", text)
            name = found[1].replace("\\", "")
            # Connections stand ahead of the first option; routed points follow it
            head = found[2].split(" + ")[0]
            connections = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
            layout["nets"][name] = connections
    return layout


class Checker:
    def __init__(self):
        self.failures = 0

    def judge(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name:<12} {detail}")
        self.failures += 0 if ok else 1


def boxes(layout, sizes):
    dbu = layout["dbu"]
    macros, cells = {}, {}
    for name, (master, x, y, orient) in layout["components"].items():
        if master not in sizes:
            raise SystemExit(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x / dbu, y / dbu, x / dbu + width, y / dbu + height)
        (macros if sizes.get(master + ":class") == "BLOCK" else cells)[name] = (master, box, orient)
    return macros, cells


def check_utilization(check, layout, macros, cells, settings):
    dbu = layout["dbu"]
    rows = layout["rows"]
    left = min(int(row[3]) for row in rows) / dbu
    bottom = min(int(row[4]) for row in rows) / dbu
    right = max(int(row[3]) + int(row[7]) * int(row[11]) for row in rows) / dbu
    top = max(int(row[4]) for row in rows) / dbu + ROW_HEIGHT
    core = (right - left) * (top - bottom)
    used = sum((box[2] - box[0]) * (box[3] - box[1]) for _, box, _ in list(macros.values()) + list(cells.values()))
    share = 100.0 * used / core
    low, high = float(settings["UTILIZATION_MIN"]), float(settings["UTILIZATION_MAX"])
    check.judge("utilization", low <= share <= high, f"{share:.1f}% of {core:.0f} um2, window {low:g} to {high:g}%")
    return (left, bottom, right, top)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_keepouts(check, macros, cells, settings):
    halo = float(settings["MACRO_HALO"]) - 0.01
    intruders = []
    for name, (_, box, _) in macros.items():
        zone = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        intruders += [(cell, name) for cell, (_, cell_box, _) in cells.items() if overlaps(zone, cell_box)]
    check.judge("keepouts", not intruders, f"{len(intruders)} cells inside a macro halo {intruders[:3]}")


def check_orientation(check, macros, core):
    wrong, blind = [], []
    for name, (_, box, orient) in macros.items():
        if orient not in ("N", "FS"):
            wrong.append(f"{name} {orient}")
            continue
        # Pins on the master's south edge: N faces down, FS faces up
        if orient == "N":
            front = (box[0], box[1] - MIN_CHANNEL, box[2], box[1])
        else:
            front = (box[0], box[3], box[2], box[3] + MIN_CHANNEL)
        inside = front[1] >= core[1] - 0.01 and front[3] <= core[3] + 0.01
        blocked = [other for other, (_, other_box, _) in macros.items() if other != name and overlaps(front, other_box)]
        if not inside or blocked:
            blind.append(name)
    check.judge("orientation", not wrong and not blind and len(macros) == 11,
                f"{len(macros)} macros, not N or FS: {wrong[:3]}, pin edge not facing a channel: {blind[:3]}")


def check_pins(check, layout):
    dbu = layout["dbu"]
    die = [value / dbu for value in layout["die"]]
    misplaced = []
    for name, (layers, place) in layout["pins"].items():
        if name in SUPPLY_PINS:
            continue
        if place is None:
            misplaced.append(f"{name} unplaced")
            continue
        x, y = place[0] / dbu, place[1] / dbu
        edge = "west" if x <= die[0] + 1 else "east" if x >= die[2] - 1 else "south" if y <= die[1] + 1 else "north"
        wanted = "west" if WEST_PORTS.match(name) else "east" if EAST_PORTS.match(name) else "south"
        if edge != wanted:
            misplaced.append(f"{name} on {edge}")
    check.judge("pins", not misplaced, f"{len(layout['pins'])} ports, off their edge: {misplaced[:4]}")


def check_layers(check, layout, settings, pdn_text):
    top = settings.get("MAX_ROUTING_LAYER", "")
    high_pins = [name for name, (layers, _) in layout["pins"].items()
                 if name not in SUPPLY_PINS and any(layer not in SIGNAL_LAYERS for layer in layers)]
    grid_top_metal2 = re.search(r"^\s*[^#\n]*\bTopMetal2\b", pdn_text, re.MULTILINE)
    missing = sorted(GRID_LAYERS - layout["special_layers"])
    supply_layers = sorted({layer for name in SUPPLY_PINS for layer in layout["pins"].get(name, ([], None))[0]})
    ok = (top in SIGNAL_LAYERS and not high_pins and "TopMetal2" not in layout["special_layers"] and not grid_top_metal2
          and not missing and supply_layers == ["TopMetal1"])
    check.judge("layers", ok, f"signal layers up to {top}, signal pins above Metal5: {high_pins[:3]}, "
                f"grid layers {sorted(layout['special_layers'])}, missing {missing}, supply pins on {supply_layers}")


def check_scan(check, layout, settings):
    masters = {name: master for name, (master, _, _, _) in layout["components"].items()}
    pins_of, readers = defaultdict(dict), defaultdict(list)
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            pins_of[inst][pin] = net
            readers[net].append((inst, pin))

    # Next scan element behind a net, through the buffers, delay cells and inverter pairs that repair put in
    def next_hops(net):
        hops, waiting, seen = [], [(net, 0)], set()
        while waiting:
            current, inverted = waiting.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in readers[current]:
                master = masters.get(inst, "")
                if (inst == "PIN" and pin.startswith("scan_out")) or pin == "SCD" or \
                        (pin == "D" and master.startswith("sg13g2_dllrq")):
                    hops.append((inst, pin) if not inverted else (inst, "inverted"))
                elif pin == "A" and master.startswith(("sg13g2_buf", "sg13g2_dlygate")) and "X" in pins_of[inst]:
                    waiting.append((pins_of[inst]["X"], inverted))
                elif pin == "A" and master.startswith("sg13g2_inv") and "Y" in pins_of[inst]:
                    waiting.append((pins_of[inst]["Y"], 1 - inverted))
        return hops

    expected = int(settings["SCAN_CHAINS"])
    lengths, faults = [], []
    for chain in range(expected):
        net = pins_of["PIN"].get(f"scan_in[{chain}]")
        length, seen, ended = 0, set(), False
        while net is not None:
            hops = next_hops(net)
            if hops == [("PIN", f"scan_out[{chain}]")]:
                ended = True
                break
            if len(hops) != 1 or hops[0][0] == "PIN" or hops[0][1] == "inverted":
                faults.append(f"chain {chain} forks or stops after {length} registers: {hops[:2]}")
                break
            inst = hops[0][0]
            if inst in seen:
                faults.append(f"chain {chain} loops at {inst}")
                break
            seen.add(inst)
            length += masters.get(inst, "").startswith("sg13g2_sdf")
            net = pins_of[inst].get("Q")
            if "stage_first" in inst:
                after = next_hops(net) if net else []
                if any("stage_second" not in hop for hop, _ in after):
                    faults.append(f"{inst} feeds {after[:2]}")
        if not ended:
            faults.append(f"chain {chain} does not reach scan_out[{chain}]")
        lengths.append(length)
    spread = max(lengths) - min(lengths) if lengths else 0
    ok = len(lengths) == expected and not faults and spread <= int(settings["SCAN_BALANCE"]) and min(lengths) > 0
    check.judge("scan", ok, f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} registers, "
                f"{sum(lengths)} in all, {faults[:3]}")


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


def derivative_regions(macros, core):
    """Regions of the 480-user derivative: five rows of two banks, and the log bank under S3 at the east edge, with the
    south band west of it. The log bank is the narrowest macro; where it stands elsewhere, S3 reaches the core's foot."""
    log = min((box for _, box, _ in macros.values()), key=lambda box: box[2] - box[0])
    by_row = defaultdict(list)
    for _, box, _ in macros.values():
        if box != log:
            by_row[round(box[1], 2)].append(box)
    rows = [sorted(by_row[y]) for y in sorted(by_row, reverse=True)]
    if [len(row) for row in rows] != [2, 2, 2, 2, 2]:
        raise SystemExit(f"free sites: bank rows of {[len(row) for row in rows]} banks, not R1 to R5 of two each")
    r1, r2, r3, r4, r5 = rows
    left, bottom, right, top = core
    west_x = min(box[0] for row in rows for box in row)
    south_top = log[3] if log[3] <= r5[0][1] and log[1] <= bottom + 0.01 else bottom
    corridor = (r1[0][2], r1[1][0])
    regions = {
        "S1":          [(west_x, r2[0][3], right, r1[0][1])],
        "S2":          [(west_x, r4[0][3], right, r3[0][1])],
        "S3":          [(west_x, south_top, right, r5[0][1])],
        "west column": [(left, south_top, west_x, top)],
        "south band":  [(left, bottom, log[0], south_top)],
        "corridor":    [(corridor[0], r1[0][1], corridor[1], r1[0][3]),
                        (corridor[0], r3[0][1], corridor[1], r2[0][3]),
                        (corridor[0], r5[0][1], corridor[1], r4[0][3])],
    }
    return {name: boxes for name, boxes in regions.items() if all(box[3] > box[1] for box in boxes)}


def eco_regions(macros, core, style="base"):
    """Regions of the floorplan as lists of boxes, found from the macro rows."""
    if style == "u480":
        return derivative_regions(macros, core)
    by_row = defaultdict(list)
    for _, box, _ in macros.values():
        by_row[round(box[1], 2)].append(box)
    rows = [sorted(by_row[y]) for y in sorted(by_row, reverse=True)]
    if len(rows) != 6 or [len(row) for row in rows] != [2, 2, 2, 2, 2, 1]:
        raise SystemExit(f"free sites: macro rows of {[len(row) for row in rows]} banks, not R1 to R6 of 2, 2, 2, 2, 2, 1")
    r1, r2, r3, r4, r5, r6 = rows
    west_x = min(box[0] for row in rows for box in row)
    corridor = (r1[0][2], r1[1][0])
    left, bottom, right, top = core
    corridors = [(corridor[0], r1[0][1], corridor[1], r1[0][3]),
                 (corridor[0], r3[0][1], corridor[1], r2[0][3]),
                 (corridor[0], r5[0][1], corridor[1], r4[0][3])]
    # Compact floorplan: the log bank in the south-east corner at the core's bottom, with the south band west of it
    if style == "compact":
        return {
            "S1":          [(west_x, r2[0][3], right, r1[0][1])],
            "S2":          [(west_x, r4[0][3], right, r3[0][1])],
            "S3":          [(west_x, r6[0][3], right, r5[0][1])],
            "west column": [(left, r6[0][3], west_x, top)],
            "south band":  [(left, bottom, r6[0][0], r6[0][3])],
            "corridor":    corridors,
        }
    return {
        "S1":          [(west_x, r2[0][3], right, r1[0][1])],
        "S2":          [(west_x, r4[0][3], right, r3[0][1])],
        "S3":          [(west_x, r6[0][3], right, r5[0][1])],
        "west column": [(left, r6[0][1], west_x, top)],
        "south band":  [(left, bottom, right, r6[0][1]), (r6[0][2], r6[0][1], right, r6[0][3])],
        "corridor":    corridors,
    }


def check_derivative(check, layout, macros, core, settings):
    """The 480-user derivative's column, channels and log bank place."""
    left, bottom, right, top = core
    halo = float(settings["MACRO_HALO"])

    # The west column's narrowest width, at the macro that reaches farthest west, with its tracks
    log = min((box for _, box, _ in macros.values()), key=lambda box: box[2] - box[0])
    name, (_, box, _) = min(macros.items(), key=lambda item: item[1][1][0])
    width = box[0] - left
    tracks = COLUMN_TRACKS * (width - halo) - VIA_STACK_PAIR * math.floor(width / STRIPE_PITCH)
    bank_west = min(other_box[0] for _, other_box, _ in macros.values() if other_box != log)
    where = (f"neck beside {name} over y {box[1] - bottom:.1f} to {box[3] - bottom:.1f}" if box[0] < bank_west - 0.01
             else "the same beside every bank row")
    limit = float(settings["COLUMN_MIN"])
    check.judge("column", width >= limit, f"west column {width:.1f} um wide at its narrowest ({where}), about "
                f"{tracks:.0f} tracks of Metal2 and Metal4 down it, least width {limit:g} um")

    # Channel heights between the bank rows, and S3 above the log bank
    by_row = defaultdict(list)
    for _, other_box, _ in macros.values():
        if other_box != log:
            by_row[round(other_box[1], 2)].append(other_box)
    rows = [by_row[y][0] for y in sorted(by_row, reverse=True)]
    if len(rows) != 5:
        check.judge("channels", False, f"{len(rows)} bank rows, not five")
    else:
        heights = {"S1": rows[0][1] - rows[1][3], "S2": rows[2][1] - rows[3][3],
                   "S3": rows[4][1] - (log[3] if log[3] <= rows[4][1] else bottom)}
        gaps = [rows[1][1] - rows[2][3], rows[3][1] - rows[4][3]]
        short = [f"{channel} {height:.1f}" for channel, height in heights.items()
                 if height < float(settings[f"CHANNEL_{channel}"]) - 0.01]
        short += [f"gap {gap:.1f}" for gap in gaps if gap < float(settings["ROW_GAP"]) - 0.01]
        check.judge("channels", not short, ", ".join(f"{channel} {height:.2f}" for channel, height in heights.items()) +
                    f" um, row gaps {gaps[0]:.2f} and {gaps[1]:.2f} um, short: {short}")

    # The log bank in the south-east corner, facing S3
    name = next(other for other, (_, other_box, _) in macros.items() if other_box == log)
    orient = macros[name][2]
    corner = abs(log[2] - right) <= SITE_WIDTH and abs(log[1] - bottom) <= 0.01
    check.judge("log bank", corner and orient == "FS", f"{name} at x {log[0] - left:.2f}, y {log[1] - bottom:.2f}, "
                f"{orient}, {'in' if corner else 'not in'} the south-east corner")


def check_free_sites(check, layout, macros, cells, core, settings):
    dbu = layout["dbu"]
    rows = [(int(row[3]) / dbu, int(row[4]) / dbu, (int(row[3]) + int(row[7]) * int(row[11])) / dbu)
            for row in layout["rows"]]
    blockages = [[value / dbu for value in box] for box in layout["blockages"]]
    by_row = defaultdict(list)
    for _, box, _ in cells.values():
        by_row[round(box[1], 2)].append((box[0], box[2]))

    limit = float(settings["ECO_FREE_MIN"])
    for name, boxes in eco_regions(macros, core, settings.get("FLOORPLAN_STYLE", "base")).items():
        sites = blocked = used = 0.0
        for row_left, row_y, row_right in rows:
            middle = row_y + ROW_HEIGHT / 2
            for box in boxes:
                if not box[1] <= middle < box[3]:
                    continue
                spans = [(max(row_left, box[0]), min(row_right, box[2]))]
                spans = [span for span in spans if span[1] > span[0]]
                open_spans = subtract(spans, [(cut[0], cut[2]) for cut in blockages if cut[1] <= middle < cut[3]])
                sites += length(spans)
                blocked += length(spans) - length(open_spans)
                used += length(open_spans) - length(subtract(open_spans, by_row[round(row_y, 2)]))
        usable = sites - blocked
        if usable <= 0.0:
            check.judge(f"free {name}", sites > 0.0,
                        f"{sites / SITE_WIDTH:.0f} sites, all under placement blockage, so no cell stands there")
            continue
        share = 100.0 * (usable - used) / usable
        check.judge(f"free {name}", share >= limit,
                    f"{share:.1f}% of {usable / SITE_WIDTH:.0f} open sites free (limit {limit:g}%), "
                    f"{blocked / SITE_WIDTH:.0f} sites under blockage")


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def grid_counts(width, height, bound):
    """Fewest boxes nx by ny for which w / 2nx + h / 2ny stays within the bound, as the spare step lays them."""
    best = None
    for ny in range(1, 21):
        left = bound - height / (2.0 * ny)
        if left <= 0:
            continue
        nx = max(1, math.ceil(width / (2.0 * left)))
        if best is None or nx * ny < best[0] * best[1]:
            best = (nx, ny)
    return best


def clock_roots(layout):
    """Port behind each net, through buffers, inverters, delay cells and clock-gate clock pins."""
    masters = {name: master for name, (master, _, _, _) in layout["components"].items()}
    driver, pins_of = {}, defaultdict(dict)
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            pins_of[inst][pin] = net
            if inst == "PIN" or pin in ("X", "Y", "Q", "GCLK", "L_HI", "L_LO"):
                driver[net] = (inst, pin)
    roots = {}

    def root(net):
        seen = []
        while net not in roots:
            seen.append(net)
            inst, pin = driver.get(net, (None, None))
            master = masters.get(inst, "")
            if inst == "PIN":
                roots[net] = pin
            elif re.match(r"sg13g2_(buf|inv|dlygate)", master) and "A" in pins_of[inst]:
                net = pins_of[inst]["A"]
                continue
            elif master.startswith("sg13g2_slgcp") and "CLK" in pins_of[inst]:
                net = pins_of[inst]["CLK"]
                continue
            else:
                roots[net] = None
            break
        for visited in seen:
            roots[visited] = roots[net]
        return roots[net]
    return root, pins_of, driver, masters


def check_spares(check, layout, macros, cells, core, settings):
    groups = defaultdict(dict)
    for name, (master, box, _) in cells.items():
        found = SPARE_NAME.match(name)
        if found:
            groups[(found[1], int(found[2]))][found[3]] = (name, master, box)
    bound = float(settings["SPARE_DISTANCE"])
    regions = eco_regions(macros, core, settings.get("FLOORPLAN_STYLE", "base"))
    root, pins_of, driver, masters = clock_roots(layout)

    # Count from the grid rule, with the second groups on axil_clk, and the cell mix of every group
    axil = sum(root(pins_of[members["reg"][0]].get("CLK")) == "axil_clk" for members in groups.values()
               if "reg" in members)
    planned = axil + sum(math.prod(grid_counts(box[2] - box[0], box[3] - box[1], bound - 10.0))
                         for name, boxes in regions.items() if name != "corridor" for box in boxes)
    wrong = [f"spare_{tag}_{index}" for (tag, index), members in groups.items()
             if {role: master for role, (_, master, _) in members.items()} != SPARE_GROUP]
    area = sum((box[2] - box[0]) * (box[3] - box[1]) for members in groups.values() for _, _, box in members.values())
    logic_area = sum((box[2] - box[0]) * (box[3] - box[1]) for name, (_, box, _) in cells.items()
                     if not SPARE_NAME.match(name))
    check.judge("spare count", len(groups) == planned and not wrong,
                f"{len(groups)} groups of {len(SPARE_GROUP)} cells (grid rule {planned - axil} and {axil} on axil_clk), "
                f"{area:.0f} um2, "
                f"{100.0 * area / logic_area:.2f}% of the logic's cell area, incomplete or mixed: {wrong[:3]}")

    # Every region that holds logic holds groups
    registers = {key: centre(members["reg"][2]) for key, members in groups.items() if "reg" in members}
    muxes = {key: centre(members["mux"][2]) for key, members in groups.items() if "mux" in members}
    logic = {name: centre(box) for name, (_, box, _) in cells.items() if not SPARE_NAME.match(name)}
    counts, empty = [], []
    for region, boxes in regions.items():
        def inside(point):
            return any(box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3] for box in boxes)
        held = sum(inside(point) for point in registers.values())
        has_logic = any(inside(point) for point in logic.values())
        counts.append(f"{region} {held}")
        if has_logic and not held:
            empty.append(region)
    check.judge("spare spread", not empty, f"groups by region: {', '.join(counts)}; regions with logic and no group: "
                f"{empty}")

    # Distance in x plus y from each logic cell to the nearest spare register and spare mux
    def nearest(point, places):
        return min((abs(point[0] - x) + abs(point[1] - y) for x, y in places), default=float("inf"))

    worst, worst_cell, beyond = 0.0, None, 0
    for name, point in logic.items():
        distance = max(nearest(point, registers.values()), nearest(point, muxes.values()))
        beyond += distance > bound
        if distance > worst:
            worst, worst_cell = distance, name
    check.judge("spare reach", beyond == 0 and registers,
                f"farthest logic cell {worst:.1f} um from a spare register and mux (bound {bound:g} um), "
                f"{worst_cell}, {beyond} cells beyond")

    # Each register within reach of a spare register on its own clock
    spare_clocks = defaultdict(list)
    for key, members in groups.items():
        if "reg" in members:
            spare_clocks[root(pins_of[members["reg"][0]].get("CLK"))].append(registers[key])
    far = defaultdict(int)
    for name, (master, box, _) in cells.items():
        if not master.startswith("sg13g2_sdf") or SPARE_NAME.match(name):
            continue
        clock = root(pins_of[name].get("CLK"))
        if nearest(centre(box), spare_clocks.get(clock, [])) > bound:
            far[clock] += 1
    check.judge("spare clocks", set(spare_clocks) <= SPARE_CLOCKS and not far,
                f"spare registers by clock {({clock: len(places) for clock, places in spare_clocks.items()})}, "
                f"registers beyond reach of a spare on their clock {dict(far)}")

    # Inputs on the group's own ties, outputs open, register on its clock tree and the scan enable tree
    faults = []
    for (tag, index), members in groups.items():
        prefix = f"spare_{tag}_{index}"
        lows = {pins_of[f"{prefix}_{role}"].get("L_LO") for role in ("tie_lo0", "tie_lo1", "tie_lo2")} - {None}
        high = pins_of[f"{prefix}_tie_hi"].get("L_HI")
        for role, (name, master, _) in members.items():
            pins = pins_of[name]
            if role.startswith("tie") and not (pins.get("L_LO") or pins.get("L_HI")):
                faults.append(f"{name} drives nothing")
            elif role == "diode" and pins.get("A"):
                faults.append(f"{name} joined to {pins['A']}")
            elif role == "reg":
                if pins.get("D") not in lows or pins.get("RESET_B") != high:
                    faults.append(f"{name} D or RESET_B off its group's ties")
                if root(pins.get("SCE")) != "scan_en" or not pins.get("SCD"):
                    faults.append(f"{name} off the scan chains")
            elif not role.startswith("tie") and role != "diode":
                inputs = {pin: net for pin, net in pins.items() if pin not in ("X", "Y")}
                if any(net not in lows for net in inputs.values()) or len(inputs) != SPARE_INPUTS[master]:
                    faults.append(f"{name} inputs {inputs}")
                if "X" in pins or "Y" in pins:
                    faults.append(f"{name} output joined")
    tie_nets = [net for members in groups.values() for role, (name, _, _) in members.items() if role.startswith("tie")
                for net in pins_of[name].values()]
    ties = [(net, len(layout["nets"][net]) - 1) for net in tie_nets if len(layout["nets"][net]) - 1 > 8]
    check.judge("spare pins", not faults and not ties,
                f"faults {faults[:3]}, spare ties over 8 loads {ties[:3]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pdn", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_sizes(args.lef)
    layout = read_def(args.def_file)
    macros, cells = boxes(layout, sizes)

    # Fill counts as free sites
    fill = set(settings["FILL_CELLS"].split())
    cells = {name: cell for name, cell in cells.items() if cell[0] not in fill}

    check = Checker()
    core = check_utilization(check, layout, macros, cells, settings)
    check_keepouts(check, macros, cells, settings)
    check_orientation(check, macros, core)
    check_pins(check, layout)
    check_layers(check, layout, settings, open(args.pdn).read())
    check_scan(check, layout, settings)
    if settings.get("FLOORPLAN_STYLE") == "u480":
        check_derivative(check, layout, macros, core, settings)
    check_free_sites(check, layout, macros, cells, core, settings)
    check_spares(check, layout, macros, cells, core, settings)
    print(f"check_floorplan: {check.failures} failed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
