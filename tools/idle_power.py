#!/usr/bin/env python3
# ==============================================================================
# idle_power.py  Idle power of a routed netlist from its gate simulation
# ==============================================================================
"""Usage: idle_power.py gates --netlist V --def DEF --sdc SDC --spef SPEF --libs LIB... --out DIR [--key NAME]
                             [--max-mw X] [--design JSON] [--window-cycles N] [--reuse DIR] [--threads N]
       idle_power.py rtl --out DIR [--design JSON] [--threads N]

gates runs tb/ulsc_idle_tb.sv on the netlist in the kit's cell models, reads the dump of the measured window into
the timer with the SPEF, and writes DIR/power.txt. --reuse takes the bench log and dump of an earlier run in DIR in
place of a new simulation. rtl runs the same bench on the RTL and lists what toggles in the window."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict, deque
from pathlib import Path

ROOT  = Path(__file__).resolve().parent.parent
KIT   = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM  = KIT / "sg13g2_sram/verilog"
BENCH = ROOT / "tb/ulsc_idle_tb.sv"

CORNER        = "typ_1p20V_25C"
IDLE_SCOPE    = "ulsc_idle_tb/dut"
MIN_ANNOTATED = 95.0
SIM_LIMIT     = 900
POWER_LIMIT   = 900

GROUPS      = ["Sequential", "Combinational", "Clock", "Macro", "Pad"]
TREE_CELL   = re.compile(r"^sg13g2_(buf|inv|dlygate)")
CLOCK_GATE  = re.compile(r"^sg13g2_(slgcp|lgcp)")
SPARE       = re.compile(r"^spare_")
NUMBER      = r"[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
TIMER_NOISE = re.compile(r"^(\[INFO |read |wrote |generated-by|Annotated \d+ pin activities\.$)")


class Failure(Exception):
    pass


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def need(path, what):
    if not path or not Path(path).is_file():
        raise Failure(f"no {what} {path}")
    return Path(path)


def design_sources(design_file):
    design = json.loads(need(design_file, "design description").read_text())
    found = []
    for name in design["files"]:
        path = next((base / name for base in (ROOT, Path(design_file).parent) if (base / name).is_file()), None)
        if path is None:
            raise Failure(f"no RTL source {name} of {design_file}")
        found.append(path.resolve())
    return design, found


def kit_models(design):
    models = [KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v", KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
              SRAM / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    models += [SRAM / f"{macro}.v" for macro in design["macros"]]
    for model in models:
        need(model, "kit model")
    return models


def output_pins(libs):
    """Output pin names of every Liberty cell, buses by their base name."""
    outputs = defaultdict(set)
    voltage = None
    for lib in libs:
        cell = pin = None
        for line in need(lib, "Liberty").open(errors="replace"):
            group = re.search(r"\b(cell|pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
            if group:
                if group.group(1) == "cell":
                    cell, pin = group.group(2), None
                else:
                    pin = group.group(2).split("[")[0]
                continue
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", line)
            if direction and cell and pin and direction.group(1) == "output":
                outputs[cell].add(pin)
            nominal = re.search(r"\bnom_voltage\s*:\s*(" + NUMBER + ")", line)
            if nominal and voltage is None:
                voltage = float(nominal.group(1))
    if voltage is None:
        raise Failure(f"no nom_voltage in {libs[0]}")
    return outputs, voltage


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    """{instance: (master, {pin: [nets]})} and the top's port names, from a flat netlist."""
    text = need(path, "netlist").read_text()
    module = re.search(r"^module\s+(\S+)\s*\((.*?)\);", text, re.S | re.M)
    if not module:
        raise Failure(f"no module header in {path}")
    ports = [plain(port) for port in module.group(2).replace("\n", " ").split(",")]
    instances = {}
    for statement in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.S | re.M):
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", statement.group(3)):
            nets = [plain(net) for net in connection.strip("{}").split(",") if net.strip()]
            if nets:
                pins[pin] = nets
        instances[plain(statement.group(2))] = (statement.group(1), pins)
    if not instances:
        raise Failure(f"no cell instances in {path}")
    return instances, ports


