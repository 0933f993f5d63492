#!/usr/bin/env python3
# ==============================================================================
# eco_frozen.py  Frozen cells and change budget of a layout ECO
# ==============================================================================
"""Usage: eco_frozen.py BASE.def PRODUCTION.def --lef FILE... [--limit-pct 4]"""

import argparse
import re
import sys
from collections import Counter, defaultdict

LIMIT_PCT = 4.0
SHOWN     = 10
CLOCKS    = ("core_clk", "axil_clk")

FILL        = re.compile(r"^sg13g2_fill_")
REGISTER    = re.compile(r"^sg13g2_s?df")
LATCH       = re.compile(r"^sg13g2_dl[lh]")
CLOCK_GATE  = re.compile(r"^sg13g2_s?lgcp")
MACRO       = re.compile(r"^RM_IHPSG13_")
REPEATER    = re.compile(r"^sg13g2_(buf|inv|dlygate)")
LOCKUP_NAME = re.compile(r"^scan_lockup_")
CLOCK_NAME  = re.compile(r"^(clkbuf_|clock_)")

HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                     "GCELLGRID", "TECHNOLOGY", "HISTORY", "COMPONENTMASKSHIFT"}
READ_SECTIONS     = {"COMPONENTS", "PINS", "NETS"}
PASSED_SECTIONS   = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "SLOTS",
                     "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS", "PINPROPERTIES"}
PLACEMENTS        = {"PLACED", "FIXED", "COVER"}
COMPONENT_OPTIONS = {"SOURCE", "WEIGHT", "REGION", "HALO", "ROUTEHALO", "PROPERTY", "EEQMASTER", "MASKSHIFT",
                     "GENERATE", "UNPLACED"}


class Unparsed(Exception):
    pass


# ------------------------------------------------------------------------------
# Cell views
# ------------------------------------------------------------------------------

