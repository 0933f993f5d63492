#!/usr/bin/env python3
# ==============================================================================
# eco_fault.py  Production layout copy with one planted ECO fault
# ==============================================================================
"""Usage: eco_fault.py register|clock|macro|spread|clockpin|standin LAYOUT.def COPY.def

standin is no fault: it makes a small legal-looking ECO (resized and moved logic cells, eco_hold and eco_slew cells
in place of fill) for trying the checks before a production layout exists."""

import math
import re
import sys

COMPONENT = re.compile(r"^(\s*- )(\S+) (\S+)( .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\S+)( ;\s*)$")
FROZEN_MASTER = re.compile(r"^(sg13g2_s?df|sg13g2_dl[lh]|sg13g2_s?lgcp|sg13g2_fill_|RM_IHPSG13_)")
FROZEN_NAME   = re.compile(r"^(clkbuf_|clock_|scan_lockup_)")
BUFFER        = re.compile(r"^sg13g2_buf_(\d+)$")
DRIVES        = ["1", "2", "4", "8", "16"]

# Share of the logic cells that the spread fault moves, over the 4% budget
SPREAD = 0.05

# Size of the stand-in ECO
STANDIN_RESIZED = 40
STANDIN_MOVED   = 40
STANDIN_HOLD    = 40
STANDIN_SLEW    = 20

# Hold cells of the stand-in, a buffer among them so that hold cells are also found by name
HOLD_MASTERS    = ["sg13g2_dlygate4sd1_1", "sg13g2_buf_2"]


def other_drive(master):
    drive = BUFFER.match(master)[1]
    index = DRIVES.index(drive)
    return f"sg13g2_buf_{DRIVES[index - 1] if index else DRIVES[1]}"


def logic(found):
    return not FROZEN_MASTER.match(found[3]) and not FROZEN_NAME.match(found[2])


def insert_clock_buffer(lines, components):
    """Delay cell between a clock leaf and one register's clock pin, where no hold repair may put one."""
    leaf = next((index for index, line in enumerate(lines) if line.startswith("    - clknet_leaf_")
                 and "+ USE CLOCK" in line and re.search(r"\( \S+ CLK \)", line)), None)
    if leaf is None:
        raise SystemExit("no clock leaf net with a CLK load")
    load = re.findall(r"\( (\S+) CLK \)", lines[leaf])[-1]
    net = lines[leaf].split()[1]
    lines[leaf] = lines[leaf].replace(f"( {load} CLK )", "( eco_hold_clock A )")
    anchor = next(found for found in components.values() if found[2] == load)
    fill = next(index for index, found in components.items() if found[3] == "sg13g2_fill_8")
    lines[fill] = (f"{anchor[1]}eco_hold_clock sg13g2_dlygate4sd1_1 + PLACED ( {components[fill][5]} "
                   f"{components[fill][6]} ) {components[fill][8]}{anchor[9]}")
    nets = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    count = int(lines[nets].split()[1])
    lines[nets] = f"NETS {count + 1} ;\n"
    lines.insert(nets + 1, f"    - eco_hold_clock_net ( eco_hold_clock X ) ( {load} CLK ) + USE CLOCK ;\n")
    return f"delay cell eco_hold_clock on {net} before the clock pin of {load}, in place of a fill cell"


def main():
    fault, source, copy = sys.argv[1:4]
    lines = open(source).readlines()

    # Components and the site width
    site = next((int(re.search(r"STEP (\d+) ", line)[1]) for line in lines if line.startswith("ROW ")), None)
    start = next((index for index, line in enumerate(lines) if line.startswith("COMPONENTS ")), None)
    end = next((index for index, line in enumerate(lines) if line.startswith("END COMPONENTS")), None)
    if site is None or start is None or end is None:
        raise SystemExit(f"{source}: no ROW or COMPONENTS section")
    components = {}
    for index in range(start + 1, end):
        found = COMPONENT.match(lines[index])
        if not found:
            raise SystemExit(f"{source}:{index + 1}: unparsed component {lines[index].strip()[:80]}")
        components[index] = found

    def rewrite(index, master=None, shift=0, orient=None):
        found = components[index]
        lines[index] = (f"{found[1]}{found[2]} {master or found[3]}{found[4]}{int(found[5]) + shift} {found[6]}"
                        f"{found[7]}{orient or found[8]}{found[9]}")

    def pick(test):
        return [index for index, found in components.items() if test(found)]

    if fault == "register":
        index = pick(lambda found: found[3].startswith("sg13g2_sdfrbpq_"))[100]
        rewrite(index, shift=site)
        detail = f"register {components[index][2]} moved one site east"
    elif fault == "clock":
        index = pick(lambda found: found[2].startswith("clkbuf_") and BUFFER.match(found[3]))[0]
        master = other_drive(components[index][3])
        rewrite(index, master=master)
        detail = f"clock buffer {components[index][2]} from {components[index][3]} to {master}"
    elif fault == "macro":
        index = pick(lambda found: found[3].startswith("RM_IHPSG13_"))[0]
        orient = "FS" if components[index][8] == "N" else "N"
        rewrite(index, orient=orient)
        detail = f"macro {components[index][2]} from {components[index][8]} to {orient}"
    elif fault == "spread":
        cells = pick(logic)
        count = math.ceil(SPREAD * len(cells))
        step = len(cells) / count
        for number in range(count):
            rewrite(cells[int(number * step)], shift=site)
        detail = f"{count} of {len(cells)} logic cells moved one site east"
    elif fault == "clockpin":
        detail = insert_clock_buffer(lines, components)
    elif fault == "standin":
        buffers = pick(lambda found: logic(found) and BUFFER.match(found[3]))
        for index in buffers[:STANDIN_RESIZED]:
            rewrite(index, master=other_drive(components[index][3]))
        others = [index for index in pick(logic) if index not in set(buffers[:STANDIN_RESIZED])]
        for index in others[::len(others) // STANDIN_MOVED][:STANDIN_MOVED]:
            rewrite(index, shift=site)

        # Added cells take the place of wide fill, which they match in width
        fill = pick(lambda found: found[3] == "sg13g2_fill_8")
        spots = fill[::len(fill) // (STANDIN_HOLD + STANDIN_SLEW)][:STANDIN_HOLD + STANDIN_SLEW]
        for number, index in enumerate(spots):
            found = components[index]
            if number < STANDIN_HOLD:
                name, master = f"eco_hold{number}", HOLD_MASTERS[number % len(HOLD_MASTERS)]
            else:
                name, master = f"eco_slew{number - STANDIN_HOLD}", "sg13g2_buf_4"
            lines[index] = f"{found[1]}{name} {master} + PLACED ( {found[5]} {found[6]} ) {found[8]}{found[9]}"
        detail = (f"{STANDIN_RESIZED} buffers resized, {STANDIN_MOVED} logic cells moved one site, "
                  f"{STANDIN_HOLD} eco_hold and {STANDIN_SLEW} eco_slew cells in place of fill")
    else:
        raise SystemExit(f"unknown fault {fault}")

    open(copy, "w").writelines(lines)
    print(f"eco_fault: {fault}, {detail}")


if __name__ == "__main__":
    main()
