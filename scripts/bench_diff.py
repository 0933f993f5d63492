#!/usr/bin/env python3
# ==============================================================================
# bench_diff.py  Released bench failures on the metal revision, accounted
# ==============================================================================
"""Usage: bench_diff.py [--released DIR] [--metal DIR] [--bench FILE] [--design FILE] [--only RUNS] LOG_OR_FOLDER..."""

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

IDENT_ADDRESS = 0x0004
STATE_BASE    = 0x1800
STATE_END     = 0x1FFF

# Fields by word: name, low bit, width
COMMAND_FIELDS = (("USER", 8, 8), ("SS", 6, 2), ("TPC", 5, 1), ("NO_PATH", 4, 1), ("SIR_LOW", 3, 1),
                  ("SEQUENCE", 0, 3))
STATE_FIELDS   = ((("ACC", 0, 12), ("COUNT", 12, 4), ("SS_TOTAL", 16, 8), ("TPC_TOTAL", 24, 8)),
                  (("LAST_POSITION", 0, 7), ("LAST_NO_PATH", 7, 1), ("WINDOW_COUNT", 8, 8),
                   ("LAST_DROPPED", 16, 1), ("reserved", 17, 15)))

RUN_LINE     = re.compile(r"^RUN (\S+), core_clk")
CASE_LINE    = re.compile(r"^CASE (\S+): \d+ stream lines")
CUT_LINE     = re.compile(r"^CUT (\S+) at stream cycle")
FAIL_LINE    = re.compile(r"^BENCH FAIL (\S+) edge (\d+) \((.*?)\): (.*)$")
STOPPED_LINE = re.compile(r"^BENCH FAIL (\S+) stopped after (\d+) errors$")
ENDED_LINE   = re.compile(r"^BENCH FAIL (\S+) with (\d+) errors$")
TOOL_ERROR   = re.compile(r"^%Error|\bFATAL\b|Assertion failed|Segmentation fault")

IDENT_READ   = re.compile(r"^IDENT read ([0-9a-fA-FxXzZ]{8}), expected (\w+) and a span of 24 to 32$")
COMMAND_READ = re.compile(r"^command (\d+) of case (\S+): expected ([0-9a-f]{4}), seen ([0-9a-fA-FxXzZ]{4})$")
FINAL_READ   = re.compile(r"^final line (\d+) of case (\S+): read of ([0-9a-f]{4}) gave ([0-9a-fA-FxXzZ]{8}), "
                          r"expected ([0-9a-f]{8}) under mask ([0-9a-f]{8})$")
OAM_READ     = re.compile(r"^OAM read (\d+) of ([0-9a-f]{4}) gave ([0-9a-fA-FxXzZ]{8}), "
                          r"expected ([0-9a-f]{8}) or ([0-9a-f]{8}) under mask ([0-9a-f]{8})$")

KIND_READ  = 2
ITEM_NAMES = {"commands": "commands", "final": "final reads", "oam": "OAM reads"}


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

def hex_lines(path):
    if not path.is_file():
        raise LookupError(f"{path} is missing")
    values = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            values.append(line)
    return values


class CaseSet:
    def __init__(self, folder):
        self.folder = Path(folder)
        self.cases  = {}

    def case(self, name):
        if name not in self.cases:
            folder = self.folder / name
            commands = [int(word, 16) for word in hex_lines(folder / "commands.hex")]
            oam = []
            for line in hex_lines(folder / "oam.hex"):
                oam.append({"kind": int(line[5], 16), "address": int(line[6:10], 16),
                            "expect": int(line[19:27], 16), "alternate": int(line[27:35], 16),
                            "mask": int(line[35:43], 16)})
            final = []
            for line in hex_lines(folder / "final.hex"):
                final.append({"address": int(line[0:4], 16), "expect": int(line[4:12], 16),
                              "mask": int(line[12:20], 16)})
            # What the bench drives and where it reads, which both revisions must share
            stimulus = (hex_lines(folder / "stream.hex"), hex_lines(folder / "setup.hex"),
                        [line[:19] + line[35:] for line in hex_lines(folder / "oam.hex")],
                        [line[:4] + line[12:] for line in hex_lines(folder / "final.hex")])
            self.cases[name] = {"commands": commands, "oam": oam, "final": final, "stimulus": stimulus}
        return self.cases[name]

    def ident(self):
        values = set()
        for folder in sorted(self.folder.iterdir()):
            if (folder / "final.hex").is_file():
                values |= {entry["expect"] for entry in self.case(folder.name)["final"]
                           if entry["address"] == IDENT_ADDRESS}
        if len(values) != 1:
            raise LookupError(f"{self.folder}: final reads give {len(values)} IDENT values, expected one")
        return values.pop()