# ------------------------------------------------------------------------------
# Units and the clock tree
# ------------------------------------------------------------------------------

def connectivity(instances, outputs):
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                (drivers if pin in outputs.get(master, ()) else loads)[net].append((name, pin))
    return drivers, loads


def clock_tree(instances, outputs, loads, clock_ports):
    """Buffers and inverters that the clock ports reach, through buffers, inverters and clock-gate clock pins."""
    tree, gates = set(), set()
    seen = set()
    queue = deque(clock_ports)
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads[net]:
            master, pins = instances[name]
            if TREE_CELL.match(master):
                tree.add(name)
            elif CLOCK_GATE.match(master) and pin == "CLK":
                gates.add(name)
            else:
                continue
            for out in outputs.get(master, ()):
                queue.extend(pins.get(out, []))
    return tree, gates


def assign_units(instances, outputs, loads, tree):
    """Named cells by their top-level prefix; unnamed logic by the units of the cells that it drives."""
    unit = {}
    for name in instances:
        if name in tree:
            unit[name] = "clock tree"
        elif SPARE.match(name):
            unit[name] = "spare cells"
        elif name.startswith("u_"):
            unit[name] = name.split(".")[0]
    open_cells = [name for name in instances if name not in unit]
    while open_cells:
        left = []
        for name in open_cells:
            master, pins = instances[name]
            votes = Counter(unit[load] for out in outputs.get(master, ()) for net in pins.get(out, [])
                            for load, _ in loads[net] if load in unit and unit[load] not in ("clock tree", "spare cells"))
            if votes:
                unit[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
            else:
                left.append(name)
        if len(left) == len(open_cells):
            break
        open_cells = left
    for name in open_cells:
        unit[name] = "unassigned"
    return unit


def supply_nets_from_def(path):
    text = need(path, "DEF").read_text(errors="replace")
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        raise Failure(f"no SPECIALNETS section in {path}")
    rails = []
    for entry in re.split(r"\n\s*- ", "\n" + section.group(1))[1:]:
        use = re.search(r"\+ USE (\w+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            rails.append((entry.split()[0], use.group(1)))
    return rails


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

def run(command, log, limit, settings=None):
    start = time.time()
    environment = dict(os.environ, **settings) if settings else None
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=limit, cwd=ROOT,
                                    env=environment).returncode
    except FileNotFoundError as error:
        raise Failure(f"cannot start {command[0]}: {error}")
    except subprocess.TimeoutExpired:
        raise Failure(f"{command[0]} did not finish in {limit} s (log {log})")
    return status, time.time() - start, Path(log).read_text(errors="replace").splitlines()


def simulate(files, tops, plusargs, work, threads, log):
    """Zero-delay run in the kit's cell models; every file of the list is read from the project root."""
    command = ["poppy", "sim", "-f", str(files), "-DFUNCTIONAL", "-nospecify", "--timescale", "1ns/1ps", "--seed", "1",
               "--threads", str(threads), "--build-threads", str(threads), "--cache", str(work / "cache")]
    for top in tops:
        command += ["--top", top]
    return run(command + plusargs, log, SIM_LIMIT)


def write_file_list(path, models, sources):
    path.write_text("".join(f"-v {model}\n" for model in models) + "".join(f"{source}\n" for source in sources))


def idle_bench(lines, status):
    window = last = None
    failed = [line for line in lines if line.startswith("IDLE FAIL")]
    for line in lines:
        match = re.match(r"IDLE WINDOW (\d+) core cycles from (\d+) ps to (\d+) ps$", line)
        if match:
            window = tuple(int(value) for value in match.groups())
        match = re.match(r"IDLE LAST write to (\w+), response at (\d+) ps$", line)
        if match:
            last = (match.group(1), int(match.group(2)))
    if status != 0 or failed or "IDLE PASS" not in lines or window is None or last is None:
        reason = failed[0] if failed else f"exit {status}, no IDLE PASS and window line"
        raise Failure(f"the idle bench failed: {reason}")
    return window, last


def dump_span(vcd):
    """First and last time stamp of a dump, in ps."""
    head = []
    with need(vcd, "dump").open("rb") as dump:
        for line in dump:
            head.append(line.decode(errors="replace"))
            if line.startswith(b"#"):
                break
        dump.seek(0, os.SEEK_END)
        dump.seek(max(0, dump.tell() - 65536))
        tail = dump.read().decode(errors="replace")
    head = "".join(line for line in head if not line.startswith("$var"))
    scale = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", head)
    first = re.search(r"^#(\d+)\s*$", head, re.M)
    last = re.findall(r"^#(\d+)\s*$", tail, re.M)
    if not scale or not first or not last:
        raise Failure(f"the dump {vcd} has no time scale or time stamps")
    factor = int(scale.group(1)) * {"s": 10**12, "ms": 10**9, "us": 10**6, "ns": 10**3, "ps": 1}.get(scale.group(2), 0)
    if factor == 0:
        raise Failure(f"the dump {vcd} is in fs, finer than the bench's ps")
    return int(first.group(1)) * factor, int(last[-1]) * factor


def dump_states(vcd):
    """Signals of the dump, those that toggle, and those unknown through it."""
    names = defaultdict(list)
    last = {}
    toggles = Counter()
    scope = []
    with open(vcd, errors="replace") as dump:
        for line in dump:
            if line.startswith("$scope"):
                scope.append(line.split()[2])
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("$var"):
                fields = line.split()
                names[fields[3]].append("/".join(scope[2:] + [fields[4]]))
            elif line.startswith("$enddefinitions"):
                break
        for line in dump:
            if line[0] in "01xzXZ":
                value, code = line[0].lower(), line[1:].strip()
            elif line[0] in "bB":
                value, code = line[1:].split()
                value = value.lower()
            else:
                continue
            if code in last and last[code] != value:
                toggles[code] += 1
            last[code] = value
    unknown = sum(1 for code, value in last.items() if code not in toggles and set(value) <= set("xz"))
    return names, toggles, unknown


# ------------------------------------------------------------------------------
# Timer output
# ------------------------------------------------------------------------------

def split_sections(lines, failures):
    sections = {}
    current = None
    errors, warnings = [], []
    for line in lines:
        marker = re.match(r"^==== (\w+)$", line)
        if marker:
            current = marker.group(1)
            sections[current] = []
        elif re.match(r"^\s*\[?error\b", line, re.I):
            errors.append(line.strip())
        elif re.match(r"^\s*\[?warning\b", line, re.I):
            warnings.append(line.strip())
        elif current is None or current == "end":
            if line.strip() and not TIMER_NOISE.match(line):
                failures.append(f"unparsed line of the timer: {line.strip()[:120]}")
        else:
            sections[current].append(line)
    for kind, found in (("reported an error", errors), ("warned", warnings)):
        if found:
            failures.append(f"the timer {kind} {len(found)} times, first: {found[0][:160]}")
    return sections


def section(sections, name):
    if name not in sections:
        raise Failure(f"the timer printed no {name} section")
    return [line for line in sections[name] if line.strip() and not TIMER_NOISE.match(line)]


def unparsed(name, line):
    return Failure(f"unparsed line in the {name} section: {line.strip()[:120]}")


def parse_annotation(lines):
    counts = {}
    for line in lines:
        match = re.match(r"^\s*(\w+)\s+(\d+)\s*$", line)
        if not match:
            raise unparsed("annotation", line)
        counts[match.group(1)] = int(match.group(2))
    if not counts:
        raise Failure("the annotation section is empty")
    return counts


def parse_groups(lines):
    groups = {}
    row = re.compile(r"^(\w+)\s+(" + NUMBER + r")\s+(" + NUMBER + r")\s+(" + NUMBER + r")\s+(" + NUMBER
                     + r")\s+" + NUMBER + "%$")
    for line in lines:
        match = row.match(line.strip())
        if match:
            groups[match.group(1)] = [float(value) for value in match.groups()[1:]]
        elif not (line.lstrip().startswith(("Group", "Power", "---")) or re.match(r"^(\s*" + NUMBER + "%)+\s*$", line)):
            raise unparsed("groups", line)
    missing = [name for name in GROUPS + ["Total"] if name not in groups]
    if missing:
        raise Failure(f"the groups section lacks {', '.join(missing)}")
    return groups


def parse_instances(lines):
    power = {}
    row = re.compile(r"^\s*(" + NUMBER + r")\s+(" + NUMBER + r")\s+(" + NUMBER + r")\s+(" + NUMBER + r")\s+(\S.*)$")
    for line in lines:
        match = row.match(line)
        if match:
            power[plain(match.group(5))] = [float(value) for value in match.groups()[:4]]
        elif not line.lstrip().startswith(("Internal", "Power", "---")):
            raise unparsed("instances", line)
    if not power:
        raise Failure("the instances section is empty")
    return power


def parse_activity(lines):
    activity = {}
    row = re.compile(r"^(\S+)\s+(" + NUMBER + r")\s+(" + NUMBER + r")\s+(\w+)$")
    for line in lines:
        match = row.match(line.strip())
        if not match:
            raise unparsed("activity", line)
        name = plain(match.group(1))
        activity[name] = (float(match.group(2)), float(match.group(3)), match.group(4))
    return activity


def parse_parasitics(lines, instances):
    """Drivers that the SPEF leaves out, of which one that has a net is a miss, and drivers with some loads left out."""
    counts = {}
    missed = []
    kind = None
    for line in lines:
        match = re.match(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$", line.strip())
        if match:
            kind = match.group(2)
            counts[kind] = int(match.group(1))
            continue
        if kind is None or not re.match(r"^ {1,2}\S+$", line.rstrip()):
            raise unparsed("parasitics", line)
        if kind != "unannotated" or line.startswith("  "):
            continue
        inst, _, port = plain(line).rpartition("/")
        if not inst or inst not in instances or port in instances[inst][1]:
            missed.append(plain(line))
    if "unannotated" not in counts or "partially unannotated" not in counts:
        raise Failure("the parasitics section has no driver counts")
    return counts, missed


def timer_report(lines, instances, with_parasitics):
    failures = []
    sections = split_sections(lines, failures)
    if "end" not in sections:
        failures.append("the timer stopped before the end of its script")
    found = {}
    for name, parse in (("annotation", parse_annotation), ("groups", parse_groups),
                        ("instances", parse_instances), ("activity", parse_activity)):
        try:
            found[name] = parse(section(sections, name))
        except Failure as failure:
            failures.append(str(failure))
    if with_parasitics:
        try:
            found["parasitics"] = parse_parasitics(section(sections, "parasitics"), instances)
        except Failure as failure:
            failures.append(str(failure))
    if "rails" in sections:
        found["rails"] = []
        for line in section(sections, "rails"):
            match = re.match(r"^(\S+)\s+(POWER|GROUND)$", line.strip())
            if not match:
                failures.append(str(unparsed("rails", line)))
                continue
            found["rails"].append(match.groups())
    return found, failures


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def mw(watts):
    return f"{watts * 1e3:.3f}"


def table(header, rows, out):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        out.append("  " + "  ".join(str(value).ljust(width) if column == 0 else str(value).rjust(width)
                                    for column, (value, width) in enumerate(zip(row, widths))))


def power_tables(found, instances, outputs, ports, clock_ports, voltage, out, failures):
    """Totals, groups, units, rails and the clock tree; returns the total in W."""
    groups = found["groups"]
    total = groups["Total"]
    power = found["instances"]
    activity = found["activity"]

    annotation = found["annotation"]
    pins = sum(annotation.values())
    simulated = annotation.get("vcd", 0)
    share = 100.0 * simulated / pins if pins else 0.0
    out.append("Annotation")
    out.append(f"  pins with activity from the simulation  {simulated} of {pins} ({share:.2f}%, at least "
               f"{MIN_ANNOTATED:.0f}%)")
    for origin, count in sorted(annotation.items()):
        if origin != "vcd":
            out.append(f"  pins {origin:<34} {count}")
    if share < MIN_ANNOTATED:
        failures.append(f"{share:.2f}% of pins get their activity from the simulation, under {MIN_ANNOTATED:.0f}%")
    if "parasitics" in found:
        counts, missed = found["parasitics"]
        out.append(f"  drivers without parasitics              {counts['unannotated']}, of which {len(missed)} "
                   f"drive a net (the rest are unconnected outputs)")
        out.append(f"  drivers with partial parasitics         {counts['partially unannotated']}")
        if missed:
            failures.append(f"{len(missed)} connected drivers have no parasitics in the SPEF, such as {missed[0]}")
        if counts["partially unannotated"]:
            failures.append(f"{counts['partially unannotated']} drivers have partial parasitics in the SPEF")
    out.append("")

    out.append("Total")
    table(["", "mW"], [["internal", mw(total[0])], ["switching", mw(total[1])],
                       ["leakage", mw(total[2])], ["total", mw(total[3])]], out)
    out.append("")

    out.append("Groups")
    rows = [[name.lower(), mw(values[0]), mw(values[1]), mw(values[2]), mw(values[3]),
             f"{100 * values[3] / total[3]:.1f}%" if total[3] else "-"]
            for name, values in groups.items() if name != "Total"]
    table(["group", "internal mW", "switching mW", "leakage mW", "total mW", "share"], rows, out)
    out.append("")

    # Units
    missing = [name for name in instances if name not in power]
    if missing:
        failures.append(f"{len(missing)} instances of the netlist have no power line, such as {missing[0]}")
    foreign = [name for name in power if name not in instances]
    if foreign:
        failures.append(f"{len(foreign)} instances with a power line are not in the netlist, such as {foreign[0]}")
    drivers, loads = connectivity(instances, outputs)
    tree, gates = clock_tree(instances, outputs, loads, [port for port in clock_ports if port in ports])
    unit = assign_units(instances, outputs, loads, tree)
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, values in power.items():
        entry = sums[unit.get(name, "outside the netlist")]
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += values[index]
    out.append("Units (named cells by their top-level prefix, unnamed logic by the units that it drives)")
    rows = [[name, entry[0], mw(entry[1]), mw(entry[2]), mw(entry[3]), mw(entry[4]),
             f"{100 * entry[4] / total[3]:.1f}%" if total[3] else "-"]
            for name, entry in sorted(sums.items(), key=lambda item: -item[1][4])]
    table(["unit", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share"], rows, out)
    out.append("")

    # Rails
    rails = found.get("rails", [])
    power_nets = [name for name, use in rails if use == "POWER"]
    ground_nets = [name for name, use in rails if use == "GROUND"]
    out.append(f"Rails (at {voltage:.2f} V)")
    if len(power_nets) == 1 and len(ground_nets) == 1:
        current = total[3] / voltage * 1e3
        table(["net", "use", "power mW", "current mA"],
              [[power_nets[0], "supply", mw(total[3]), f"{current:.3f}"],
               [ground_nets[0], "return", mw(total[3]), f"{current:.3f}"]], out)
    else:
        failures.append(f"the layout has {len(power_nets)} power and {len(ground_nets)} ground nets, and only one of "
                        f"each can be split")
    out.append("")

    # Clock tree
    masters = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name in sorted(tree | gates):
        master, pins = instances[name]
        entry = masters[master]
        entry[0] += 1
        entry[1] += power.get(name, [0.0] * 4)[3]
        out_pin = next((pin for pin in sorted(outputs.get(master, ())) if pin in pins), None)
        density, duty, _ = activity.get(f"{name}/{out_pin}", (0.0, 0.0, ""))
        entry[2] += density
        entry[3] += duty
    out.append("Clock tree cells by master (output toggle rate and duty, means over the cells)")
    rows = [[master, entry[0], mw(entry[1]), f"{entry[2] / entry[0] / 1e6:.1f}", f"{entry[3] / entry[0]:.3f}"]
            for master, entry in sorted(masters.items(), key=lambda item: -item[1][1])]
    table(["master", "cells", "total mW", "toggles per us", "duty"], rows, out)
    out.append("")
    return total[3]


def verdict(key, total, limit, failures, out, report):
    if failures:
        out.append("Failures")
        out.extend(f"  {failure}" for failure in failures)
    if failures:
        line = f"{key}: FAIL {failures[0]}"
    elif total is None:
        line = f"{key}: FAIL no total power"
    elif limit is not None and total * 1e3 > limit:
        line = f"{key}: FAIL {total * 1e3:.3f} mW, over the limit of {limit} mW"
    elif limit is not None:
        line = f"{key}: PASS {total * 1e3:.3f} mW, within {limit} mW"
    else:
        line = f"{key}: REPORT {total * 1e3:.3f} mW (no limit)"
    out.append(line)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(out) + "\n")
    print("\n".join(out))
    print(f"{key}: report in {report}")
    return 0 if line.split()[1] in ("PASS", "REPORT") else 1


# ------------------------------------------------------------------------------
# Idle power of a netlist
# ------------------------------------------------------------------------------

POWER_SCRIPT = """\
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_verilog {netlist}
link_design {top}
read_sdc {sdc}
{clocks}read_spef {spef}
puts "==== parasitics"
report_parasitic_annotation -report_unannotated
read_vcd -scope {scope} {vcd}
puts "==== annotation"
report_activity_annotation
puts "==== groups"
report_power -digits 6
puts "==== instances"
report_power -instances [get_cells *] -digits 6
puts "==== activity"
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {{
    puts "[get_full_name $pin] [lrange [get_property $pin activity] 0 2]"
}}
puts "==== end"
"""


def power_script(libs, netlist, top, sdc, spef, scope, vcd, propagated=True):
    return POWER_SCRIPT.format(libs=" ".join(str(lib) for lib in libs), netlist=netlist, top=top,
                               sdc=Path(sdc).resolve(), spef=Path(spef).resolve(), scope=scope, vcd=Path(vcd).resolve(),
                               clocks="set_propagated_clock [all_clocks]\n" if propagated else "")


def idle_simulation(design, netlist, work, reuse, window_cycles, threads, out):
    """Idle bench on a netlist, or the log and dump of an earlier run in reuse; returns the checked dump."""
    source = Path(reuse) if reuse else work
    vcd = source / "idle.vcd"
    sim_log = source / "sim.log"
    if reuse:
        lines = need(sim_log, "bench log").read_text(errors="replace").splitlines()
        status, seconds = 0, 0.0
        out.append(f"  dump     reused from {source}")
    else:
        files = work / "files.f"
        write_file_list(files, kit_models(design), [netlist, BENCH])
        vcd.unlink(missing_ok=True)
        status, seconds, lines = simulate(files, ["ulsc_idle_tb"], [f"+vcd={vcd.resolve()}",
                                          f"+window_cycles={window_cycles}"], work, threads, sim_log)
    (cycles, start, end), last = idle_bench(lines, status)
    first, final = dump_span(vcd)
    if (first, final) != (start, end):
        raise Failure(f"the dump spans {first} to {final} ps, the bench's window {start} to {end} ps")
    names, toggles, unknown = dump_states(vcd)
    out.append(f"  window   {cycles} core cycles, {start} to {end} ps ({(end - start) / 1e6:.3f} us), from "
               f"{(start - last[1]) * cycles / (end - start):.2f} core cycles after the response to the write to {last[0]}")
    out.append(f"  dump     {len(names)} signals, {len(toggles)} toggle in the window, {unknown} are unknown "
               f"throughout (X in a zero-delay four-state run, read as static)")
    if not reuse:
        out.append(f"  simulation {seconds:.1f} s, log {sim_log}")
    return vcd


def timer_power(work, instances, out, stem="power", **script):
    """Power of a netlist in the timer with a SPEF and a dump; returns the parsed sections and the problems."""
    tcl = work / f"{stem}.tcl"
    tcl.write_text(power_script(**script))
    power_log = work / f"{stem}.log"
    status, seconds, lines = run(["sta", "-no_init", "-no_splash", "-exit", str(tcl)], power_log, POWER_LIMIT)
    out.append(f"  power    {seconds:.1f} s in the timer, log {power_log}")
    out.append("")
    found, problems = timer_report(lines, instances, with_parasitics=True)
    if status != 0:
        problems.append(f"the timer ended with exit {status}")
    return found, problems


def idle_gates(args):
    key = args.key
    out = [f"{key}: idle power at {CORNER}"]
    failures = []
    work = Path(args.out)
    work.mkdir(parents=True, exist_ok=True)

    design, _ = design_sources(args.design)
    netlist = need(args.netlist, "netlist").resolve()
    need(args.sdc, "SDC")
    need(args.spef, "SPEF")
    outputs, voltage = output_pins(args.libs)
    rails = supply_nets_from_def(args.def_file)
    instances, ports = read_netlist(netlist)
    out += [f"  netlist  {args.netlist} ({len(instances)} cells)", f"  SPEF     {args.spef}",
            f"  SDC      {args.sdc}", f"  Liberty  {' '.join(str(lib) for lib in args.libs)}"]

    # Simulation of the idle bench
    vcd = idle_simulation(design, netlist, work, args.reuse, args.window_cycles, args.threads, out)

    # Power in the timer
    found, problems = timer_power(work, instances, out, libs=args.libs, netlist=netlist, top=design["top"],
                                  sdc=args.sdc, spef=args.spef, scope=IDLE_SCOPE, vcd=vcd)
    found["rails"] = rails
    total = None
    if all(name in found for name in ("annotation", "groups", "instances", "activity")):
        total = power_tables(found, instances, outputs, ports, [clock["port"] for clock in design["clocks"]],
                             voltage, out, failures)
    return verdict(key, total, args.max_mw, failures + problems, out, work / "power.txt")


def idle_rtl(args):
    work = Path(args.out)
    work.mkdir(parents=True, exist_ok=True)
    design, sources = design_sources(args.design)
    files = work / "files.f"
    write_file_list(files, kit_models(design), sources + [BENCH])
    vcd = work / "idle.vcd"
    vcd.unlink(missing_ok=True)
    status, seconds, lines = simulate(files, ["ulsc_idle_tb"], [f"+vcd={vcd.resolve()}"], work, args.threads,
                                      work / "sim.log")
    (cycles, start, end), last = idle_bench(lines, status)
    names, toggles, unknown = dump_states(vcd)
    print(f"idle_rtl: {cycles} core cycles from {start} to {end} ps, {seconds:.1f} s, log {work / 'sim.log'}")
    clocks = [code for code, count in toggles.items() if count >= cycles]
    print(f"idle_rtl: {len(names)} signals, {len(toggles)} toggle in the window ({len(clocks)} at a clock's rate), "
          f"{unknown} unknown throughout")
    gated = {name.rsplit("/", 1)[0]: code for code, aliases in names.items() for name in aliases
             if name.endswith("/gated_clk")}
    running = sorted(name for name, code in gated.items() if code in toggles)
    print(f"idle_rtl: {len(running)} of {len(gated)} clock gates pass the clock in the window")
    for name in running[:args.top]:
        print(f"  open  {name}")
    for code, count in [(code, count) for code, count in toggles.most_common() if code not in clocks][:args.top]:
        print(f"  {count / cycles:6.3f} per core cycle  {names[code][0]}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    gates = commands.add_parser("gates")
    gates.add_argument("--netlist", required=True)
    gates.add_argument("--def", dest="def_file", required=True)
    gates.add_argument("--sdc", required=True)
    gates.add_argument("--spef", required=True)
    gates.add_argument("--libs", nargs="+", required=True)
    gates.add_argument("--out", required=True)
    gates.add_argument("--key", default="idle_power")
    gates.add_argument("--max-mw", type=float)
    gates.add_argument("--design", default=str(ROOT / "design.json"))
    gates.add_argument("--window-cycles", type=int, default=2000)
    gates.add_argument("--reuse")
    gates.add_argument("--threads", type=int, default=4)
    rtl = commands.add_parser("rtl")
    rtl.add_argument("--out", required=True)
    rtl.add_argument("--design", default=str(ROOT / "design.json"))
    rtl.add_argument("--threads", type=int, default=4)
    rtl.add_argument("--top", type=int, default=20)
    args = parser.parse_args()
    key = getattr(args, "key", "idle_rtl")
    try:
        sys.exit(idle_gates(args) if args.command == "gates" else idle_rtl(args))
    except Failure as failure:
        print(f"{key}: FAIL {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
