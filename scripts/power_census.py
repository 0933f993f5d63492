#!/usr/bin/env python3
# ==============================================================================
# power_census.py  Workload power by group, unit, register class and bank
# ==============================================================================
"""Usage: power_census.py --run DIR --netlist FILE --liberty FILE [--liberty FILE...] --phases FILE --out FILE

DIR is a sign-off power run (power/instances.tsv, power/clocks.log, activity/activity.tcl, activity/run.log,
report.json); --instances, --groups, --activity, --run-log and --report name one of these files instead. FILE after
--phases is the log of the phase-count bench.
"""

import argparse
import json
import random
import re
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

UNITS = ["u_est_rx", "u_combiner", "u_profile", "u_peak", "u_first_path", "u_loop", "u_cmd_tx", "u_oam", "u_axil"]
GROUPS = ["sequential", "clock", "macro", "combinational"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
LOAD_BINS = ["0", "<1%", "1-10%", "10-50%", ">50%"]
BANK_PINS = ["A_MEN", "A_WEN", "A_REN"]
PATTERNS = 256
ROUNDS = 8
CONE_CELLS = 64
CONE_DEPTH = 10
CLOCK_SLEW_NS = 0.1
GROUP_TOLERANCE = 0.001
SUPPLY_V = 1.2


class Failure(Exception):
    pass


def fail(text):
    raise Failure(text)


def need(path, what):
    path = Path(path)
    if not path.is_file():
        fail(f"missing {what}: {path}")
    return path


# ------------------------------------------------------------------------------
# Sign-off run
# ------------------------------------------------------------------------------

def read_instances(path):
    rows = {}
    with open(need(path, "instance power table")) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            fail(f"{path}: missing column {', '.join(missing)} (header: {' '.join(header)})")
        index = [header.index(name) for name in COLUMNS]
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number}: {len(fields)} fields, the header has {len(header)}")
            try:
                values = [float(fields[i]) for i in index[2:]]
            except ValueError:
                fail(f"{path} line {number}: unparsed power value: {line.strip()[:100]}")
            name = fields[index[0]]
            if name in rows:
                fail(f"{path} line {number}: instance {name} listed twice")
            rows[name] = (fields[index[1]], *values)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_groups(path):
    groups = {}
    clocks = {}
    finished = False
    for number, line in enumerate(open(need(path, "clock and group log")), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "GROUP" and len(fields) == 3 and fields[1] in ("sequential", "clock"):
            if groups.get(fields[2], fields[1]) != fields[1]:
                fail(f"{path} line {number}: {fields[2]} is in two groups")
            groups[fields[2]] = fields[1]
        elif fields[0] == "CLOCK" and len(fields) == 4:
            clocks[fields[1]] = (float(fields[2]), int(fields[3]))
        elif line.strip() == "SCRIPT FINISHED":
            finished = True
        else:
            fail(f"{path} line {number}: unparsed line: {line.strip()[:100]}")
    if not finished:
        fail(f"{path}: the group run did not finish")
    if not clocks:
        fail(f"{path}: no CLOCK line")
    return groups, clocks


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TAIL = [
    re.compile(r"^foreach \{objects setter\} \[list .*\] \{$"),
    re.compile(r"^\s+foreach object \$objects \{$"),
    re.compile(r"^\s+set name \[string map .*\]$"),
    re.compile(r"^\s+if \{\[info exists ::so::activity\(\$name\)\]\} \{ \$setter \$object \{\*\}\$::so::activity\(\$name\) \}$"),
    re.compile(r"^\s*\}$"),
]


def read_activity(path):
    activity = {}
    for number, line in enumerate(open(need(path, "activity file")), 1):
        line = line.rstrip("\n")
        match = ACTIVITY_LINE.match(line)
        if match:
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                fail(f"{path} line {number}: unparsed activity: {line[:100]}")
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, duty)
        elif line.strip() and not any(pattern.match(line) for pattern in ACTIVITY_TAIL):
            fail(f"{path} line {number}: unparsed line: {line[:100]}")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_run_log(path):
    clocks = {}
    windows = None
    passed = False
    for line in open(need(path, "workload run log")):
        fields = line.split()
        if line.startswith("SIGNOFF clock") and len(fields) == 5:
            clocks[fields[2]] = (float(fields[3]), int(fields[4]))
        match = re.match(r"CASE \S+: \d+ stream lines, (\d+) good windows", line)
        if match:
            windows = int(match.group(1))
        passed |= line.strip() == "BENCH PASS"
    if not clocks:
        fail(f"{path}: no 'SIGNOFF clock' line")
    if not passed:
        fail(f"{path}: the workload did not pass")
    return clocks, windows


def read_report(path):
    report = json.loads(need(path, "run report").read_text())
    figures = report.get("figures", {})
    wanted = ["power_mw", "leakage_power_mw", "workload_ns"] + [f"{group}_power_mw" for group in GROUPS]
    missing = [name for name in wanted if name not in figures]
    if missing:
        fail(f"{path}: missing figure {', '.join(missing)}")
    return report.get("name", "?"), figures


def read_phases(path):
    phases = {}
    states = defaultdict(Counter)
    unknown = None
    passed = False
    for number, line in enumerate(open(need(path, "phase-count log")), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "PHASE" and len(fields) == 3:
            phases[fields[1]] = int(fields[2])
        elif fields[0] == "STATE" and len(fields) == 9:
            flags = dict(field.split("=") for field in fields[3:8])
            key = tuple(int(flags[name]) for name in ("init", "pipeline", "men", "wen", "ren"))
            states[fields[2]][(fields[1], *key)] += int(fields[8])
        elif fields[0] == "UNKNOWN" and len(fields) == 2:
            unknown = int(fields[1])
        elif line.strip() == "BENCH PASS":
            passed = True
        elif fields[0] in ("STATE", "PHASE", "UNKNOWN"):
            fail(f"{path} line {number}: unparsed line: {line.strip()[:100]}")
    if not passed:
        fail(f"{path}: the phase-count run did not pass")
    if not phases or not states or unknown is None:
        fail(f"{path}: no PHASE, STATE or UNKNOWN lines")
    return phases, states, unknown


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+!\']+(?:\[[\d:]+\])?|[(){};,:]')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", need(path, "Liberty").read_text(), flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = [token for token in LIBERTY_TOKEN.findall(text)]
    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            if not stack:
                fail(f"{path}: unbalanced braces")
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < count else ""
        if following == ":":
            stack[-1].attributes[name] = tokens[position + 2].strip('"')
            position += 3
        elif following == "(":
            end = tokens.index(")", position + 2)
            args = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
            if end + 1 < count and tokens[end + 1] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes.setdefault(name, []).append(args)
                position = end + 1
        else:
            fail(f"{path}: unparsed Liberty text near '{' '.join(tokens[position:position + 6])[:80]}'")
    if len(stack) != 1:
        fail(f"{path}: unbalanced braces")
    libraries = root.find("library")
    if len(libraries) != 1:
        fail(f"{path}: expected one library group")
    return libraries[0]


