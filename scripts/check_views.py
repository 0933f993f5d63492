#!/usr/bin/env python3
# ==============================================================================
# check_views.py  Hand-off views against the routed block
# ==============================================================================
"""Usage: check_views.py wrapper NETLIST OUT.v
       check_views.py check --lef FILE --def FILE --netlist FILE --power-netlist FILE --layout-netlist FILE
                            --obs-layers LAYER...
                            --model CORNER LIB BLOCK_SLACK MODEL_SLACK [--model ...] [--tolerance NS]"""

import argparse
import re
import sys

SUPPLY_PINS  = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"
PORT_GROUPS  = [("s_est_*", "s_est_"), ("m_cmd_*", "m_cmd_"), ("s_axil_*", "s_axil_"), ("scan_*", "scan_")]

# The model is sampled at the characterization slews and keeps one table for each edge of a port, which cost up to
# 5 ps on both revisions. A driving cell on the clock port has been seen to add 25 ps to every arc of a model, and
# the limit still refuses that.
TOLERANCE = 0.015


class Checker:
    def __init__(self):
        self.failures = 0

    def judge(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name:<28} {detail}")
        self.failures += 0 if ok else 1


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_netlist(path):
    """Module name and {port: direction}, buses expanded, of the first module."""
    text = open(path).read()
    module = re.search(r"^\s*module\s+(\S+?)\s*\(", text, re.MULTILINE)
    if not module:
        raise SystemExit(f"check_views: no module in {path}")
    end = text.find("endmodule", module.end())
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                 text[module.end():end], re.MULTILINE):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                step = 1 if int(lsb) >= int(msb) else -1
                for bit in range(int(msb), int(lsb) + step, step):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise SystemExit(f"check_views: no ports in module {module.group(1)} of {path}")
    return module.group(1), ports


def read_liberty(path):
    """Cell name and {pin: direction}, with the bits of each bus."""
    types, cells, stack = {}, {}, []
    bus_bits = {}
    for number, line in enumerate(open(path), 1):
        opened = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$', line)
        if opened:
            stack.append({"kind": opened.group(1), "name": opened.group(2), "attributes": {}})
            continue
        if line.strip() == "}":
            if not stack:
                raise SystemExit(f"check_views: {path}:{number}: unbalanced brace")
            group = stack.pop()
            kinds = [item["kind"] for item in stack]
            if group["kind"] == "type":
                types[group["name"]] = group["attributes"]
            elif group["kind"] in ("pin", "bus") and "cell" in kinds:
                cell = next(item for item in reversed(stack) if item["kind"] == "cell")["name"]
                parent = stack[-1]
                direction = group["attributes"].get("direction") or parent["attributes"].get("direction")
                if group["kind"] == "pin":
                    cells.setdefault(cell, {})[group["name"]] = direction
                    if parent["kind"] == "bus":
                        bus_bits.setdefault((cell, parent["name"]), []).append(group["name"])
                else:
                    cells.setdefault(cell, {})
                    if (cell, group["name"]) not in bus_bits:
                        width = types.get(group["attributes"].get("bus_type"), {})
                        if "bit_from" not in width:
                            raise SystemExit(f"check_views: {path}: bus {group['name']} has no bits")
                        low, high = sorted((int(width["bit_from"]), int(width["bit_to"])))
                        for bit in range(low, high + 1):
                            cells[cell][f"{group['name']}[{bit}]"] = direction
            continue
        attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
        if attribute and stack:
            stack[-1]["attributes"][attribute.group(1)] = attribute.group(2).strip()
    if stack:
        raise SystemExit(f"check_views: {path} ends inside {stack[-1]['kind']}")
    if len(cells) != 1:
        raise SystemExit(f"check_views: {path} holds {len(cells)} cells, expected 1")
    return next(iter(cells.items()))