def read_lef(paths):
    masters, macro, pin = {}, None, None
    for path in paths:
        try:
            lines = open(path, errors="replace").readlines()
        except OSError as error:
            raise Unparsed(f"LEF {path}: {error}")
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                masters[macro] = {"class": "", "pins": {}}
            elif macro and words[0] == "CLASS" and pin is None:
                masters[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif macro and words[0] == "PIN":
                pin = words[1]
                masters[macro]["pins"][pin] = ""
            elif macro and pin and words[0] == "DIRECTION":
                masters[macro]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    if not masters:
        raise Unparsed(f"no MACRO in {' '.join(paths)}")
    return masters


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

def split_options(tokens, start, where):
    groups = []
    index = start
    while index < len(tokens) and tokens[index] != ";":
        if tokens[index] != "+":
            raise Unparsed(f"{where}: expected + at '{' '.join(tokens[index:index + 6])}'")
        end = index + 1
        while end < len(tokens) and tokens[end] not in ("+", ";"):
            end += 1
        if end == index + 1:
            raise Unparsed(f"{where}: empty option")
        groups.append(tokens[index + 1:end])
        index = end
    if index != len(tokens) - 1:
        raise Unparsed(f"{where}: statement does not end in ;")
    return groups


def placement(group, where):
    if len(group) != 6 or group[1] != "(" or group[4] != ")":
        raise Unparsed(f"{where}: bad placement {' '.join(group)}")
    try:
        return (int(group[2]), int(group[3]), group[5])
    except ValueError:
        raise Unparsed(f"{where}: bad placement {' '.join(group)}")


def read_component(tokens, layout):
    if len(tokens) < 4 or tokens[0] != "-":
        raise Unparsed(f"component: {' '.join(tokens[:8])}")
    name, master = tokens[1], tokens[2]
    place = None
    for group in split_options(tokens, 3, f"component {name}"):
        if group[0] in PLACEMENTS:
            place = placement(group, f"component {name}")
        elif group[0] not in COMPONENT_OPTIONS:
            raise Unparsed(f"component {name}: unknown option {group[0]}")
    if name in layout["components"]:
        raise Unparsed(f"component {name} appears twice")
    layout["components"][name] = (master, place)


def read_pin(tokens, layout):
    if len(tokens) < 3 or tokens[0] != "-":
        raise Unparsed(f"pin: {' '.join(tokens[:8])}")
    name = tokens[1]
    net, shapes, places = None, [], []
    for group in split_options(tokens, 2, f"pin {name}"):
        if group[0] == "NET":
            net = group[1]
        elif group[0] in PLACEMENTS:
            places.append(placement(group, f"pin {name}"))
        elif group[0] in ("LAYER", "POLYGON", "VIA"):
            shapes.append(" ".join(group))
        elif group[0] not in ("SPECIAL", "DIRECTION", "USE", "PORT", "NETEXPR", "SUPPLYSENSITIVITY",
                              "GROUNDSENSITIVITY") and not group[0].startswith("ANTENNA"):
            raise Unparsed(f"pin {name}: unknown option {group[0]}")
    layout["pins"][name] = (net, tuple(places), tuple(shapes))


def read_net(tokens, layout):
    if len(tokens) < 3 or tokens[0] != "-":
        raise Unparsed(f"net: {' '.join(tokens[:8])}")
    name = tokens[1]
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = index + 3
        if close < len(tokens) and tokens[close] == "+" and tokens[close + 1:close + 2] == ["SYNTHESIZED"]:
            close += 2
        if close >= len(tokens) or tokens[close] != ")":
            raise Unparsed(f"net {name}: bad connection '{' '.join(tokens[index:index + 6])}'")
        connections.append((tokens[index + 1], tokens[index + 2]))
        index = close + 1
    groups = split_options(tokens, index, f"net {name}")
    use = next((group[1] for group in groups if group[0] == "USE" and len(group) > 1), "")
    wiring = hash(" ".join(" ".join(group) for group in groups if group[0] != "USE"))
    layout["nets"][name] = (tuple(connections), use, wiring)


READERS = {"COMPONENTS": read_component, "PINS": read_pin, "NETS": read_net}


def read_def(path):
    layout = {"path": path, "components": {}, "pins": {}, "nets": {}, "declared": {}, "sections": set()}
    try:
        source = open(path)
    except OSError as error:
        raise Unparsed(f"{path}: {error}")
    section, statement, number = None, [], 0
    with source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path}:{number}"

            # Sections read or passed over
            if section is not None:
                if words[0] == "END" and len(words) == 2 and words[1] == section:
                    if statement:
                        raise Unparsed(f"{where}: {section} ends inside a statement")
                    section = None
                    continue
                if section not in READ_SECTIONS:
                    continue
                if not statement and words[0] != "-":
                    raise Unparsed(f"{where}: unparsed line in {section}: {line.strip()[:100]}")
                statement += words
                if words[-1] == ";":
                    try:
                        READERS[section](statement, layout)
                    except Unparsed as error:
                        raise Unparsed(f"{where}: {error}")
                    statement = []
                continue

            # Header statements and section openings
            if words[0] in READ_SECTIONS | PASSED_SECTIONS:
                section = words[0]
                layout["sections"].add(section)
                if len(words) >= 2 and words[1].isdigit():
                    layout["declared"][section] = int(words[1])
            elif words[0] == "UNITS":
                layout["dbu"] = int(words[3])
            elif words[:2] == ["END", "DESIGN"]:
                layout["sections"].add("END DESIGN")
            elif words[0] not in HEADER_STATEMENTS:
                raise Unparsed(f"{where}: unparsed line: {line.strip()[:100]}")
    if section is not None:
        raise Unparsed(f"{path}: {section} has no END")
    for needed in ("COMPONENTS", "PINS", "NETS", "END DESIGN"):
        if needed not in layout["sections"]:
            raise Unparsed(f"{path}: no {needed} section")
    for name in READ_SECTIONS:
        found = len(layout[name.lower()])
        if layout["declared"].get(name, found) != found:
            raise Unparsed(f"{path}: {name} declares {layout['declared'][name]}, holds {found}")
    return layout


# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

def direction(masters, master, pin, where):
    if master not in masters:
        raise Unparsed(f"{where}: no LEF for {master}")
    if pin not in masters[master]["pins"]:
        raise Unparsed(f"{where}: {master} has no pin {pin}")
    return masters[master]["pins"][pin]