def table_value(group, slew):
    if group is None:
        return 0.0
    values = [float(value) for row in group.attributes.get("values", [[]]) for part in row
              for value in part.replace("\\", " ").split(",") if value.strip()]
    if not values:
        return 0.0
    index = group.attributes.get("index_1")
    if not index or len(values) == 1:
        return values[0]
    points = [float(value) for value in index[0][0].split(",")]
    # Energy tables of an input pin vary by slew alone; a second index would be the output load
    values = values[:len(points)]
    if slew <= points[0]:
        return values[0]
    for lower in range(len(points) - 1):
        if slew <= points[lower + 1]:
            share = (slew - points[lower]) / (points[lower + 1] - points[lower])
            return values[lower] + share * (values[lower + 1] - values[lower])
    return values[-1]


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.capacitance = {}
        self.clock_pins = set()
        self.sequential = False
        self.clock_gate = False
        self.memory = False
        self.buses = {}
        self.power = defaultdict(list)


def read_liberty(paths):
    cells = {}
    for path in paths:
        library = parse_liberty(path)
        for group in library.find("cell"):
            cell = Cell(group.args[0])
            cell.memory = bool(group.find("memory"))
            cell.clock_gate = "clock_gating_integrated_cell" in group.attributes
            for storage in group.find("ff") + group.find("latch"):
                cell.sequential = True
                for key in ("clocked_on", "enable"):
                    if key in storage.attributes:
                        cell.clock_pins |= set(re.findall(r"[A-Za-z_]\w*", storage.attributes[key]))
            pins = [(pin, None) for pin in group.find("pin")]
            for bus in group.find("bus"):
                pins += [(pin, bus) for pin in bus.find("pin")]
                cell.buses[bus.args[0]] = len({name for pin in bus.find("pin")
                                               for name in expand_pin_names(pin.args[0])})
            for pin, bus in pins:
                names = expand_pin_names(pin.args[0])
                holder = pin if "direction" in pin.attributes or bus is None else bus
                for name in names:
                    cell.directions[name] = holder.attributes.get("direction", pin.attributes.get("direction", "?"))
                    if "function" in pin.attributes:
                        cell.functions[name] = pin.attributes["function"]
                    if "capacitance" in pin.attributes:
                        cell.capacitance[name] = float(pin.attributes["capacitance"])
                    elif "capacitance" in holder.attributes:
                        cell.capacitance[name] = float(holder.attributes["capacitance"])
                    for power in pin.find("internal_power"):
                        cell.power[name].append((power.attributes.get("when", ""), power.attributes.get("related_pin"),
                                                 power.find("rise_power"), power.find("fall_power")))
            if cell.clock_gate:
                cell.clock_pins = {name for name, pin in ((pin.args[0], pin) for pin, _ in pins)
                                   if pin.attributes.get("clock_gate_clock_pin") == "true"}
            cells[cell.name] = cell
    return cells


def expand_pin_names(text):
    match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", text)
    if not match:
        return [text]
    high, low = int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return [f"{match.group(1)}[{index}]" for index in range(high, low + step, step)]


# Liberty function to a Python expression on integers holding one pattern per bit
def compile_function(text, where):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()} & M)"
        if token == "(":
            inner = either()
            if take() != ")":
                fail(f"unparsed function {text!r} of {where}")
            result = f"({inner})"
        elif token == "1":
            result = "M"
        elif token == "0":
            result = "0"
        elif token and re.match(r"[A-Za-z_]", token):
            result = f"v_{token}"
        else:
            fail(f"unparsed function {text!r} of {where}")
        while peek() == "'":
            take()
            result = f"(~{result} & M)"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def both():
        result = exclusive()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(", "1", "0")
                                                                or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {both()})"
        return result

    expression = either()
    if position != len(tokens):
        fail(f"unparsed function {text!r} of {where}")
    names = sorted(set(re.findall(r"v_(\w+)", expression)))
    code = eval(f"lambda M, {', '.join('v_' + name for name in names)}: {expression}" if names
                else f"lambda M: {expression}")
    return names, code


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

NET_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-F]+|[().,{}]")


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path, cells):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", need(path, "netlist").read_text(), flags=re.S)
    ports = {}
    instances = {}
    modules = 0
    for number, statement in enumerate(text.split(";"), 1):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        head = statement.split(None, 1)[0]
        if head == "module":
            modules += 1
            continue
        if head in ("input", "output", "inout"):
            match = re.match(r"^(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
            if not match:
                fail(f"{path}: unparsed port declaration: {statement[:80]}")
            for name in [net_name(part.strip()) for part in match.group(4).split(",")]:
                if match.group(2) is None:
                    ports[name] = match.group(1)
                else:
                    high, low = int(match.group(2)), int(match.group(3))
                    for index in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{index}]"] = match.group(1)
            continue
        if head in ("wire", "supply0", "supply1"):
            continue
        tokens = NET_TOKEN.findall(statement)
        if "".join(tokens).replace("\\", "") != re.sub(r"\s+", "", statement).replace("\\", ""):
            fail(f"{path}: unparsed statement: {statement[:80]}")
        if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
            fail(f"{path}: unparsed statement: {statement[:80]}")
        master, name = tokens[0], net_name(tokens[1])
        if master not in cells:
            fail(f"{path}: instance {name} is of {master}, which no Liberty defines")
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] == ",":
                position += 1
                continue
            if not (tokens[position] == "." or tokens[position].startswith(".")):
                fail(f"{path}: unparsed connection of {name}: {' '.join(tokens[position:position + 4])}")
            pin = tokens[position + 1]
            if tokens[position + 2] != "(":
                fail(f"{path}: unparsed connection of {name}.{pin}")
            end = position + 3
            depth = 1
            while depth:
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                end += 1
            inside = [token for token in tokens[position + 3:end - 1] if token not in (",", "{", "}")]
            if len(inside) == 1:
                pins[pin] = net_name(inside[0])
            elif len(inside) > 1:
                width = cells[master].buses.get(pin)
                if width != len(inside):
                    fail(f"{path}: {name}.{pin} joins {len(inside)} nets, its bus has {width}")
                for bit, net in zip(expand_pin_names(f"{pin}[{width - 1}:0]"), inside):
                    pins[bit] = net_name(net)
            position = end
        instances[name] = (master, pins)
    if modules != 1:
        fail(f"{path}: expected one flat module, found {modules}")
    return ports, instances