def differing_fields(fields, old, new):
    names = []
    for name, low, width in fields:
        if (old >> low ^ new >> low) & ((1 << width) - 1):
            names.append(name)
    return names


def word_class(address, old, new):
    if address == IDENT_ADDRESS:
        return "IDENT"
    if STATE_BASE <= address <= STATE_END and address % 4 == 0:
        return "state " + "+".join(differing_fields(STATE_FIELDS[address // 4 % 2], old, new))
    return f"word {address:04x}"


# Items that a design of the metal revision must fail in the released bench. An OAM read fails only where
# neither value that the metal revision allows is one that the released revision allows.
def case_differences(released, metal):
    if released["stimulus"] != metal["stimulus"]:
        raise LookupError("the revisions' cases differ in stream, setup, accesses or final addresses")
    if len(released["commands"]) != len(metal["commands"]):
        raise LookupError(f"the revisions expect {len(released['commands'])} and {len(metal['commands'])} commands")
    differences = {"commands": set(), "final": set(), "oam": set()}
    for index, (old, new) in enumerate(zip(released["commands"], metal["commands"])):
        if old != new:
            differences["commands"].add(index)
    for index, (old, new) in enumerate(zip(released["final"], metal["final"])):
        if (old["expect"] ^ new["expect"]) & old["mask"]:
            differences["final"].add(index)
    for index, (old, new) in enumerate(zip(released["oam"], metal["oam"])):
        if old["kind"] == KIND_READ:
            allowed_old = {old["expect"] & old["mask"], old["alternate"] & old["mask"]}
            allowed_new = {new["expect"] & new["mask"], new["alternate"] & new["mask"]}
            if not allowed_old & allowed_new:
                differences["oam"].add(index)
    return differences


# ------------------------------------------------------------------------------
# Failing lines
# ------------------------------------------------------------------------------

def to_int(text):
    try:
        return int(text, 16)
    except ValueError:
        return None


def account(reason, case_name, released, metal, idents):
    """The class of a failing line and the case item it names, or ValueError with the reason it is not
    accounted for."""
    match = IDENT_READ.match(reason)
    if match:
        value = to_int(match[1])
        if match[2].lower() != f"{idents[0] >> 8:06x}":
            raise ValueError(f"the released bench expects IDENT {idents[0] >> 8:06x}, this bench {match[2]}")
        if value != idents[1]:
            raise ValueError(f"IDENT reads {match[1]}, the metal revision's IDENT is {idents[1]:08x}")
        return "IDENT", None

    match = COMMAND_READ.match(reason)
    if match:
        index, name, expected, seen = int(match[1]), match[2], int(match[3], 16), to_int(match[4])
        old, new = released.case(name), metal.case(name)
        if len(old["commands"]) != len(new["commands"]):
            raise ValueError(f"case {name} has {len(old['commands'])} released and {len(new['commands'])} metal "
                             "commands, so commands cannot be paired")
        if index >= len(old["commands"]) or old["commands"][index] != expected:
            raise ValueError(f"the released case {name} does not expect {expected:04x} as command {index}")
        if seen != new["commands"][index]:
            raise ValueError(f"the metal revision expects {new['commands'][index]:04x}")
        return "command " + "+".join(differing_fields(COMMAND_FIELDS, expected, seen)), ("commands", name, index)

    match = FINAL_READ.match(reason)
    if match:
        index, name = int(match[1]), match[2]
        address, seen, expected, mask = int(match[3], 16), to_int(match[4]), int(match[5], 16), int(match[6], 16)
        old, new = released.case(name)["final"], metal.case(name)["final"]
        if index >= len(old) or (old[index]["address"], old[index]["expect"], old[index]["mask"]) != \
                (address, expected, mask):
            raise ValueError(f"the released case {name} has no final read {index} of {address:04x} expecting "
                             f"{expected:08x}")
        if index >= len(new) or new[index]["address"] != address:
            raise ValueError(f"the metal case {name} reads another address in final line {index}")
        if seen is None or seen & mask != new[index]["expect"] & mask:
            raise ValueError(f"the metal revision expects {new[index]['expect']:08x}")
        return word_class(address, expected & mask, seen & mask), ("final", name, index)

    match = OAM_READ.match(reason)
    if match:
        if case_name is None:
            raise ValueError("OAM read before any case was loaded")
        index, address, seen = int(match[1]), int(match[2], 16), to_int(match[3])
        expected, alternate, mask = int(match[4], 16), int(match[5], 16), int(match[6], 16)
        old, new = released.case(case_name)["oam"], metal.case(case_name)["oam"]
        if index >= len(old) or (old[index]["kind"], old[index]["address"], old[index]["expect"],
                                 old[index]["alternate"], old[index]["mask"]) != \
                (KIND_READ, address, expected, alternate, mask):
            raise ValueError(f"the released case {case_name} has no OAM read {index} of {address:04x} expecting "
                             f"{expected:08x} or {alternate:08x}")
        if index >= len(new) or new[index]["address"] != address:
            raise ValueError(f"the metal case {case_name} reads another address in OAM line {index}")
        choices = {new[index]["expect"] & mask, new[index]["alternate"] & mask}
        if seen is None or seen & mask not in choices:
            raise ValueError(f"the metal revision expects {new[index]['expect']:08x} or {new[index]['alternate']:08x}")
        return word_class(address, expected & mask, seen & mask), ("oam", case_name, index)

    raise ValueError("no item of the cases")


# ------------------------------------------------------------------------------
# Logs
# ------------------------------------------------------------------------------

def read_log(path, released, metal, idents):
    run = {"path": path, "name": None, "failing": [], "misses": [], "classes": Counter(), "verdict": None,
           "count": None, "cases": [], "cut": set(), "items": set(), "last_edge": None}
    case_name = None
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        line = line.rstrip()
        match = RUN_LINE.match(line)
        if match:
            run["name"] = match[1]
            continue
        match = CASE_LINE.match(line)
        if match:
            case_name = match[1]
            if case_name not in run["cases"]:
                run["cases"].append(case_name)
            continue
        match = CUT_LINE.match(line)
        if match:
            run["cut"].add(match[1])
            continue
        if line == "BENCH PASS":
            run["verdict"] = "passed"
            continue
        match = STOPPED_LINE.match(line) or ENDED_LINE.match(line)
        if match:
            run["verdict"] = "stopped" if "stopped after" in line else "ended"
            run["count"] = int(match[2])
            continue
        match = FAIL_LINE.match(line)
        if match:
            run["failing"].append(line)
            run["last_edge"] = int(match[2])
            try:
                label, item = account(match[4], case_name, released, metal, idents)
                run["classes"][label] += 1
                if item:
                    run["items"].add(item)
            except (ValueError, LookupError) as error:
                run["misses"].append((number, line, str(error)))
            continue
        if line.startswith("BENCH FAIL") or TOOL_ERROR.search(line):
            run["failing"].append(line)
            run["misses"].append((number, line, "not a failing item of the bench"))
    return run


# Logs named on the command line, and the logs of runs in the folders named there
def log_files(inputs):
    files = []
    for name in inputs:
        path = Path(name)
        if path.is_dir():
            files += [(item, False) for item in sorted(path.glob("*.log")) if item.is_file()]
        elif path.is_file():
            files.append((path, True))
        else:
            sys.exit(f"bench_diff: FAIL, {path} does not exist")
    return files


def cut_off(bench):
    if not Path(bench).is_file():
        sys.exit(f"bench_diff: FAIL, no bench {bench}")
    text = Path(bench).read_text()
    limit = re.search(r"localparam\s+int\s+ERROR_LIMIT\s*=\s*(\d+)\s*;", text)
    rule  = re.search(r"error_count\+\+;.*?if \(error_count >= ERROR_LIMIT\).*?\$finish", text, re.DOTALL)
    if not limit or not rule:
        sys.exit(f"bench_diff: FAIL, no error cut-off found in {bench}")
    return int(limit[1])


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# Items of the run's cases that differ between the revisions, that the bench compared and that did not fail. The
# bench compares commands, OAM reads and final reads each in order, and the final reads only after every command
# and OAM read. A run stopped at the cut-off thus compared every item of its last case up to its last failing one of
# the same kind, and every command and OAM read once a final read failed.
def unseen(run, differences):
    missing = []
    for position, name in enumerate(run["cases"]):
        if name in run["cut"] or name not in differences:
            continue
        seen = {(kind, index) for kind, case, index in run["items"] if case == name}
        stopped_here = run["verdict"] == "stopped" and position == len(run["cases"]) - 1
        for kind in ("commands", "final", "oam"):
            required = differences[name][kind]
            if stopped_here:
                reached = max((index for seen_kind, index in seen if seen_kind == kind), default=-1)
                if kind != "final" and any(seen_kind == "final" for seen_kind, _ in seen):
                    reached = max(required, default=-1)
                required = {index for index in required if index <= reached}
            missing += [(name, kind, index) for index in sorted(required) if (kind, index) not in seen]
    return missing


def main():
    parser = argparse.ArgumentParser(description="Account for the released bench's failures on the metal revision")
    parser.add_argument("logs", nargs="+", help="run logs, or folders holding them")
    parser.add_argument("--released", default="tests/cases")
    parser.add_argument("--metal", default="build/metal/src/tests/cases")
    parser.add_argument("--bench", default="tb/ulsc_tb.sv", help="the released bench, for its error cut-off")
    parser.add_argument("--design", default="design.json", help="the released runs, from its bench plusargs")
    parser.add_argument("--only", help="comma-separated runs, where not every run was simulated")
    args = parser.parse_args()

    limit    = cut_off(args.bench)
    released = CaseSet(args.released)
    metal    = CaseSet(args.metal)
    try:
        idents = (released.ident(), metal.ident())
    except (LookupError, OSError) as error:
        sys.exit(f"bench_diff: FAIL, {error}")
    if idents[0] == idents[1]:
        sys.exit(f"bench_diff: FAIL, both case sets expect IDENT {idents[0]:08x}")

    plusargs = json.loads(Path(args.design).read_text())["bench"]["plusargs"]
    expected = [word.split("=", 1)[1] for word in plusargs if word.startswith("+test=")]
    left_out = []
    if args.only:
        chosen  = args.only.split(",")
        unknown = [name for name in chosen if name not in expected]
        if unknown:
            sys.exit(f"bench_diff: FAIL, {', '.join(unknown)} not among the runs of {args.design}")
        left_out = [name for name in expected if name not in chosen]
        expected = chosen

    runs   = {}
    errors = []
    for path, named in log_files(args.logs):
        run = read_log(path, released, metal, idents)
        started = re.match(r"^run\.test=(\S+)\.log$", path.name)
        if run["name"] is None and started:
            run["name"] = started[1]
        if run["name"] is None:
            if named:
                errors.append(f"FAIL {path}: not a log of the bench, no RUN line")
            continue
        if run["name"] in runs:
            errors.append(f"FAIL {run['name']}: two logs, {runs[run['name']]['path']} and {path}")
        runs[run["name"]] = run

    print(f"Released cases {args.released}, metal cases {args.metal}")
    print(f"IDENT {idents[0]:08x} released, {idents[1]:08x} metal")
    print(f"Cut-off: the bench stops at its {limit}th error (ERROR_LIMIT in {args.bench}). The failing line that "
          f"brings the count to {limit} is printed, then the run ends, so a stopped run compares nothing after it.")
    if left_out:
        print(f"Runs left out, not simulated: {', '.join(left_out)}")
    print()

    # Differing items of each case that a run loaded
    differences = {}
    print("Items whose expected values differ between the revisions")
    print(f"{'case':14} {'commands':>8} {'final reads':>11} {'OAM reads':>9}")
    for name in sorted({name for run in runs.values() for name in run["cases"]}):
        try:
            differences[name] = case_differences(released.case(name), metal.case(name))
        except (LookupError, OSError) as error:
            errors.append(f"FAIL case {name}: {error}")
            continue
        counts = differences[name]
        print(f"{name:14} {len(counts['commands']):8d} {len(counts['final']):11d} {len(counts['oam']):9d}")
    print()

    print("Runs of the released bench")
    print(f"{'run':14} {'verdict':17} {'failing':>7} {'accounted':>9} {'missed':>6} {'unseen':>6}  classes")
    total = Counter()
    for name in expected:
        run = runs.get(name)
        if run is None:
            errors.append(f"FAIL {name}: no log of this run")
            print(f"{name:14} {'no log':17}")
            continue
        failing = len(run["failing"])
        missed  = len(run["misses"])
        missing = unseen(run, differences) if run["verdict"] in ("stopped", "ended") else []
        verdict = {"passed": "passed", "stopped": f"stopped at {run['count']}",
                   "ended": f"ended, {run['count']} errors", None: "did not finish"}[run["verdict"]]
        classes = ", ".join(f"{label} {count}" for label, count in sorted(run["classes"].items()))
        print(f"{name:14} {verdict:17} {failing:7d} {failing - missed:9d} {missed:6d} {len(missing):6d}  {classes}")
        total.update(run["classes"])
        if run["verdict"] == "stopped":
            print(f"{'':14} cut off at edge {run['last_edge']}, so later items of {', '.join(run['cases'])} "
                  "were not compared")
        for case in sorted(run["cut"]):
            print(f"{'':14} case {case} was cut by a reset, so its differing items need not fail")

        if run["verdict"] is None:
            errors.append(f"FAIL {name}: the run did not finish ({run['path']})")
        if run["verdict"] == "passed" or not run["failing"]:
            errors.append(f"FAIL {name}: the released bench passed, so the design does not read as the metal "
                          "revision")
        if run["verdict"] in ("stopped", "ended") and run["count"] != failing:
            errors.append(f"FAIL {name}: the bench counted {run['count']} errors, the log holds {failing} failing "
                          "lines")
        if run["verdict"] == "stopped" and run["count"] != limit:
            errors.append(f"FAIL {name}: stopped after {run['count']} errors, the cut-off is {limit}")
        if run["verdict"] in ("stopped", "ended") and not run["classes"]["IDENT"]:
            errors.append(f"FAIL {name}: no IDENT failure, although every run reads IDENT after its power-on reset")
        for number, line, why in run["misses"]:
            errors.append(f"FAIL {name}: line {number}: {line}\n     not accounted for: {why}")
        groups = {}
        for case, kind, index in missing:
            groups.setdefault((case, kind), []).append(index)
        for (case, kind), indices in groups.items():
            shown = ", ".join(str(index) for index in indices[:12]) + (", ..." if len(indices) > 12 else "")
            errors.append(f"FAIL {name}: {len(indices)} {ITEM_NAMES[kind]} of case {case} differ between the "
                          f"revisions, were compared and did not fail (numbers {shown})")
    for name in sorted(set(runs) - set(expected)):
        errors.append(f"FAIL {name}: a log of a run that is not expected ({runs[name]['path']})")

    print()
    print("Accounted failing lines: " + (", ".join(f"{label} {count}" for label, count in sorted(total.items()))
                                         or "none"))
    for error in errors:
        print(error)
    if errors:
        print(f"bench_diff: FAIL, {len(errors)} problem{'s' if len(errors) > 1 else ''}")
        sys.exit(1)
    print(f"bench_diff: PASS, {len(expected)} runs failed on IDENT and on items where the revisions differ, and "
          "on no other line")


if __name__ == "__main__":
    main()
