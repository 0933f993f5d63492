#!/usr/bin/env python3
# ==============================================================================
# capture_mask.py  Bank read registers to mask in scan capture
# ==============================================================================
"""Usage: capture_mask.py --netlist ROUTED.v --sdc FUNC.sdc --liberty FILE... [--rst]

Traces every bank's DOUT pins forward through combinational cells of a flat netlist and compares the registers that
they reach with the read registers below. The SDC must give the two-cycle read from every bank's clock pin.
"""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

# Read registers of the 480-user derivative, by RTL name
READ_REGISTERS = [
    # Loop, E4 from the configuration and state banks
    "u_loop.target[*]",
    "u_loop.enable",
    "u_loop.sir_target[*]",
    "u_loop.sir_floor[*]",
    "u_loop.ss_step[*]",
    "u_loop.ss_period[*]",
    "u_loop.restart",
    "u_loop.acc_word[*]",
    "u_loop.count_word[*]",
    "u_loop.ss_total_word[*]",
    "u_loop.tpc_total_word[*]",
    "u_loop.window_count_word[*]",

    # OAM reads
    "u_loop.config_oam_data[*]",
    "u_loop.state_oam_data[*]",
    "u_oam.log_oam_data[*]",
    "u_profile.g_slice[*].u_slice.oam_entry[*]",

    # Profile lanes, old values
    "u_profile.g_slice[*].u_slice.g_lane[*].g_live.old_value[*]",
]

# Synthesis appends the register kind to a register's name
KIND_SUFFIX = re.compile(r"\$_\w+_$")

SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable", "memory"}


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

def read_liberty(paths):
    """Cell name -> {"pins": {name: direction}, "sequential": bool, "data": pin set}"""
    cells = {}
    token = re.compile(r"(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{|(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;|(\})")
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", open(path, errors="replace").read(), flags=re.DOTALL)
        text = text.replace("\\\n", " ")
        stack = []
        cell = pin = None
        for found in token.finditer(text):
            if found[1]:
                group, name = found[1], found[2].strip('"')
                stack.append(group)
                if group == "cell":
                    cell = cells[name] = {"pins": {}, "sequential": False}
                elif group in ("pin", "bus", "bundle") and cell is not None and len(stack) == 3:
                    pin = name
                elif group in SEQUENTIAL_GROUPS and cell is not None:
                    cell["sequential"] = True
            elif found[3]:
                key, value = found[3], found[4].strip()
                if cell is not None and key == "clock_gating_integrated_cell":
                    cell["sequential"] = True
                if cell is not None and pin is not None and key == "direction" and len(stack) == 3:
                    cell["pins"][pin] = value
            elif found[5]:
                if not stack:
                    raise SystemExit(f"capture_mask: unbalanced braces in {path}")
                group = stack.pop()
                if group == "cell":
                    cell = None
                elif group in ("pin", "bus", "bundle") and len(stack) == 2:
                    pin = None
        if stack:
            raise SystemExit(f"capture_mask: {path} ends inside a group")
    return cells


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def split_items(text):
    """Comma-separated items of a connection list, at the outer level"""
    items, depth, start, index = [], 0, 0, 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            items.append(text[start:index])
            start = index + 1
        index += 1
    items.append(text[start:])
    return [item.strip() for item in items if item.strip()]


def net_name(name):
    return name[1:] if name.startswith("\\") else name