class Design:
    def __init__(self, ports, instances, cells):
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
            else:
                self.loads[port].append(("", port))
        for name, (master, pins) in instances.items():
            cell = cells[master]
            for pin, net in pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    fail(f"instance {name} ({master}) has pin {pin}, which the Liberty does not give")
                if direction == "output":
                    if net in self.driver:
                        fail(f"net {net} has two drivers: {self.driver[net]} and {name}.{pin}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def cell(self, name):
        return self.cells[self.instances[name][0]]

    def net(self, name, pin):
        return self.instances[name][1].get(pin)

    # A buffer or inverter: one input, the output its copy or complement
    def follower(self, name):
        cell = self.cell(name)
        if cell.sequential or cell.clock_gate or cell.memory:
            return None
        inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
        outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = cell.functions.get(outputs[0], "").replace(" ", "")
        if function == inputs[0]:
            return inputs[0], False
        if function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
            return inputs[0], True
        return None


# ------------------------------------------------------------------------------
# Clock structure
# ------------------------------------------------------------------------------

def trace_clock(design, net):
    """Root port, gates on the way (nearest first) and the first cell that stops the walk."""
    gates = []
    seen = 0
    while seen < 200:
        seen += 1
        if net not in design.driver:
            return None, gates, f"net {net} has no driver"
        name, pin = design.driver[net]
        if not name:
            return pin, gates, None
        cell = design.cell(name)
        if cell.clock_gate:
            gates.append(name)
            net = design.net(name, next(iter(cell.clock_pins)))
            continue
        step = design.follower(name)
        if step is None:
            return None, gates, f"{name} ({cell.name})"
        net = design.net(name, step[0])
    return None, gates, "loop"


def unit_by_name(name):
    if name.startswith("spare_"):
        return "other"
    head = name.split(".", 1)[0]
    if "." in name:
        return head if head in UNITS else "other"
    return None


def assign_units(design, rows, groups):
    units = {}
    for name in rows:
        unit = unit_by_name(name)
        if unit is None and groups.get(name) == "clock":
            unit = "clock tree"
        if unit is not None:
            units[name] = unit
    # Logic without a hierarchical name takes the unit of the nearest named cell that it feeds
    queue = deque()
    for name in sorted(design.instances):
        unit = units.get(name)
        if unit in UNITS:
            cell = design.cell(name)
            for pin, net in sorted(design.instances[name][1].items()):
                if cell.directions.get(pin) == "input" and pin not in cell.clock_pins:
                    queue.append((net, unit))
    by_fanout = 0
    while queue:
        net, unit = queue.popleft()
        driver = design.driver.get(net)
        if not driver or not driver[0] or driver[0] in units:
            continue
        name = driver[0]
        units[name] = unit
        by_fanout += 1
        cell = design.cell(name)
        for pin, net in sorted(design.instances[name][1].items()):
            if cell.directions.get(pin) == "input":
                queue.append((net, unit))
    for name in rows:
        units.setdefault(name, "other")
    return units, by_fanout


# ------------------------------------------------------------------------------
# Load enables
# ------------------------------------------------------------------------------

class Cone:
    """The combinational fan-in of one net, cut at registers, ports, macros and the size limits."""

    def __init__(self, design, top, functions):
        self.design = design
        self.order = []
        self.leaves = set()
        self.depth = {top: 0}
        self.cut = False
        self.constants = {}
        visiting = set()
        done = set()

        def visit(net, depth):
            if net in done or net in visiting:
                return
            visiting.add(net)
            self.depth[net] = min(self.depth.get(net, depth), depth)
            driver = design.driver.get(net)
            name = driver[0] if driver else ""
            cell = design.cell(name) if name else None
            if not name or cell.sequential or cell.clock_gate or cell.memory:
                self.leaves.add(net)
            elif depth >= CONE_DEPTH or len(self.order) >= CONE_CELLS:
                self.leaves.add(net)
                self.cut = True
            elif (cell.name, driver[1]) not in functions:
                self.leaves.add(net)
            else:
                names, code = functions[(cell.name, driver[1])]
                if not names:
                    self.constants[net] = code
                else:
                    inputs = [design.net(name, pin) for pin in names]
                    for source in inputs:
                        visit(source, depth + 1)
                    self.order.append((net, code, inputs))
            visiting.discard(net)
            done.add(net)

        visit(top, 0)
        self.top = top

    def evaluate(self, values, mask, forced=None):
        values = dict(values)
        for net, code in self.constants.items():
            values[net] = code(mask)
        if forced:
            values.update(forced)
        for net, code, inputs in self.order:
            if forced and net in forced:
                continue
            values[net] = code(mask, *(values[source] for source in inputs))
        return values[self.top]


def find_enables(design, registers, functions, seed):
    """For each register: 'none', 'feedback' or ('enable', net, hold value) from its D cone."""
    generator = random.Random(seed)
    mask = (1 << (PATTERNS * ROUNDS)) - 1
    results = {}
    cut = 0
    for name in sorted(registers):
        q_net = design.net(name, "Q")
        d_net = design.net(name, "D")
        if q_net is None or d_net is None:
            results[name] = ("none", None, None)
            continue
        cone = Cone(design, d_net, functions)
        cut += cone.cut
        if q_net not in cone.leaves:
            results[name] = ("none", None, None)
            continue
        values = {leaf: leaf_patterns(generator) for leaf in sorted(cone.leaves)}
        flipped = dict(values)
        flipped[q_net] = ~values[q_net] & mask
        base = cone.evaluate(values, mask)
        if base == cone.evaluate(flipped, mask):
            results[name] = ("none", None, None)
            continue
        if base == values[q_net]:
            results[name] = ("hold", None, None)
            continue
        candidates = sorted((depth, net) for net, depth in cone.depth.items() if net not in (d_net, q_net)
                            and net not in cone.constants)
        found = None
        for _, net in candidates:
            for value in (0, mask):
                if cone.evaluate(values, mask, {net: value}) == values[q_net]:
                    found = (net, 1 if value else 0)
                    break
            if found:
                break
        if found is None:
            results[name] = ("feedback", None, None)
        else:
            results[name] = ("enable", *canonical_enable(design, *found))
    return results, cut


TYPES = ["enable by name", "no enable by name", "no type"]


def name_type(name):
    match = re.search(r"\$_(S?DFFE?)\w*_$", name)
    if not match:
        return TYPES[2]
    return TYPES[0] if match.group(1).endswith("E") else TYPES[1]


def leaf_patterns(generator):
    """Patterns of one cone input: a first round at even odds, then rounds biased towards 0 or 1, so that a
    condition on many inputs at once (a counter's carry) still turns up."""
    value = generator.getrandbits(PATTERNS)
    for round_index in range(1, ROUNDS):
        extra = generator.choice((-4, -1, 0, 1, 4))
        bits = generator.getrandbits(PATTERNS)
        for _ in range(abs(extra)):
            bits = bits & generator.getrandbits(PATTERNS) if extra < 0 else bits | generator.getrandbits(PATTERNS)
        value |= bits << (PATTERNS * round_index)
    return value


def canonical_enable(design, net, hold):
    # Walk up through buffers and inverters to the net that drives the select
    seen = 0
    while seen < 50:
        seen += 1
        driver = design.driver.get(net)
        if not driver or not driver[0]:
            break
        step = design.follower(driver[0])
        if step is None:
            break
        net = design.net(driver[0], step[0])
        hold ^= step[1]
    return net, hold


# ------------------------------------------------------------------------------
# Power arithmetic
# ------------------------------------------------------------------------------

def duty_of(expression, duties, where):
    """Probability of a Liberty condition with independent inputs, as the timer takes it."""
    if not expression:
        return 1.0
    names, code = compile_function(expression, where)
    probability = 0.0
    for pattern in range(1 << len(names)):
        weight = 1.0
        arguments = []
        for position, pin in enumerate(names):
            bit = (pattern >> position) & 1
            weight *= duties[pin] if bit else 1.0 - duties[pin]
            arguments.append(bit)
        if code(1, *arguments) & 1:
            probability += weight
    return probability


def pin_energy(cell, pin, slew, duties, where):
    """Mean internal energy (pJ) of one transition of an input pin, weighted by its conditions."""
    total = 0.0
    for when, related, rise, fall in cell.power.get(pin, []):
        if related:
            continue
        rise_value = table_value(rise[0] if rise else None, slew)
        fall_value = table_value(fall[0] if fall else None, slew)
        total += (rise_value + fall_value) / 2 * duty_of(when, duties, where)
    return total


def condition_matches(when, values, where):
    names, code = compile_function(when, where)
    return bool(code(1, *(values[name] for name in names)) & 1)


def lookup(activity, pin):
    if pin not in activity:
        fail(f"no activity for {pin}")
    return activity[pin]


def connected_duties(design, activity, name):
    """Static probability of each connected pin of an instance."""
    return {pin: lookup(activity, f"{name}.{pin}")[1] for pin in design.instances[name][1]}


def load_bin(rate):
    if rate <= 0:
        return "0"
    if rate < 0.01:
        return "<1%"
    if rate < 0.10:
        return "1-10%"
    if rate <= 0.50:
        return "10-50%"
    return ">50%"


# ------------------------------------------------------------------------------
# Report text
# ------------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.lines = []

    def title(self, text):
        self.lines += ["", "=" * 100, text, "=" * 100, ""]

    def text(self, *lines):
        self.lines += list(lines)

    def table(self, headers, rows, note=None):
        rows = [[cell if isinstance(cell, str) else f"{cell}" for cell in row] for row in rows]
        widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]

        def line(row):
            return "  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                             for column, (cell, width) in enumerate(zip(row, widths))).rstrip()

        self.lines.append(line(headers))
        self.lines.append("  ".join("-" * width for width in widths))
        self.lines += [line(row) for row in rows]
        if note:
            self.lines.append(note)
        self.lines.append("")