def read_lef(path):
    macro = {"pins": {}, "obs": {}}
    pin, layer, section = None, None, None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro["name"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin, section = words[1], "pin"
            macro["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": set()}
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin, section = None, None
        elif words[0] == "END" and len(words) == 1 and section == "obs":
            section = None
        elif words[0] == "DIRECTION" and section == "pin":
            macro["pins"][pin]["direction"] = words[1]
        elif words[0] == "USE" and section == "pin":
            macro["pins"][pin]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(round(float(value) * 1000) for value in words[1:5])
            if section == "pin":
                macro["pins"][pin]["shapes"].add((layer, box))
            elif section == "obs":
                macro["obs"].setdefault(layer, set()).add(box)
    if "name" not in macro or "size" not in macro:
        raise SystemExit(f"check_views: {path} has no MACRO with a SIZE")
    return macro


# Turn (a, b, c, d) of a pin shape in each DEF orientation: x' = a x + b y, y' = c x + d y
ORIENT = {"N":  (1, 0, 0, 1),  "S":  (-1, 0, 0, -1), "W":  (0, -1, 1, 0), "E":  (0, 1, -1, 0),
          "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1),  "FW": (0, 1, 1, 0),  "FE": (0, -1, -1, 0)}


def read_def_pins(path):
    """Die in microns and {pin: (direction, use, {(layer, box in nm)})}."""
    layout = {"pins": {}}
    section, statement = None, ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                layout["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                layout["die"] = [int(value) for value in re.findall(r"-?\d+", line)]
            elif words[0] == "PINS":
                section = "PINS"
            continue
        if words[:2] == ["END", "PINS"]:
            break
        statement += " " + line.strip()
        if statement.rstrip().endswith(";"):
            read_def_pin(layout, statement)
            statement = ""
    if "dbu" not in layout or "die" not in layout or not layout["pins"]:
        raise SystemExit(f"check_views: {path} lacks UNITS, DIEAREA or PINS")
    scale = 1000.0 / layout["dbu"]
    layout["pins"] = {name: (direction, use, {(layer, tuple(round(value * scale) for value in box))
                                             for layer, box in shapes})
                      for name, (direction, use, shapes) in layout["pins"].items()}
    layout["die"] = [value * scale for value in layout["die"]]
    return layout


def read_def_pin(layout, statement):
    name = re.match(r"\s*-\s+(\S+)", statement).group(1)
    direction = re.search(r"\+ DIRECTION (\w+)", statement)
    use = re.search(r"\+ USE (\w+)", statement)
    shapes = set()
    for port in re.split(r"\+ PORT\b", statement):
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        layers = re.findall(r"\+ LAYER (\S+)(?: MASK \d+| SPACING \d+| DESIGNRULEWIDTH \d+)* "
                            r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        if not layers:
            continue
        if not place:
            raise SystemExit(f"check_views: pin {name} has a shape but no place")
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        for layer, *corners in layers:
            a, b, c, d = ORIENT[orient]
            points = [(a * int(px) + b * int(py), c * int(px) + d * int(py))
                      for px, py in ((corners[0], corners[1]), (corners[2], corners[3]))]
            xs, ys = [point[0] + x for point in points], [point[1] + y for point in points]
            shapes.add((layer, (min(xs), min(ys), max(xs), max(ys))))
    layout["pins"][name] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL", shapes)


def read_slack(path):
    """{port: (direction, setup slack, hold slack)}, None where no path is timed."""
    ports = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 4 or words[1] not in ("input", "output", "inout"):
            raise SystemExit(f"check_views: {path}:{number}: can't read '{line.strip()}'")
        try:
            values = [None if word == "INF" else float(word) for word in words[2:]]
        except ValueError:
            raise SystemExit(f"check_views: {path}:{number}: can't read '{line.strip()}'")
        ports[words[0]] = (words[1], *values)
    if not ports:
        raise SystemExit(f"check_views: {path} is empty")
    return ports


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def edge(box, die):
    left, bottom, right, top = box
    for side, touches in (("west", left <= die[0]), ("east", right >= die[2]), ("south", bottom <= die[1]),
                          ("north", top >= die[3])):
        if touches:
            return side
    return "inside"


def describe(shapes, die):
    text = [f"{layer} {edge(box, die)} ({' '.join(f'{value / 1000:g}' for value in box)})"
            for layer, box in sorted(shapes)]
    return ", ".join(text[:2]) + (" ..." if len(text) > 2 else "")


def check_lef(check, lef, layout, obs_layers):
    die = layout["die"]
    die_nm = tuple(round(value) for value in die)
    size = (round(lef["size"][0] * 1000), round(lef["size"][1] * 1000))
    check.judge("lef size", size == (die_nm[2] - die_nm[0], die_nm[3] - die_nm[1]),
                f"{lef['name']} {lef['size'][0]:g} x {lef['size'][1]:g} um, die {(die[2] - die[0]) / 1000:g} x "
                f"{(die[3] - die[1]) / 1000:g} um")

    # Name, direction, layer and shape of every pin, supply pins included; the edge follows from the shape
    faults = []
    for name in sorted(set(lef["pins"]) | set(layout["pins"])):
        if name not in lef["pins"]:
            faults.append(f"{name} missing from the LEF")
            continue
        if name not in layout["pins"]:
            faults.append(f"{name} not a port of the DEF")
            continue
        pin = lef["pins"][name]
        direction, use, shapes = layout["pins"][name]
        if pin["shapes"] != shapes:
            faults.append(f"{name} LEF {describe(pin['shapes'], die_nm)} DEF {describe(shapes, die_nm)}")
        elif pin["direction"] != direction or pin["use"] != use:
            faults.append(f"{name} LEF {pin['direction']} {pin['use']} DEF {direction} {use}")
    edges = {}
    for name, pin in lef["pins"].items():
        if name not in SUPPLY_PINS:
            for _, box in pin["shapes"]:
                edges[edge(box, die_nm)] = edges.get(edge(box, die_nm), 0) + 1
    detail = (f"{len(lef['pins'])} LEF pins, {len(layout['pins'])} DEF ports, "
              f"signal shapes by edge {dict(sorted(edges.items()))}")
    check.judge("lef pins", not faults, detail + (f", {len(faults)} differ: {'; '.join(faults[:3])}" if faults else ""))

    faults = []
    for name, use in SUPPLY_PINS.items():
        pin = lef["pins"].get(name)
        layers = sorted({layer for layer, _ in pin["shapes"]}) if pin else []
        if not pin or pin["use"] != use or layers != [SUPPLY_LAYER]:
            faults.append(f"{name} {pin['use'] if pin else 'missing'} on {layers}")
    check.judge("lef supply pins", not faults,
                f"VDD and VSS on {SUPPLY_LAYER} only" if not faults else "; ".join(faults))

    covered = [layer for layer in obs_layers if die_nm in lef["obs"].get(layer, set())]
    check.judge("lef obstructions", covered == obs_layers and sorted(lef["obs"]) == sorted(obs_layers),
                f"whole die on {' '.join(covered)}; layers obstructed {' '.join(sorted(lef['obs']))}, "
                f"wanted {' '.join(obs_layers)}")


def check_ports(check, label, found, wanted):
    missing = sorted(set(wanted) - set(found))
    extra = sorted(set(found) - set(wanted))
    turned = sorted(name for name in set(found) & set(wanted) if found[name] != wanted[name])
    faults = [f"missing {missing[:3]}"] * bool(missing) + [f"extra {extra[:3]}"] * bool(extra) + \
             [f"direction {turned[:3]}"] * bool(turned)
    detail = f"{len(found)} pins, {len(wanted)} ports"
    check.judge(label, not faults, detail + (", " + "; ".join(faults) if faults else ""))


def check_same_text(check, label, path, reference):
    lines, wanted = open(path).read().splitlines(), open(reference).read().splitlines()
    first = next((number for number, (line, other) in enumerate(zip(lines, wanted), 1) if line != other), None)
    if first is None and len(lines) != len(wanted):
        first = min(len(lines), len(wanted)) + 1
    check.judge(label, first is None,
                f"{len(lines)} lines, " + (f"same text as {reference}" if first is None else
                                           f"differs from {reference} at line {first}"))


def check_timing(check, corner, block, model, tolerance):
    # Both sessions read the timing model's SDC with port delays from the clock port, so that the difference of
    # slack at a port is the model's error in setup or hold there, or in clock-to-output at an output
    for label, prefix in PORT_GROUPS:
        ports = sorted(name for name in block if name.startswith(prefix))
        figures = {"setup": [], "hold": [], "clock-to-output max": [], "clock-to-output min": []}
        faults = []
        for name in ports:
            if name not in model:
                faults.append(f"{name} not in the model")
                continue
            direction, block_setup, block_hold = block[name]
            _, model_setup, model_hold = model[name]
            kinds = ("setup", "hold") if direction == "input" else ("clock-to-output max", "clock-to-output min")
            for kind, block_slack, model_slack in zip(kinds, (block_setup, block_hold), (model_setup, model_hold)):
                if block_slack is None and model_slack is None:
                    continue
                if block_slack is None or model_slack is None:
                    faults.append(f"{name} {kind} timed in {'the model' if block_slack is None else 'the block'} only")
                    continue
                figures[kind].append((abs(model_slack - block_slack), model_slack - block_slack, name))
        worst = []
        for kind, differences in figures.items():
            if not differences:
                faults.append(f"no {kind} timed")
                continue
            size, signed, name = max(differences)
            worst.append(f"{kind} {signed * 1000:+.1f} ps ({name})")
            if size > tolerance:
                faults.append(f"{kind} {signed * 1000:+.1f} ps at {name}")
        timed = sum(len(differences) for differences in figures.values())
        check.judge(f"{corner} {label} timing", bool(ports) and not faults,
                    f"{len(ports)} ports, {timed} figures, worst model - block: {', '.join(worst)}; "
                    f"limit {tolerance * 1000:g} ps" + (f"; {'; '.join(faults[:3])}" if faults else ""))


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

def write_wrapper(netlist, out):
    """A top that holds one instance of the block, for timing its model."""
    text = open(netlist).read()
    module = re.search(r"^\s*module\s+(\S+?)\s*\(", text, re.MULTILINE)
    if not module:
        raise SystemExit(f"check_views: no module in {netlist}")
    end = text.find("endmodule", module.end())
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", text[module.end():end],
                              re.MULTILINE)
    names = [name.strip() for _, _, declared in declarations for name in declared.split(",")]
    with open(out, "w") as file:
        file.write(f"// Generated by check_views.py from {netlist}\n")
        file.write(f"module view_wrapper ({', '.join(names)});\n")
        for direction, width, declared in declarations:
            file.write(f"  {direction} {width + ' ' if width else ''}{declared.strip()};\n")
        file.write(f"  {module.group(1)} block ({', '.join(f'.{name}({name})' for name in names)});\n")
        file.write("endmodule\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("netlist")
    wrapper.add_argument("out")
    check = commands.add_parser("check")
    check.add_argument("--lef", required=True)
    check.add_argument("--def", dest="def_file", required=True)
    check.add_argument("--netlist", required=True)
    check.add_argument("--power-netlist", required=True)
    check.add_argument("--layout-netlist", required=True)
    check.add_argument("--obs-layers", nargs="+", required=True)
    check.add_argument("--model", nargs=4, action="append", required=True,
                       metavar=("CORNER", "LIB", "BLOCK_SLACK", "MODEL_SLACK"))
    check.add_argument("--tolerance", type=float, default=TOLERANCE)
    args = parser.parse_args()

    if args.command == "wrapper":
        write_wrapper(args.netlist, args.out)
        return

    checker = Checker()
    lef = read_lef(args.lef)
    layout = read_def_pins(args.def_file)
    check_lef(checker, lef, layout, args.obs_layers)

    check_same_text(checker, "netlist", args.netlist, args.layout_netlist)
    top, ports = read_netlist(args.netlist)
    power_top, power_ports = read_netlist(args.power_netlist)
    wanted = dict(ports, **{name: "inout" for name in SUPPLY_PINS})
    check_ports(checker, "power netlist ports", power_ports, wanted)
    checker.judge("cell names", lef["name"] == top == power_top, f"LEF {lef['name']}, netlists {top} and {power_top}")

    for corner, liberty, block_slack, model_slack in args.model:
        cell, pins = read_liberty(liberty)
        checker.judge(f"{corner} liberty cell", cell == top, f"{cell} in {liberty}, netlist {top}")
        check_ports(checker, f"{corner} liberty pins", pins, ports)
        check_timing(checker, corner, read_slack(block_slack), read_slack(model_slack), args.tolerance)

    print(f"check_views: {checker.failures} failed")
    sys.exit(1 if checker.failures else 0)


if __name__ == "__main__":
    main()