def trace_clocks(layout, masters):
    components = layout["components"]
    pins_of = defaultdict(list)
    for net, (connections, _, _) in layout["nets"].items():
        for instance, pin in connections:
            if instance != "PIN":
                pins_of[instance].append((pin, net))

    cells, nets, sinks = set(), set(), {}
    for clock in CLOCKS:
        port = layout["pins"].get(clock)
        if port is None or port[0] not in layout["nets"]:
            raise Unparsed(f"{layout['path']}: clock port {clock} has no net")
        queue, found = [port[0]], Counter()
        while queue:
            net = queue.pop()
            if net in nets:
                continue
            nets.add(net)
            for instance, pin in layout["nets"][net][0]:
                if instance == "PIN":
                    continue
                if instance not in components:
                    raise Unparsed(f"{layout['path']}: net {net} names no component {instance}")
                master = components[instance][0]
                if direction(masters, master, pin, f"net {net}") == "OUTPUT":
                    continue
                if REPEATER.match(master) or (CLOCK_GATE.match(master) and pin == "CLK"):
                    cells.add(instance)
                    queue += [out for other, out in pins_of[instance]
                              if direction(masters, master, other, instance) == "OUTPUT"]
                else:
                    found[group_of(master)] += 1
        sinks[clock] = found
    return cells, nets, sinks


def group_of(master):
    for label, pattern in (("registers", REGISTER), ("latches", LATCH), ("clock gates", CLOCK_GATE),
                           ("macros", MACRO)):
        if pattern.match(master):
            return label
    return "other"


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def judge(self, item, passed, detail, listing=()):
        print(f"{'PASS' if passed else 'FAIL'} {item:<16} {detail}")
        for line in list(listing)[:SHOWN]:
            print(f"     {line}")
        if len(listing) > SHOWN:
            print(f"     and {len(listing) - SHOWN} more")
        self.failures += 0 if passed else 1


def describe(component):
    if component is None:
        return "absent"
    master, place = component
    return f"{master} " + (f"({place[0]} {place[1]}) {place[2]}" if place else "unplaced")


def frozen(report, item, names, base, production):
    faults = []
    for name in sorted(names):
        before, after = base["components"].get(name), production["components"].get(name)
        if before is None:
            faults.append(f"{name}: added, {describe(after)}")
        elif after is None:
            faults.append(f"{name}: removed, was {describe(before)}")
        elif before != after:
            faults.append(f"{name}: {describe(before)} -> {describe(after)}")
    if faults:
        detail = f"{len(faults)} of {len(names)} changed, added or removed"
    else:
        detail = f"{len(names)} keep master, place and orientation, none added or removed"
    report.judge(item, not faults, detail, faults)


def port_place(pin):
    net, places, shapes = pin
    return f"net {net}, " + ", ".join(f"({x} {y}) {orient}" for x, y, orient in places) + f", {len(shapes)} shapes"


