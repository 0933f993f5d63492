#!/usr/bin/env python3
# ==============================================================================
# cell_census.py  Instances of a layout by kind
# ==============================================================================
"""Usage: cell_census.py DEF [DEF...]; prints one column of counts for each layout."""

import argparse
import re
import sys
from collections import defaultdict, deque

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
TREE_CELL = re.compile(r"^sg13g2_(buf|inv|slgcp|dlygate)")
SCAN_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate)")
KINDS = ["logic", "buffers", "tie", "scan", "registers", "clock gates", "clock tree", "macros", "spares", "fill",
         "antenna"]
SPARE = re.compile(r"^spare_\w+_\d+_\w+$")


def read_def(path):
    text = open(path).read()
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"cell_census: {path} has no COMPONENTS section")
    for line in section.group(1).split(";"):
        fields = line.split()
        if not fields:
            continue
        if fields[0] != "-":
            sys.exit(f"cell_census: unparsed component line in {path}: {line.strip()[:80]}")
        components[fields[1]] = fields[2]
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        sys.exit(f"cell_census: {path} has no NETS section")
    drivers = {}
    loads = defaultdict(list)
    port_nets = {}
    for block in re.split(r"\n\s*- ", nets.group(1))[1:]:
        head = block.split("+")[0]
        name = head.split()[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if inst == "PIN":
                port_nets[pin] = name
            elif pin in OUTPUT_PINS:
                drivers[name] = (inst, pin)
            else:
                loads[name].append((inst, pin))
    outputs = defaultdict(list)
    for net, (inst, _) in drivers.items():
        outputs[inst].append(net)
    return components, loads, outputs, port_nets


def tree_from(ports, components, loads, outputs, port_nets, cells=TREE_CELL):
    found = set()
    queue = deque(port_nets[port] for port in ports if port in port_nets)
    while queue:
        net = queue.popleft()
        for inst, pin in loads[net]:
            master = components.get(inst, "")
            if inst in found or not cells.match(master):
                continue
            # A clock gate passes only its clock on
            if master.startswith("sg13g2_slgcp") and pin != "CLK":
                continue
            found.add(inst)
            queue.extend(outputs[inst])
    return found


def census(path):
    components, loads, outputs, port_nets = read_def(path)
    for port in ("core_clk", "axil_clk", "scan_en"):
        if port not in port_nets:
            sys.exit(f"cell_census: {path} has no net on port {port}")
    clock_tree = tree_from(["core_clk", "axil_clk"], components, loads, outputs, port_nets)
    scan_tree = tree_from(["scan_en"], components, loads, outputs, port_nets, SCAN_CELL)
    counts = dict.fromkeys(KINDS, 0)
    for inst, master in components.items():
        if SPARE.match(inst):
            kind = "spares"
        elif master.startswith("RM_IHPSG13"):
            kind = "macros"
        elif master.startswith("sg13g2_fill"):
            kind = "fill"
        elif master == "sg13g2_antennanp":
            kind = "antenna"
        elif master.startswith("sg13g2_slgcp"):
            kind = "clock gates"
        elif inst in clock_tree:
            kind = "clock tree"
        elif inst in scan_tree or master.startswith("sg13g2_dllrq"):
            kind = "scan"
        elif master.startswith("sg13g2_sdfrbpq"):
            kind = "registers"
        elif master.startswith("sg13g2_tie"):
            kind = "tie"
        elif re.match(r"^sg13g2_(buf|dlygate)", master):
            kind = "buffers"
        else:
            kind = "logic"
        counts[kind] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layouts", nargs="+")
    args = parser.parse_args()
    columns = [census(path) for path in args.layouts]
    width = max(len(path) for path in args.layouts)
    print(f"{'kind':<12} " + " ".join(f"{path:>{width}}" for path in args.layouts))
    for kind in KINDS:
        print(f"{kind:<12} " + " ".join(f"{column[kind]:>{width},}" for column in columns))
    for label, leave in (("function", {"fill", "antenna", "spares"}), ("placed", {"fill", "antenna"}),
                         ("without fill", {"fill"})):
        totals = [sum(count for kind, count in column.items() if kind not in leave) for column in columns]
        print(f"{label:<12} " + " ".join(f"{total:>{width},}" for total in totals))


if __name__ == "__main__":
    main()
