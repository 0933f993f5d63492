#!/usr/bin/env python3
# ==============================================================================
# port_budget.py  Port budget tables from the port timing reports
# ==============================================================================
"""Usage: port_budget.py --slow CORNER --fast CORNER (--base DIR [--production DIR] | --compact DIR | --speed DIR | --lp DIR
                      | --u480 DIR) --out DIR [--check DIR]"""

import argparse
import re
import sys
import textwrap
from pathlib import Path

# Port groups of each edge, with the clock that times them
EDGES = {
    "west":  ("estimator", [("est_inputs", "in", "s_est_* inputs", "core_clk"),
                            ("est_ready", "out", "s_est_tready", "core_clk")]),
    "east":  ("burst builder", [("cmd_outputs", "out", "m_cmd_* outputs", "core_clk"),
                                ("cmd_ready", "in", "m_cmd_tready", "core_clk")]),
    "south": ("OAM master", [("axil_inputs", "in", "s_axil_* inputs", "axil_clk"),
                             ("axil_outputs", "out", "s_axil_* outputs", "axil_clk")]),
}
TITLES = {"west": "Estimate stream budgets, slack and clock arrival",
          "east": "Command stream budgets, slack and clock arrival",
          "south": "AXI4-Lite budgets, slack and clock arrival"}
NUMBER  = r"-?\d+\.\d+"
PENDING = "pending"
NOT_RUN = "production sign-off, not yet run"
WIDTH   = 118


# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

def read_report(path):
    if not path.exists():
        sys.exit(f"port_budget: {path} is missing")
    figures = {"reference": {}, "path": {}, "budget": {}, "clock": {}, "file": {}}
    patterns = [
        ("corner", rf"corner (\S+)$"),
        ("file", rf"file (def|sdc|spef) (\S+)$"),
        ("reference", rf"reference (\S+) ({NUMBER}) ({NUMBER}) (\S+)$"),
        ("path", rf"(setup|hold) (\S+) ({NUMBER}) ({NUMBER}) (\S+) (\S+)$"),
        ("budget", rf"budget (setup|hold) (\S+) ({NUMBER}) ({NUMBER}) ({NUMBER})$"),
        ("clock", rf"clock (\S+) (\d+) ({NUMBER}) ({NUMBER})$"),
    ]
    for number, line in enumerate(path.read_text().splitlines(), 1):
        for kind, pattern in patterns:
            found = re.match(pattern, line)
            if found:
                break
        else:
            sys.exit(f"port_budget: {path}:{number}: unparsed line: {line}")
        values = found.groups()
        if kind == "corner":
            figures["corner"] = values[0]
        elif kind == "file":
            figures["file"][values[0]] = values[1]
        elif kind == "reference":
            figures["reference"][values[0]] = float(values[1])
        elif kind == "path":
            figures["path"][values[1], values[0]] = (float(values[2]), float(values[3]), values[4], values[5])
        elif kind == "budget":
            figures["budget"][values[1], values[0]] = tuple(float(value) for value in values[2:])
        else:
            figures["clock"][values[0]] = (int(values[1]), float(values[2]), float(values[3]))
    return figures


def read_revision(folder, slow, fast):
    folder = Path(folder)
    runs = folder / "runs.txt"
    if not runs.exists():
        sys.exit(f"port_budget: {runs} is missing")
    revision = {"folder": folder, "runs": runs.read_text().strip(),
                "slow": read_report(folder / f"port_timing_{slow}.txt"),
                "fast": read_report(folder / f"port_timing_{fast}.txt")}
    for side, corner in (("slow", slow), ("fast", fast)):
        if revision[side].get("corner") != corner:
            sys.exit(f"port_budget: {folder} holds no report of {corner}")
    for _, groups in EDGES.values():
        for group, _, _, clock in groups:
            for side in ("slow", "fast"):
                report = revision[side]
                needed = [(group, "setup") in report["path"], (group, "hold") in report["path"],
                          (group, "setup") in report["budget"], (group, "hold") in report["budget"],
                          group in report["clock"], clock in report["reference"]]
                if not all(needed):
                    sys.exit(f"port_budget: the {side} report of {folder} lacks figures of {group}")
    return revision


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def paragraph(text):
    return textwrap.fill(text, WIDTH)