def mw(watts):
    return f"{watts * 1e3:.3f}"


def pct(share):
    return f"{100 * share:.1f}%"


# ------------------------------------------------------------------------------
# Census
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", default="")
    parser.add_argument("--instances")
    parser.add_argument("--groups")
    parser.add_argument("--activity")
    parser.add_argument("--run-log")
    parser.add_argument("--report")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="cell and macro Liberty, once a file")
    parser.add_argument("--phases", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--unclassified-limit", type=float, default=0.001,
                        help="largest share of instances or registers left unclassified")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    try:
        text = census(args)
    except Failure as error:
        print(f"power_census: FAIL {error}", file=sys.stderr)
        return 1
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"power_census: report written to {args.out}")
    return 0


def census(args):
    run = Path(args.run) if args.run else None

    def input_path(given, relative):
        if given:
            return given
        if run is None:
            fail(f"no --run folder and no file for {relative}")
        return run / relative

    rows = read_instances(input_path(args.instances, "power/instances.tsv"))
    groups_listed, sta_clocks = read_groups(input_path(args.groups, "power/clocks.log"))
    activity = read_activity(input_path(args.activity, "activity/activity.tcl"))
    run_clocks, windows = read_run_log(input_path(args.run_log, "activity/run.log"))
    revision, figures = read_report(input_path(args.report, "report.json"))
    phases, bank_states, unknown_states = read_phases(args.phases)
    cells = read_liberty(args.liberty)
    ports, instances = read_netlist(args.netlist, cells)
    design = Design(ports, instances, cells)

    functions = {}
    for cell in cells.values():
        for pin, function in cell.functions.items():
            if cell.directions.get(pin) == "output" and not cell.sequential and not cell.clock_gate:
                functions[(cell.name, pin)] = compile_function(function, f"{cell.name}.{pin}")

    frequency = {}
    for port in run_clocks:
        frequency[port] = lookup(activity, port)[0] / 2
    seconds = figures["workload_ns"] * 1e-9
    report = Report()

    # Groups as sign-off takes them: macros by cell, then its clock and sequential lists
    missing = [name for name in groups_listed if name not in rows]
    if missing:
        fail(f"{len(missing)} instances of the group log are not in the power table, {missing[0]} first")
    group_of = {}
    unclassified = []
    for name, (master, *_rest) in rows.items():
        cell = cells.get(master)
        if cell is None:
            unclassified.append(name)
            continue
        if cell.memory:
            group_of[name] = "macro"
        else:
            group_of[name] = groups_listed.get(name, "combinational")
        if name not in instances and (cell.directions or rows[name][4] != 0.0):
            unclassified.append(name)
        elif name in instances and instances[name][0] != master:
            fail(f"instance {name} is {master} in the power table and {instances[name][0]} in the netlist")
    if len(unclassified) > args.unclassified_limit * len(rows):
        fail(f"{len(unclassified)} of {len(rows)} instances could not be classified (limit "
             f"{pct(args.unclassified_limit)}), {unclassified[0]} first")

    totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (master, internal, switching, leakage, total) in rows.items():
        entry = totals[group_of.get(name, "unclassified")]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
    grand = sum(entry[4] for entry in totals.values())
    for group in GROUPS:
        wanted = figures[f"{group}_power_mw"] * 1e-3
        if abs(totals[group][4] - wanted) > GROUP_TOLERANCE * max(wanted, 1e-6):
            fail(f"{group} power {mw(totals[group][4])} mW from the table, {mw(wanted)} mW in the report")
    if abs(grand - figures["power_mw"] * 1e-3) > GROUP_TOLERANCE * figures["power_mw"] * 1e-3:
        fail(f"total {mw(grand)} mW from the table, {figures['power_mw']:.3f} mW in the report")

    units, by_fanout = assign_units(design, rows, group_of)

    # Summary
    report.text(f"Power census of {revision} on the workload", "",
                f"workload      {figures['workload_ns'] / 1e3:.3f} us, "
                + ", ".join(f"{port} {1e3 / frequency[port] * 1e6:.3f} ns ({run_clocks[port][1]} cycles)"
                            for port in sorted(run_clocks)),
                f"instances     {len(rows)} in the power table, {len(instances)} in the netlist",
                f"total         {mw(grand)} mW ({figures['workload_energy_nj']:.1f} nJ over the workload)"
                if "workload_energy_nj" in figures else f"total         {mw(grand)} mW")

    report.title("1. Power by group")
    report.text("Groups are sign-off's: a macro by its Liberty cell, then the clock and sequential lists of the run's",
                "group log (an instance with an output in the clock network is clock, every other register is",
                "sequential), and every other instance combinational. Leakage is part of each group's total.", "")
    report.table(["group", "instances", "internal mW", "switching mW", "leakage mW", "total mW", "report mW"],
                 [[group, totals[group][0], mw(totals[group][1]), mw(totals[group][2]), mw(totals[group][3]),
                   mw(totals[group][4]), f"{figures[group + '_power_mw']:.3f}"] for group in GROUPS]
                 + [["all", sum(totals[group][0] for group in totals), mw(sum(e[1] for e in totals.values())),
                     mw(sum(e[2] for e in totals.values())), mw(sum(e[3] for e in totals.values())), mw(grand),
                     f"{figures['power_mw']:.3f}"]])

    report.title("2. Power by unit")
    report.text("A unit is the instance's top-level name. Clock cells without one are the clock tree. Logic",
                f"without one ({by_fanout} instances) takes the unit of the nearest named register, gate or bank that",
                "it feeds. Spare cells, synchronizers and what feeds only ports are other, and so are the",
                f"{sum(1 for name in rows if name not in instances)} fill cells, which have no pins and draw nothing.",
                "")
    unit_rows = []
    for unit in UNITS + ["clock tree", "other"]:
        members = [name for name in rows if units[name] == unit]
        by_group = defaultdict(float)
        for name in members:
            by_group[group_of.get(name, "unclassified")] += rows[name][4]
        unit_rows.append([unit, len(members)] + [mw(by_group[group]) for group in GROUPS]
                         + [mw(sum(by_group.values()))])
    report.table(["unit", "instances"] + [f"{group} mW" for group in GROUPS] + ["total mW"], unit_rows)

    # Registers
    registers = sorted(name for name, (master, *_rest) in rows.items()
                       if name in instances and cells[master].sequential and not cells[master].memory
                       and "Q" in cells[master].directions and cells[master].clock_pins == {"CLK"})
    latches = sorted(name for name, (master, *_rest) in rows.items()
                     if name in instances and cells[master].sequential and name not in registers
                     and not cells[master].memory)
    clock_of = {}
    odd = []
    for name in registers:
        root, gates, stop = trace_clock(design, design.net(name, "CLK"))
        if root not in frequency:
            odd.append(f"{name}: {stop or root}")
            continue
        clock_of[name] = (root, gates)
    if len(odd) > args.unclassified_limit * len(registers):
        fail(f"{len(odd)} of {len(registers)} registers have a clock that is not traced to a clock port through "
             f"buffers, inverters and gates (limit {pct(args.unclassified_limit)}), {odd[0]} first")

    def load_rate(name):
        root = clock_of[name][0]
        return lookup(activity, f"{name}.Q")[0] / frequency[root]

    enables, cones_cut = find_enables(design, [name for name in registers if name in clock_of], functions,
                                      args.seed)

    def register_class(name):
        return "gated" if clock_of[name][1] else "free-running"

    report.title("3. Registers by clock")
    report.text("A register is free-running when its clock pin is reached from core_clk or axil_clk through buffers",
                "and inverters only, and gated when a sg13g2_slgcp_1 is on the way. The load rate is the Q toggle",
                "rate over the register's clock frequency, in new values per cycle: a load of an unchanged value",
                "is not seen, so it is a lower bound on the cycles that load.", "")
    report.text(f"registers     {len(registers)} flip-flops, {len(clock_of)} traced to a clock port, "
                f"{len(odd)} not traced" + (f" ({'; '.join(odd[:3])})" if odd else ""),
                f"latches       {len(latches)}" + (f" ({', '.join(latches[:4])})" if latches else "")
                + ", not counted below",
                f"clock ports   " + ", ".join(f"{port} {sum(1 for r in clock_of.values() if r[0] == port)}"
                                              for port in sorted(frequency)), "")
    class_rows = []
    for kind in ("free-running", "gated"):
        members = [name for name in clock_of if register_class(name) == kind]
        histogram = Counter(load_bin(load_rate(name)) for name in members)
        class_rows.append([kind, len(members), mw(sum(rows[name][4] for name in members))]
                          + [histogram[label] for label in LOAD_BINS])
    report.table(["class", "registers", "power mW"] + [f"load {label}" for label in LOAD_BINS], class_rows)

    unit_class_rows = []
    for unit in UNITS + ["other"]:
        for kind in ("free-running", "gated"):
            members = [name for name in clock_of if units[name] == unit and register_class(name) == kind]
            if not members:
                continue
            histogram = Counter(load_bin(load_rate(name)) for name in members)
            unit_class_rows.append([unit, kind, len(members), mw(sum(rows[name][4] for name in members))]
                                   + [histogram[label] for label in LOAD_BINS])
    report.table(["unit", "class", "registers", "power mW"] + [f"load {label}" for label in LOAD_BINS],
                 unit_class_rows)

    # Load enables
    report.title("4. Load enables seen in the netlist")
    report.text("The D input's combinational fan-in is followed back to registers, ports and macros, at most",
                f"{CONE_DEPTH} levels and {CONE_CELLS} cells (beyond that a net is taken as a free input; {cones_cut} "
                "cones were cut).",
                f"The cone is evaluated on {PATTERNS * ROUNDS} random patterns of its inputs, one round of {PATTERNS} "
                "at even odds",
                "and rounds in which each input leans towards 0 or 1. A register feeds back when its",
                "own Q changes D in some pattern. It has a load enable when one net of the cone, held at one value,",
                "makes D equal to Q in every pattern: that net is the enable, taken up through buffers and",
                "inverters to the net that drives the select. 'feedback' is a register whose D depends on its Q",
                "with no such net (a counter, or a hold that needs two nets at once). The test cannot see an",
                "enable whose condition needs several nets together, a feedback path longer than the cut, or an",
                "enable that synthesis moved into a clock gate: gated registers mostly show none for that reason.",
                "Random patterns can miss a pattern that breaks a hold, so an enable is likely, not proven.", "")
    enable_rows = []
    for kind in ("free-running", "gated"):
        for verdict in ("enable", "feedback", "hold", "none"):
            members = [name for name in clock_of if register_class(name) == kind and enables[name][0] == verdict]
            enable_rows.append([kind, verdict, len(members), mw(sum(rows[name][4] for name in members)),
                                f"{sum(load_rate(name) for name in members) / max(len(members), 1):.4f}"])
    report.table(["class", "D cone", "registers", "power mW", "mean load rate"], enable_rows)
    report.text("Synthesis names each register after its RTL register and its type, so the name tells whether the",
                "RTL gave it a load enable ($_DFFE_...) or not ($_DFF_...); spare registers carry no type. The table",
                "sets the netlist's verdict against the name for the free-running registers.", "")
    typed = {name: name_type(name) for name in clock_of}
    free = [name for name in clock_of if register_class(name) == "free-running"]
    report.table(["D cone"] + TYPES + ["all"],
                 [[verdict] + [sum(1 for name in free if enables[name][0] == verdict and typed[name] == kind)
                               for kind in TYPES] + [sum(1 for name in free if enables[name][0] == verdict)]
                  for verdict in ("enable", "feedback", "hold", "none")]
                 + [["all"] + [sum(1 for name in free if typed[name] == kind) for kind in TYPES] + [len(free)]])
    unit_enable_rows = []
    for unit in UNITS + ["other"]:
        members = [name for name in free if units[name] == unit]
        if not members:
            continue
        row = [unit, len(members)]
        for test in (lambda name: enables[name][0] == "enable", lambda name: typed[name] == TYPES[0],
                     lambda name: typed[name] != TYPES[0]):
            chosen = [name for name in members if test(name)]
            row += [len(chosen), mw(sum(rows[name][4] for name in chosen))]
        unit_enable_rows.append(row)
    unit_enable_rows.append(["all", len(free)] + [value for test in (
        lambda name: enables[name][0] == "enable", lambda name: typed[name] == TYPES[0],
        lambda name: typed[name] != TYPES[0]) for value in (
        sum(1 for name in free if test(name)), mw(sum(rows[name][4] for name in free if test(name))))])
    report.table(["unit", "free-running", "enable seen", "mW", "enable by name", "mW", "no enable by name", "mW"],
                 unit_enable_rows)

    # Gating candidates
    candidates = gating_candidates(design, rows, units, clock_of, enables, activity, frequency, register_class,
                                   load_rate)
    report.title("5. Free-running registers with a load enable, by enable net")
    gate_power = [rows[name][4] for name in rows if cells[rows[name][0]].clock_gate]
    gate_cost = sum(gate_power) / len(gate_power) if gate_power else 0.0
    report.text("Each group is the free-running registers of one unit that share an enable net: the candidates for",
                "a clock gate. 'enable on' is the share of cycles in which the enable net is at its load value",
                "(from its static probability), which a gate would be open for; 'load rate' is the mean share of",
                "cycles in which Q changes. The clock-pin energy per cycle is the Liberty's CLK internal energy at",
                f"{CLOCK_SLEW_NS} ns (flat within a few percent over the tree's slews) plus the pin's share of its",
                "clock net (C V^2). The saving is that energy x frequency x the cycles not loaded, once by the load",
                "rate (the plain arithmetic) and once by the enable's off time. A gate costs about "
                f"{gate_cost * 1e6:.2f} uW",
                "(the mean of the gates in this run), which the last column takes off once per group.", "")

    def enable_text(value):
        return "-" if value is None else pct(value)

    report.table(["unit", "enable net", "registers", "RTL registers", "power mW", "enable on", "load rate",
                  "pJ/cycle", "save by load mW", "save by enable mW", "net of gate mW"],
                 [[entry["unit"], entry["net"], entry["registers"], entry["names"], mw(entry["power"]),
                   enable_text(entry["enable_on"]),
                   f"{entry['load']:.4f}", f"{entry['energy']:.4f}", mw(entry["save_load"]),
                   mw(entry["save_enable"]), mw(max(entry["save_enable"] - gate_cost, 0.0))] for entry in candidates])
    summary = []
    for unit in UNITS + ["other"]:
        chosen = [entry for entry in candidates if entry["unit"] == unit]
        if not chosen:
            continue
        summary.append([unit, len(chosen), sum(entry["registers"] for entry in chosen),
                        mw(sum(entry["power"] for entry in chosen)), mw(sum(entry["save_load"] for entry in chosen)),
                        mw(sum(entry["save_enable"] for entry in chosen)),
                        mw(sum(max(entry["save_enable"] - gate_cost, 0.0) for entry in chosen))])
    summary.append(["all", len(candidates), sum(entry["registers"] for entry in candidates),
                    mw(sum(entry["power"] for entry in candidates)),
                    mw(sum(entry["save_load"] for entry in candidates)),
                    mw(sum(entry["save_enable"] for entry in candidates)),
                    mw(sum(max(entry["save_enable"] - gate_cost, 0.0) for entry in candidates))])
    report.table(["unit", "groups", "registers", "power mW", "save by load mW", "save by enable mW",
                  "net of gates mW"], summary)
    by_name = [name for name in clock_of if register_class(name) == "free-running" and name_type(name) == TYPES[0]]
    unseen = [name for name in by_name if enables[name][0] != "enable"]
    saving = sum(clock_pin_energy(design, activity, name) * 1e-12 * frequency[clock_of[name][0]]
                 * (1 - min(load_rate(name), 1.0)) for name in by_name)
    report.text(f"All {len(by_name)} free-running registers with an enable by name draw "
                f"{mw(sum(rows[name][4] for name in by_name))} mW, and the plain arithmetic",
                f"gives {mw(saving)} mW for gating all of them. {len(unseen)} of them have no single enable net in the "
                "netlist:",
                *[f"  {base}" for base in sorted(Counter(re.sub(r"\[\d+\]", "[*]", name) for name in unseen))], "")

    # Clock gates
    report.title("6. Clock gates")
    report.text("A gate opens in the share of cycles GCLK toggle rate / CLK toggle rate. Its registers are those",
                "whose nearest gate it is; its tree is the buffers between its GCLK and them.", "")
    gate_rows, tree_info = clock_gate_table(design, rows, units, clock_of, activity, group_of)
    report.table(["gate", "unit", "opens", "enable duty", "registers", "registers mW", "tree cells", "tree mW",
                  "gate mW"], gate_rows)

    # Clock tree
    report.title("7. Clock tree")
    report.text("Cells of sign-off's clock group by master. A cell switches every cycle when its output toggle",
                "rate is at least 98% of twice its clock's frequency. The free-running tree is every cell not below",
                "a gate's GCLK; the gated subtrees are the cells below one.", "")
    report.table(["master", "part", "cells", "power mW", "every cycle", "every mW", "less", "less mW"], tree_info)
    outside = Counter(rows[name][0].replace("sg13g2_", "") for name in rows
                      if group_of.get(name) != "clock" and re.match(r"sg13g2_buf_(16|8)$", rows[name][0]))
    report.text("Outside the clock group the design has " + ", ".join(f"{count} {master}" for master, count in
                                                                   sorted(outside.items())) + " (data buffers).", "")

    # Banks
    report.title("8. SRAM banks")
    bank_section(report, design, rows, activity, bank_states, unknown_states, seconds, windows)

    # Phases
    report.title("9. Workload phases")
    total_cycles = sum(phases.values())
    report.text("Core cycles of each phase from the phase-count bench (the locked bench with +test=workload under a",
                "wrapper that samples the bench's phase and the core's clear flag at each core edge). The wrapper's",
                f"run is an RTL run and counted {total_cycles} core cycles, the sign-off run "
                f"{run_clocks.get('core_clk', (0, 0))[1]}; the bench draws a few",
                "cycles before the reset at random.", "")
    names = {"reset": "power-on reset", "clear": "bank clear after reset", "polling": "status polling, IDENT",
             "setup": "setup writes over AXI4-Lite", "stream": "streaming of estimates", "drain": "drain of commands",
             "final": "final reads and tail", "other": "other"}
    report.table(["phase", "core cycles", "share"],
                 [[names.get(phase, phase), count, pct(count / total_cycles)] for phase, count in phases.items()]
                 + [["all", total_cycles, "100.0%"]])
    return "\n".join(report.lines).strip() + "\n"