def expand(expression, widths):
    """Bit nets of an expression, most significant first; None for a constant bit"""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise SystemExit(f"capture_mask: unparsed concatenation {expression[:60]}")
        bits = []
        for item in split_items(expression[1:-1]):
            bits.extend(expand(item, widths))
        return bits
    if found := re.fullmatch(r"(\d+)'[bBhHdD][0-9a-fA-FxXzZ_]+", expression):
        return [None] * int(found[1])
    if found := re.fullmatch(rf"({IDENTIFIER})\s*\[(\d+)\]", expression):
        return [f"{net_name(found[1])}[{found[2]}]"]
    if found := re.fullmatch(rf"({IDENTIFIER})\s*\[(\d+):(\d+)\]", expression):
        high, low = int(found[2]), int(found[3])
        step = -1 if high >= low else 1
        return [f"{net_name(found[1])}[{bit}]" for bit in range(high, low + step, step)]
    if re.fullmatch(IDENTIFIER, expression):
        name = net_name(expression)
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]
    raise SystemExit(f"capture_mask: unparsed connection {expression[:60]}")


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    modules = re.findall(r"^\s*module\s+(\S+)", text, flags=re.MULTILINE)
    if len(modules) != 1:
        raise SystemExit(f"capture_mask: {path} holds {len(modules)} modules, a flat netlist holds one")
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]

    widths, outputs, instances = {}, set(), {}
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        if found := re.fullmatch(rf"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement):
            for name in split_items(found[4]):
                name = net_name(name)
                if found[2] is not None:
                    widths[name] = (int(found[2]), int(found[3]))
                if found[1] == "output":
                    outputs.update(expand(name, widths))
            continue
        if statement.startswith("assign "):
            found = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement)
            if not found:
                raise SystemExit(f"capture_mask: unparsed statement {statement[:60]}")
            instances[f"assign {len(instances)}"] = ("assign", {"Y": expand(found[1], widths),
                                                              "A": expand(found[2], widths)})
            continue
        found = re.fullmatch(rf"(\S+)\s+({IDENTIFIER})\s*\((.*)\)", statement)
        if not found:
            raise SystemExit(f"capture_mask: unparsed statement {statement[:60]}")
        pins = {}
        for item in split_items(found[3]):
            connection = re.fullmatch(r"\.(\w+)\s*\((.*)\)", item)
            if not connection:
                raise SystemExit(f"capture_mask: unparsed connection {item[:60]} of {found[2]}")
            pins[connection[1]] = expand(connection[2], widths)
        instances[net_name(found[2])] = (found[1], pins)
    return instances, outputs


# ------------------------------------------------------------------------------
# SDC
# ------------------------------------------------------------------------------

def read_bank_clocks(path):
    """Pin patterns of the two-cycle read, after checking the exceptions' form"""
    variables, exceptions, failures = {}, [], []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if found := re.fullmatch(r"set\s+(\w+)\s+\[get_pins\s+\{?([^}\]]+)\}?\]", line):
            variables[found[1]] = found[2].split()
        elif line.startswith("set_multicycle_path"):
            tokens = line.split()[1:]
            options = {}
            while tokens:
                option = tokens.pop(0)
                if option in ("-setup", "-hold") and tokens and tokens[0].isdigit():
                    options[option] = int(tokens.pop(0))
                elif option == "-from" and tokens and tokens[0].startswith("$"):
                    options[option] = tokens.pop(0)[1:]
                else:
                    failures.append(f"line {number}: option {option} of set_multicycle_path not read")
                    break
            exceptions.append((number, options))
    setup = [options for _, options in exceptions if options.get("-setup") == 2 and "-hold" not in options]
    hold = [options for _, options in exceptions if options.get("-hold") == 1 and "-setup" not in options]
    if len(setup) != 1 or len(hold) != 1 or len(exceptions) != 2:
        failures.append(f"{len(exceptions)} multicycle exceptions, expected one setup 2 and one hold 1")
    sources = {options.get("-from") for options in setup + hold}
    if len(sources) != 1 or None in sources or next(iter(sources)) not in variables:
        failures.append(f"the exceptions start from {sorted(map(str, sources))}, not one set of pins")
        return [], failures
    return variables[next(iter(sources))], failures


# ------------------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------------------

def pattern_regex(pattern):
    return re.compile(re.escape(pattern).replace(r"\[\*\]", r"\[\d+\]") + r"(\[\d+\])?$")