def signed(value):
    return f"{value:+.3f}"


def plain(value):
    return f"{value:.3f}"


def budget_rows(base, groups):
    rows = []
    for group, direction, label, _ in groups:
        # The timer shows an output's external delay with its sign turned
        sign = 1 if direction == "in" else -1
        period, external, margin = base["slow"]["budget"][group, "setup"]
        minimum = sign * base["fast"]["budget"][group, "hold"][1] + 0.0
        outside = sign * external
        uncertainty = abs(margin)
        rows.append((label, direction, plain(period), plain(outside), plain(uncertainty),
                     plain(period - outside - uncertainty), plain(minimum)))
    return rows


def slack_rows(revisions, groups):
    rows = []
    for name, revision in revisions:
        for group, _, label, _ in groups:
            if revision is None:
                rows.append((name, label, PENDING, PENDING, PENDING, NOT_RUN))
                continue
            setup = revision["slow"]["path"][group, "setup"][0]
            hold = revision["fast"]["path"][group, "hold"][0]
            hold_margin = revision["fast"]["budget"][group, "hold"][2]
            rows.append((name, label, signed(setup), signed(hold), plain(hold_margin), revision["runs"]))
    return rows


def clock_rows(revisions, groups, slow, fast):
    rows = []
    for name, revision in revisions:
        for group, _, label, clock in groups:
            for side, corner in (("slow", slow), ("fast", fast)):
                if revision is None:
                    rows.append((name, label, corner, PENDING, PENDING, PENDING, PENDING, NOT_RUN))
                    continue
                count, least, most = revision[side]["clock"][group]
                rows.append((name, label, corner, str(count), plain(least), plain(most),
                             plain(revision[side]["reference"][clock]), revision["runs"]))
    return rows


def output_rows(revisions, groups):
    rows = []
    for name, revision in revisions:
        for group, direction, label, clock in groups:
            if direction != "out":
                continue
            if revision is None:
                rows.append((name, label, PENDING, PENDING, NOT_RUN))
                continue
            earliest = revision["fast"]["path"][group, "hold"][1] - revision["fast"]["reference"][clock]
            latest = revision["slow"]["path"][group, "setup"][1] - revision["slow"]["reference"][clock]
            rows.append((name, label, plain(earliest), plain(latest), revision["runs"]))
    return rows


def render(edge, revisions, source, slow, fast, prefix="", owner="base"):
    neighbour, groups = EDGES[edge]
    base = revisions[0][1]
    clock = groups[0][3]
    title = TITLES[edge] if owner == "base" else f"{TITLES[edge]}, {owner} revision"
    banner = "=" * 76
    text = [f".. Generated by scripts/port_budget.py from {source}; do not edit",
            f".. {banner}",
            f".. port_budget_{prefix}{edge}.rst  {title}",
            f".. {banner}",
            ""]

    text += [paragraph(f"The table gives the split of each {clock} period between the {neighbour} and the block, "
                       f"as the constraints of the {owner} revision set it and as the timer read them "
                       f"({base['runs']}). "
                       f"The block's share is the period less the {neighbour}'s share and the setup uncertainty. "
                       f"The min delay is the earliest change after the clock edge that each side allows for the "
                       f"other."), ""]
    text += table(("Ports", "Dir", "Period (ns)", "Neighbour (ns)", "Uncertainty (ns)", "Block (ns)",
                   "Min delay (ns)"), budget_rows(base, groups))

    text += [paragraph(f"The table gives the slack that the block keeps on each port group, setup at {slow} and "
                       f"hold at {fast}, with the hold uncertainty of each revision's constraints and the runs "
                       f"that the figures come from."), ""]
    text += table(("Revision", "Ports", "Setup (ns)", "Hold (ns)", "Hold uncertainty (ns)", "Runs"),
                  slack_rows(revisions, groups))

    text += [paragraph(f"The table gives the {clock} arrival at the block's port registers, least and most over "
                       f"the registers of each group and midway between early and late arrival, beside the "
                       f"reference arrival that the budgets count from."), ""]
    text += table(("Revision", "Ports", "Corner", "Registers", "Least (ns)", "Most (ns)", "Reference (ns)", "Runs"),
                  clock_rows(revisions, groups, slow, fast))

    text += [paragraph(f"The table gives the block's clock-to-output time at its output ports, counted from the "
                       f"reference arrival. The earliest change is taken at {fast} and the latest settling at "
                       f"{slow}."), ""]
    text += table(("Revision", "Ports", "Earliest (ns)", "Latest (ns)", "Runs"), output_rows(revisions, groups))
    return "\n".join(text).rstrip() + "\n"