def clock_pin_energy(design, activity, name):
    """Energy (pJ) that one clock cycle costs at a register's clock pin: internal, and the pin's share of its net."""
    cell = design.cell(name)
    duties = connected_duties(design, activity, name)
    duties["SCE"] = 0.0
    return 2 * pin_energy(cell, "CLK", CLOCK_SLEW_NS, duties, name) + cell.capacitance["CLK"] * SUPPLY_V ** 2


def gating_candidates(design, rows, units, clock_of, enables, activity, frequency, register_class, load_rate):
    groups = defaultdict(list)
    for name, (kind, net, hold) in enables.items():
        if kind == "enable" and register_class(name) == "free-running":
            groups[(units[name], net, hold)].append(name)

    def order(item):
        (unit, net, _hold), members = item
        return UNITS.index(unit) if unit in UNITS else len(UNITS), -len(members), net

    candidates = []
    for (unit, net, hold), members in sorted(groups.items(), key=order):
        driver = design.driver.get(net)
        key = f"{driver[0]}.{driver[1]}" if driver and driver[0] else net
        duty = activity[key][1] if key in activity else None
        enable_on = None if duty is None else (1.0 - duty if hold == 1 else duty)
        energy = save_load = save_enable = 0.0
        loads = []
        for name in members:
            per_cycle = clock_pin_energy(design, activity, name)
            cycles = frequency[clock_of[name][0]]
            loaded = min(load_rate(name), 1.0)
            loads.append(loaded)
            energy += per_cycle
            save_load += per_cycle * 1e-12 * cycles * (1 - loaded)
            if enable_on is not None:
                save_enable += per_cycle * 1e-12 * cycles * (1 - enable_on)
        bases = sorted({re.sub(r"\[\d+\]", "[*]", re.sub(r"\$_\w+_$", "", name)).split(".", 1)[-1]
                        for name in members})
        candidates.append({"unit": unit, "net": net, "registers": len(members),
                           "names": ", ".join(bases[:2]) + (f" and {len(bases) - 2} more" if len(bases) > 2 else ""),
                           "power": sum(rows[name][4] for name in members), "enable_on": enable_on,
                           "load": sum(loads) / len(loads), "energy": energy / len(members),
                           "save_load": save_load, "save_enable": save_enable})
    return candidates