def members(layout, test):
    return {name for name, (master, _) in layout["components"].items() if test(name, master)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("production")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit-pct", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        base = read_def(args.base)
        production = read_def(args.production)
        base_tree = trace_clocks(base, masters)
        production_tree = trace_clocks(production, masters)
    except Unparsed as error:
        print(f"FAIL parse           {error}")
        print("eco_frozen: FAIL")
        sys.exit(1)

    print(f"eco_frozen: base       {args.base}, {len(base['components'])} instances")
    print(f"eco_frozen: production {args.production}, {len(production['components'])} instances")

    # Clock trees as traced
    for label, layout, (cells, nets, sinks) in (("base", base, base_tree), ("production", production,
                                                                            production_tree)):
        named = members(layout, lambda name, master: CLOCK_NAME.match(name))
        gates = members(layout, lambda name, master: CLOCK_GATE.match(master))
        print(f"clock tree, {label}: {len(cells - gates)} buffers and inverters and {len(cells & gates)} clock gates "
              f"on {len(nets)} nets")
        for clock, found in sinks.items():
            print(f"  {clock} sinks: " + ", ".join(f"{count} {group}" for group, count in sorted(found.items())))
        odd = sorted(cells - gates - named)
        print(f"  traced cells not named clkbuf_* or clock_*: {len(odd)}" + (f" ({', '.join(odd[:SHOWN])})"
                                                                               if odd else ""))
        stray = sorted(named - cells)
        print(f"  cells named clkbuf_* or clock_* off the tree: {len(stray)}" +
              (f" ({', '.join(stray[:SHOWN])})" if stray else ""))

    # Frozen cells
    report = Report()
    for item, test in (("registers", lambda name, master: REGISTER.match(master)),
                       ("clock gates", lambda name, master: CLOCK_GATE.match(master)),
                       ("lockup latches", lambda name, master: LATCH.match(master) or LOCKUP_NAME.match(name)),
                       ("macros", lambda name, master: MACRO.match(master))):
        frozen(report, item, members(base, test) | members(production, test), base, production)

    tree = (base_tree[0] | members(base, lambda name, master: CLOCK_NAME.match(name)) |
            production_tree[0] | members(production, lambda name, master: CLOCK_NAME.match(name)))
    frozen(report, "clock tree", tree, base, production)

    # Clock nets keep their loads
    rewired = []
    for net in sorted(base_tree[1] | production_tree[1]):
        before, after = base["nets"].get(net), production["nets"].get(net)
        if before is None or after is None or set(before[0]) != set(after[0]):
            rewired.append(f"{net}: " + ("added" if before is None else "removed" if after is None else
                                         f"{len(set(after[0]) - set(before[0]))} connections added, "
                                         f"{len(set(before[0]) - set(after[0]))} removed"))
    report.judge("clock nets", not rewired, f"{len(base_tree[1])} nets keep their connections" if not rewired
                 else f"{len(rewired)} clock nets changed", rewired)
    rerouted = sum(base["nets"][net][2] != production["nets"][net][2]
                   for net in base_tree[1] & production_tree[1])
    print(f"     {rerouted} clock nets rerouted, not judged here because the clock-tree check times them")

    # Ports
    moved_ports = [f"{name}: {port_place(base['pins'][name])} -> {port_place(production['pins'][name])}"
                   if name in production["pins"] else f"{name}: removed"
                   for name in sorted(base["pins"]) if production["pins"].get(name) != base["pins"][name]]
    moved_ports += [f"{name}: added" for name in sorted(set(production["pins"]) - set(base["pins"]))]
    report.judge("ports", not moved_ports, f"{len(base['pins'])} keep net, place and shapes" if not moved_ports
                 else f"{len(moved_ports)} changed", moved_ports)

    unplaced = sorted(name for name, (_, place) in production["components"].items() if place is None)
    report.judge("placement", not unplaced, "every production instance is placed" if not unplaced
                 else f"{len(unplaced)} production instances unplaced", unplaced)

    # Change budget over every instance but fill
    before = {name: value for name, value in base["components"].items() if not FILL.match(value[0])}
    after = {name: value for name, value in production["components"].items() if not FILL.match(value[0])}
    fill = len(base["components"]) - len(before)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    moved = sorted(name for name in set(before) & set(after)
                   if before[name][0] == after[name][0] and before[name][1] != after[name][1])
    changed = len(added) + len(removed) + len(resized) + len(moved)
    share = 100.0 * changed / len(before)
    print(f"denominator      {len(before)} base instances: {len(base['components'])} less {fill} fill cells "
          f"(sg13g2_fill_*)")
    print("                 Fill is left out because the ECO removes it and fills again around every change, "
          "so counting it would measure the filler.")
    print(f"added            {len(added):6d}   " + " ".join(f"{master} {count}" for master, count in
                                                        Counter(after[name][0] for name in added).most_common(6)))
    print(f"resized          {len(resized):6d}   same name, other master, moved or not")
    print(f"moved            {len(moved):6d}   same name and master, other place or orientation")
    print(f"removed          {len(removed):6d}   counted in the share as well" +
          (f": {', '.join(removed[:SHOWN])}" + (f" and {len(removed) - SHOWN} more" if len(removed) > SHOWN else "")
           if removed else ""))
    report.judge("change budget", share <= args.limit_pct,
                 f"{changed} of {len(before)} instances changed, {share:.2f}%, limit {args.limit_pct:g}%")

    print(f"eco_frozen: {'PASS' if report.failures == 0 else 'FAIL'}")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
