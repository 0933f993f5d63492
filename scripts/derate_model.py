#!/usr/bin/env python3
# ==============================================================================
# derate_model.py  Timing model with the SDC's derates on every arc
# ==============================================================================
"""Usage: derate_model.py --sdc FILE MODEL.lib OUT.lib"""

import argparse
import re
import sys

OUTPUT_ARCS  = {"rising_edge", "falling_edge"}
CLOCK_ARCS   = {"min_clock_tree_path": "early", "max_clock_tree_path": "late"}
CHECK_ARCS   = {"setup_rising", "setup_falling", "hold_rising", "hold_falling", "recovery_rising", "recovery_falling",
                "removal_rising", "removal_falling", "min_pulse_width", "minimum_period"}
DELAY_TABLES = ("cell_rise", "cell_fall")


def read_derates(path):
    """{early|late: factor}, where cells and wires share one factor on each side."""
    found = {"early": {}, "late": {}}
    for line in open(path):
        words = line.split()
        if not words or words[0] != "set_timing_derate":
            continue
        side = "early" if "-early" in words else "late" if "-late" in words else None
        kinds = [word for word in ("-cell_delay", "-net_delay") if word in words]
        factors = [word for word in words[1:] if re.fullmatch(r"[0-9.]+", word)]
        if side is None or len(factors) != 1 or len(words) != 3 + len(kinds):
            sys.exit(f"derate_model: can't apply '{line.strip()}' to a model")
        for kind in kinds or ["-cell_delay", "-net_delay"]:
            found[side][kind] = float(factors[0])
    derates = {}
    for side, kinds in found.items():
        values = set(kinds.values())
        if len(values) > 1:
            sys.exit(f"derate_model: {side} derates of cells and wires differ ({kinds}), no one factor fits an arc")
        derates[side] = values.pop() if values else 1.0
    return derates


def scale_line(line, factor):
    def scaled(number):
        return f"{float(number.group(0)) * factor:.5f}".rstrip("0").rstrip(".")

    def scaled_list(quoted):
        return '"' + re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", scaled, quoted.group(1)) + '"'
    return re.sub(r'"([^"]*)"', scaled_list, line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("model")
    parser.add_argument("out")
    args = parser.parse_args()

    derates = read_derates(args.sdc)
    lines = open(args.model).read().splitlines(keepends=True)

    # Each timing group is read whole, then its delay tables are scaled by the side that the group stands for. The
    # model gives every clocked output arc twice, the early one with an sdf_cond.
    out, counts, pairs, pin, index = [], {"output": 0, "clock tree": 0}, {}, None, 0
    while index < len(lines):
        line = lines[index]
        named = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if named:
            pin = named.group(1)
        if not re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            out.append(line)
            index += 1
            continue
        depth, group = 0, []
        while True:
            group.append(lines[index])
            depth += lines[index].count("{") - lines[index].count("}")
            index += 1
            if depth == 0:
                break
        body = "".join(group)
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        kind = kind.group(1) if kind else "combinational"
        if kind in CHECK_ARCS:
            out.extend(group)
            continue
        if kind in OUTPUT_ARCS:
            side = "early" if "sdf_cond" in body else "late"
            related = re.search(r"related_pin\s*:\s*\"?(\w+)", body)
            arc = (pin, related.group(1) if related else "", kind)
            pairs.setdefault(arc, {"early": 0, "late": 0})[side] += 1
            counts["output"] += 1
        elif kind in CLOCK_ARCS:
            side = CLOCK_ARCS[kind]
            counts["clock tree"] += 1
        else:
            sys.exit(f"derate_model: no rule for {kind} arcs")
        table = None
        for member in group:
            opened = re.match(r"\s*(\w+)\s*\(", member)
            if opened and member.rstrip().endswith("{"):
                table = opened.group(1)
            elif member.strip() == "}":
                table = None
            if table in DELAY_TABLES and '"' in member:
                member = scale_line(member, derates[side])
            out.append(member)

    if not counts["output"]:
        sys.exit(f"derate_model: {args.model} has no clocked output arc")
    unpaired = [arc for arc, sides in pairs.items() if sides["early"] != 1 or sides["late"] != 1]
    if unpaired:
        sys.exit(f"derate_model: {len(unpaired)} clocked output arcs not one early and one late group, "
                 f"first {unpaired[0]}")
    note = (f"  /* derate_model.py scaled the clock-to-output and clock tree arcs by the derates of the checks, "
            f"late {derates['late']:g} and early {derates['early']:g}. */\n")
    at = next(number for number, line in enumerate(out) if re.match(r"\s*library\s*\(", line))
    out.insert(at + 1, note)
    with open(args.out, "w") as file:
        file.writelines(out)
    print(f"derate_model: {counts['output']} clocked output and {counts['clock tree']} clock tree arcs, "
          f"late {derates['late']:g}, early {derates['early']:g}")


if __name__ == "__main__":
    main()