def clock_gate_table(design, rows, units, clock_of, activity, group_of):
    gates = sorted(name for name in design.instances if design.cell(name).clock_gate)
    members = defaultdict(list)
    for name, (_root, path) in clock_of.items():
        if path:
            members[path[0]].append(name)
    # Clock cells: the gate above each, and its clock port
    above = {}
    for name in rows:
        if group_of.get(name) != "clock" or name not in design.instances:
            continue
        cell = design.cell(name)
        if cell.clock_gate:
            net = design.net(name, next(iter(cell.clock_pins)))
        else:
            step = design.follower(name)
            if step is None:
                fail(f"clock cell {name} ({cell.name}) is neither a buffer, an inverter nor a gate")
            net = design.net(name, step[0])
        root, path, stop = trace_clock(design, net)
        if root is None:
            fail(f"clock cell {name} does not trace to a clock port: {stop}")
        above[name] = (root, path[0] if path else None)
    gate_rows = []
    for gate in gates:
        cell = design.cell(gate)
        clock_rate = lookup(activity, f"{gate}.CLK")[0]
        gate_rate = lookup(activity, f"{gate}.GCLK")[0]
        enable = lookup(activity, f"{gate}.GATE")[1]
        tree = [name for name, (_root, nearest) in above.items() if nearest == gate and name != gate]
        gate_rows.append([gate.replace(".u_cell", ""), units.get(gate, "?"),
                          pct(gate_rate / clock_rate) if clock_rate else "-", pct(enable), len(members[gate]),
                          mw(sum(rows[name][4] for name in members[gate])), len(tree),
                          mw(sum(rows[name][4] for name in tree)), mw(rows[gate][4])])
    gate_rows.sort(key=lambda row: -float(row[5]))
    frequency = {}
    for port in {root for root, _gate in above.values()}:
        frequency[port] = lookup(activity, port)[0] / 2

    def master_kind(master):
        match = re.match(r"sg13g2_(buf|inv|dlygate\w*|slgcp)_?(\d*)", master)
        return master.replace("sg13g2_", "") if match else master

    tree_rows = []
    table = defaultdict(lambda: [0, 0.0, 0, 0.0, 0, 0.0])
    for name, (root, nearest) in above.items():
        master = master_kind(rows[name][0])
        part = "gate" if design.cell(name).clock_gate else ("gated" if nearest else "free-running")
        output = next(pin for pin, direction in design.cell(name).directions.items() if direction == "output")
        toggle = lookup(activity, f"{name}.{output}")[0]
        every = toggle >= 0.98 * 2 * frequency[root]
        for key in ((master, part), (master, "all"), ("all", part), ("all", "all")):
            entry = table[key]
            entry[0] += 1
            entry[1] += rows[name][4]
            entry[2 if every else 4] += 1
            entry[3 if every else 5] += rows[name][4]
    parts = ("free-running", "gated", "gate")
    masters = sorted({key[0] for key in table if key[0] != "all"},
                     key=lambda master: (re.sub(r"\d", "", master), int(re.sub(r"\D", "", master) or 0)))
    for master in masters + ["all"]:
        present = [part for part in parts if (master, part) in table]
        for part in present + (["all"] if len(present) > 1 else []):
            entry = table[(master, part)]
            tree_rows.append([master, part, entry[0], mw(entry[1]), entry[2], mw(entry[3]), entry[4], mw(entry[5])])
    return gate_rows, tree_rows