def check_tables(paths, folder):
    """Number of generated tables that differ from the committed ones in folder, each reported."""
    failures = 0
    for path in paths:
        committed = folder / path.name
        if not committed.exists():
            print(f"FAIL {path.name}: {committed} is missing")
            failures += 1
            continue
        old, new = committed.read_text().splitlines(), path.read_text().splitlines()
        if old == new:
            print(f"PASS {path.name}: equals a fresh generation")
            continue
        failures += 1
        number = next((number for number, (before, after) in enumerate(zip(old, new), 1) if before != after),
                      min(len(old), len(new)) + 1)
        before = old[number - 1] if number <= len(old) else ""
        after = new[number - 1] if number <= len(new) else ""
        print(f"FAIL {path.name}: line {number} differs\n  committed: {before}\n  generated: {after}")
    print(f"port_budget: {failures} of {len(paths)} tables differ from {folder}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    sources = parser.add_mutually_exclusive_group(required=True)
    sources.add_argument("--base", help="folder of the base revision's reports")
    sources.add_argument("--compact", help="folder of the compact revision's reports, for tables of its own")
    sources.add_argument("--speed", help="folder of the speed grade's reports, for tables of its own")
    sources.add_argument("--lp", help="folder of the low-power revision's reports, for tables of its own")
    sources.add_argument("--u480", help="folder of the 480-user derivative's reports, for tables of its own")
    parser.add_argument("--production", help="folder of the production revision's reports")
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", help="folder of committed tables that must equal this generation")
    args = parser.parse_args()
    out = Path(args.out)

    # The compact, the speed grade, the low-power revision and the 480-user derivative have their own clock trees, so
    # their rows stand apart from the released ones
    own = [(folder, prefix, name) for folder, prefix, name in ((args.compact, "compact_", "compact"),
                                                               (args.speed, "150_", "150 MHz"),
                                                               (args.lp, "lp_", "low-power"),
                                                               (args.u480, "480_", "480-user"))
           if folder]
    if own:
        if args.production:
            parser.error("--production goes with --base")
        folder, prefix, name = own[0]
        revision = read_revision(folder, args.slow, args.fast)
        source = f"{folder} ({revision['runs']})"
        out.mkdir(parents=True, exist_ok=True)
        paths = []
        for edge in EDGES:
            path = out / f"port_budget_{prefix}{edge}.rst"
            path.write_text(render(edge, [(name, revision)], source, args.slow, args.fast, prefix, name))
            print(f"port_budget: {path}")
            paths.append(path)
        if args.check:
            sys.exit(1 if check_tables(paths, Path(args.check)) else 0)
        return
    if args.check:
        parser.error("--check goes with a revision that has tables of its own")

    base = read_revision(args.base, args.slow, args.fast)
    production = read_revision(args.production, args.slow, args.fast) if args.production else None
    revisions = [("base", base), ("production", production)]
    source = f"{args.base} ({base['runs']})"
    if production:
        source += f" and {args.production} ({production['runs']})"
    else:
        source += ", production pending"

    for edge in EDGES:
        path = out / f"port_budget_{edge}.rst"
        path.write_text(render(edge, revisions, source, args.slow, args.fast))
        print(f"port_budget: {path}")
    if not production:
        print("port_budget: no production reports given, its rows say pending")


if __name__ == "__main__":
    main()