def register_name(instance):
    return KIND_SUFFIX.sub("", instance)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--rst", action="store_true", help="print the table as reStructuredText")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    instances, outputs = read_netlist(args.netlist)
    failures = []

    missing = sorted({cell for cell, _ in instances.values() if cell != "assign" and cell not in cells})
    if missing:
        raise SystemExit(f"capture_mask: no Liberty for {', '.join(missing[:5])}")

    # Bank clock pins of the exception
    clock_patterns, sdc_failures = read_bank_clocks(args.sdc)
    failures += sdc_failures
    banks = sorted(name for name, (cell, pins) in instances.items()
                   if any(fnmatch.fnmatchcase(f"{name}/{pin}", pattern) for pin in pins for pattern in clock_patterns))
    macros = sorted(name for name, (cell, _) in instances.items()
                    if cell != "assign" and "A_DOUT" in cells[cell]["pins"])
    if not banks or banks != macros:
        failures.append(f"the exception's pins {' '.join(clock_patterns)} take {len(banks)} instances, "
                        f"the netlist has {len(macros)} banks")

    # Net loads, and each cell's output pins
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        directions = {"A": "input", "Y": "output"} if cell == "assign" else cells[cell]["pins"]
        for pin, bits in pins.items():
            if directions.get(pin) == "input":
                for bit in bits:
                    if bit is not None:
                        loads[bit].append((name, pin))

    def output_nets(name):
        cell, pins = instances[name]
        directions = {"Y": "output"} if cell == "assign" else cells[cell]["pins"]
        return [bit for pin, bits in pins.items() if directions.get(pin) == "output" for bit in bits if bit]

    # Forward from each bank's DOUT to registers, macros, clock gates and ports
    reached = defaultdict(set)
    strays = []
    for bank in macros:
        seen = set()
        front = [bit for bit in instances[bank][1]["A_DOUT"] if bit]
        while front:
            net = front.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                strays.append(f"{bank} DOUT reaches output port {net}")
            for name, pin in loads[net]:
                cell = instances[name][0]
                if cell == "assign" or not (cells[cell]["sequential"] or "A_DOUT" in cells[cell]["pins"]):
                    front.extend(output_nets(name))
                elif pin == "D" and "A_DOUT" not in cells[cell]["pins"]:
                    reached[register_name(name)].add(bank)
                else:
                    strays.append(f"{bank} DOUT reaches pin {pin} of {name} ({cell})")
    for stray in sorted(set(strays)):
        failures.append(stray)

    # Reached registers against the read registers
    registers = {register_name(name) for name, (cell, _) in instances.items()
                 if cell != "assign" and cells[cell]["sequential"] and "A_DOUT" not in cells[cell]["pins"]}
    rows, named = [], set()
    for pattern in READ_REGISTERS:
        regex = pattern_regex(pattern)
        matched = {name for name in registers if regex.match(name)}
        hit = matched & set(reached)
        named |= matched
        sources = sorted({re.sub(r"\.u_macro$", "", bank) for name in hit for bank in reached[name]})
        if not matched:
            failures.append(f"pattern {pattern} matches no register")
        elif len(hit) < len(matched):
            failures.append(f"pattern {pattern}: {len(matched) - len(hit)} of {len(matched)} registers "
                            f"reached from no bank")
        rows.append((pattern, len(hit), sources))
    unnamed = sorted(set(reached) - named)
    for name in unnamed:
        failures.append(f"unnamed register {name} reached from {', '.join(sorted(reached[name]))}")

    # Table
    total = sum(row[1] for row in rows)

    def where(sources):
        return "eight profile banks" if len(sources) == 8 else ", ".join(sources)

    if args.rst:
        width = max(len(row[0]) for row in rows) + 4
        rule = f"{'=' * width} ========= {'=' * 40}"
        print(rule)
        print(f"{'Register pattern':<{width}} Registers Banks")
        print(rule)
        for pattern, count, sources in rows:
            print(f"{'``' + pattern + '``':<{width}} {count:>9,} {where(sources)}")
        print(f"{'all':<{width}} {total:>9,}")
        print(rule)
    else:
        for pattern, count, sources in rows:
            print(f"{pattern:<62} {count:>5}  {where(sources)}")
        print(f"{'all':<62} {total:>5}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"capture_mask: {len(macros)} banks, {len(reached)} registers reached, {total} named, "
          f"{len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