def bank_section(report, design, rows, activity, bank_states, unknown_states, seconds, windows):
    banks = sorted(name for name in design.instances if design.cell(name).memory)
    labels = {}
    for name in banks:
        match = re.search(r"g_slice\[(\d+)\]", name)
        labels[name] = f"profile{match.group(1)}" if match else (
            "config" if "config" in name else "state" if "state" in name else "log" if "log" in name else name)
    report.text("Each bank's power is the sign-off figure, with the static probability of its select and write",
                "pins. The SRAM wrappers drive A_REN = A_MEN and not A_WEN (the phase-count run finds no edge",
                "where it is otherwise), so write = P(MEN) - P(REN), read = P(REN) and deselected with A_WEN",
                "high = P(WEN) - write. The third table puts the Liberty's per-clock energy on the cycles of each",
                "cause counted by the phase-count bench, an estimate of the census's own.", "")

    # Static probabilities and the timer's A_CLK charge
    bank_rows = []
    clock_rows = []
    for name in banks:
        cell = design.cell(name)
        duties = connected_duties(design, activity, name)
        master, internal, switching, leakage, total = rows[name]
        bank_rows.append([labels[name], cell.name.replace("RM_IHPSG13_1P_", "").replace("_c2_bm_bist", ""),
                          mw(internal), mw(switching), mw(leakage), mw(total)]
                         + [f"{duties[pin]:.4f}" for pin in BANK_PINS])
        clock_rate = lookup(activity, f"{name}.A_CLK")[0]
        timer = 0.0
        data = 0.0
        for pin in cell.power:
            if pin not in design.instances[name][1]:
                continue
            pin_rate = lookup(activity, f"{name}.{pin}")[0]
            energy = pin_energy(cell, pin, 0.05, duties, name)
            if pin == "A_CLK":
                timer += energy * 1e-12 * pin_rate
            else:
                data += energy * 1e-12 * pin_rate
        men, wen, ren = (duties[pin] for pin in BANK_PINS)
        true_state = {(1, 1, 0): men - ren, (1, 0, 1): ren, (0, 1, 0): wen - (men - ren), (0, 0, 0): 1 - wen - ren}
        joint = 0.0
        for state, share in true_state.items():
            joint += clock_energy(cell, dict(zip(BANK_PINS, state)), name) * 1e-12 * clock_rate / 2 * share
        clock_rows.append([labels[name], mw(timer), mw(data), mw(internal), mw(joint),
                           f"{(men - ren) * clock_rate / 2 * seconds:.0f}", f"{ren * clock_rate / 2 * seconds:.0f}",
                           f"{max(wen - men + ren, 0.0) * clock_rate / 2 * seconds:.0f}"])
    report.table(["bank", "macro", "internal mW", "switching mW", "leakage mW", "total mW"] + [
        f"P({pin})" for pin in BANK_PINS], bank_rows)
    report.text("Cycles of each pin state on the workload: the shares above times the workload's core cycles.", "")
    report.table(["bank", "write cycles", "read cycles", "deselected WEN=1"], [[row[0]] + row[5:] for row in clock_rows])

    # Causes from the phase-count bench
    causes = ["stream read", "stream write", "clear", "OAM read", "OAM write", "deselected, A_WEN=1",
              "deselected, A_WEN=0"]
    by_cause = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    for name in banks:
        label = labels[name]
        if label not in bank_states:
            fail(f"the phase-count log has no states of bank {label}")
        cell = design.cell(name)
        for (phase, init, pipeline, men, wen, ren), count in bank_states[label].items():
            if ren != (men and not wen):
                fail(f"bank {label} in phase {phase} has A_REN={ren} with A_MEN={men}, A_WEN={wen}")
            if not men:
                cause = "deselected, A_WEN=1" if wen else "deselected, A_WEN=0"
            elif init:
                cause = "clear"
            else:
                cause = ("stream " if pipeline else "OAM ") + ("write" if wen else "read")
            entry = by_cause[label][cause]
            entry[0] += count
            entry[1] += count * clock_energy(cell, {"A_MEN": men, "A_WEN": wen, "A_REN": ren}, name)
    cause_rows = []
    kinds = [("profile 0 to 7 (each)", [f"profile{index}" for index in range(8)]), ("configuration", ["config"]),
             ("state", ["state"]), ("log", ["log"])]
    total_cause = defaultdict(float)
    for kind, labels_in in kinds:
        for cause in causes:
            cycles = [by_cause[label][cause][0] for label in labels_in]
            energy = sum(by_cause[label][cause][1] for label in labels_in)
            total_cause[cause] += energy
            if not any(cycles):
                continue
            count_text = f"{cycles[0]}" if len(set(cycles)) == 1 else f"{min(cycles)}-{max(cycles)}"
            cause_rows.append([kind, cause, count_text, f"{energy / len(labels_in) / 1e3:.2f}",
                               f"{energy / len(labels_in) * 1e-12 / seconds * 1e3:.4f}",
                               f"{energy * 1e-12 / seconds * 1e3:.4f}"])
    report.table(["bank", "cause", "cycles", "nJ per bank", "mW per bank", "mW all"], cause_rows)
    report.table(["cause", "all banks mW"],
                 [[cause, f"{total_cause[cause] * 1e-12 / seconds * 1e3:.3f}"] for cause in causes]
                 + [["A_CLK, all causes", f"{sum(total_cause.values()) * 1e-12 / seconds * 1e3:.3f}"]],
                 note=f"Samples with an unknown pin before the first reset: {unknown_states} bank-cycles. Good "
                      f"windows in the sign-off run: {windows}.")
    energies = {}
    for name in banks:
        cell = design.cell(name)
        energies[cell.name] = [(when, table_value(rise[0] if rise else None, 0.05))
                               for when, related, rise, fall in cell.power.get("A_CLK", []) if not related]
    report.text("The Liberty's A_CLK energy per rising edge (pJ) by condition:", "")
    report.table(["macro", "condition", "pJ"], [[macro.replace("RM_IHPSG13_1P_", ""), when, f"{energy:.4f}"]
                                                 for macro, entries in energies.items() for when, energy in entries])


def clock_energy(cell, values, where):
    total = 0.0
    for when, related, rise, fall in cell.power.get("A_CLK", []):
        if related:
            continue
        if not when or condition_matches(when, values, where):
            total += table_value(rise[0] if rise else None, 0.05) + table_value(fall[0] if fall else None, 0.05)
    return total


if __name__ == "__main__":
    sys.exit(main())
