#!/usr/bin/env python3
# ==============================================================================
# path_classes.py  Setup endpoints sorted by path class, with count and worst slack per class
# ==============================================================================
"""Usage: path_classes.py LIST [--title TEXT] [--rst FILE] [--gates GATES]

LIST is the output of scripts/path_classes.tcl: one line per endpoint, 'slack startpoint endpoint group', slack in ns.
Each endpoint is put into the first class whose rule matches its startpoint or endpoint. An endpoint that no rule
takes, or a line that does not parse, fails the script. The table gives, per class, the endpoints that fail
(slack below 0), the endpoints listed, and the worst slack.

GATES is the gate list of scripts/path_classes.tcl: one line per clock gate, 'gate slack clock registers mean'.
A second table gives every gate's enable slack and its lead, the mean clock of its registers less the gate's own
clock, tightest first. A list without gates, or a line that does not parse, fails the script.
"""

import argparse
import re
import sys

# Class name, then a test on (startpoint, endpoint, group), first match wins
CLASSES = [
    ("reset and scan-enable trees", lambda s, e, g: g == "asynchronous" or e.endswith("/RESET_B")
        or re.match(r"(scan_en|test_mode|core_rst_n|axil_rst_n)$", s) is not None
        or "_reset_sync." in e),
    ("clock-gate enables", lambda s, e, g: re.search(r"(u_gate_|clock_gate)[^/]*.*/GATE$|/GATE$", e) is not None),
    ("SRAM read", lambda s, e, g: "u_macro/" in s),
    ("SRAM setup", lambda s, e, g: "u_macro/" in e),
    ("AXI4-Lite and OAM", lambda s, e, g: re.match(r"(u_axil\.|u_oam\.|s_axil_)", e) is not None
        or "oam" in e.split("/")[0].lower() or g in ("axil_clk", "path delay", "path_delay")),
    ("command FIFO and ports", lambda s, e, g: re.match(r"(u_cmd_tx\.|m_cmd_|s_est_|u_est_rx\.|scan_out)", e)
        is not None or re.match(r"(m_cmd_|s_est_)", s) is not None),
    ("squarers and power sum", lambda s, e, g: e.startswith("u_combiner.")),
    ("broadcast and lane update", lambda s, e, g: re.search(
        r"(broadcast_|window_value|update_value|\.align|dither|channel_register|old_pending|update_pending|"
        r"window_pending|write_pending|read_pending|user_address)", e) is not None),
    ("peak compare tree", lambda s, e, g: re.search(r"(partial_max|partial_sum|partial_field|partial_valid|"
        r"u_peak\.peak|u_peak\.level)", e) is not None),
    ("noise floor and threshold", lambda s, e, g: re.search(r"u_peak\.", e) is not None),
    ("above-threshold and earliest lane", lambda s, e, g: re.search(
        r"(above_value|above_valid|u_first_path\.(first_lane|found|no_path|first_valid))", e) is not None),
    ("interpolation and SIR products", lambda s, e, g: re.search(
        r"(neighbour|u_first_path\.|u_loop\.(floor_|target_|below_))", e) is not None),
    ("loop decision and state write", lambda s, e, g: e.startswith("u_loop.")),
]


def gate_table(path):
    """Every clock gate's enable slack and lead, tightest enable first."""
    gates = []
    header = ""
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#"):
                header = header or line[1:].split(";")[0].strip()
                continue
            fields = line.split()
            if not fields:
                continue
            try:
                name, slack, clock, registers, mean = fields[0], float(fields[1]), float(fields[2]), int(fields[3]), \
                    float(fields[4])
            except (ValueError, IndexError):
                sys.exit(f"path_classes: unparsed gate line {number}: {line.rstrip()}")
            if len(fields) != 5:
                sys.exit(f"path_classes: unparsed gate line {number}: {line.rstrip()}")
            gates.append((slack, name, clock, registers, mean - clock))
    if not gates:
        sys.exit(f"path_classes: {path} lists no clock gate")
    gates.sort()
    width = max(len(name) for _, name, _, _, _ in gates)
    rule = "=" * width + " ========== ========== ========= ========="
    table = [f"Clock-gate enables from: {header}", "", rule,
             f"{'Gate':<{width}} Slack (ns) Clock (ns) Registers Lead (ns)", rule]
    for slack, name, clock, registers, lead in gates:
        table.append(f"{name:<{width}} {slack:<+10.3f} {clock:<10.3f} {registers:<9d} {lead:<+9.3f}")
    table.append(rule)
    table.append(f"{len(gates)} gates, worst enable slack {gates[0][0]:+.3f} ns, largest lead "
                 f"{max(lead for *_, lead in gates):+.3f} ns")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("list")
    parser.add_argument("--title", default="")
    parser.add_argument("--rst", default="")
    parser.add_argument("--gates", default="")
    args = parser.parse_args()

    rows = {name: [0, 0, None] for name, _ in CLASSES}
    header = ""
    unclassified = []
    total_fail = 0
    with open(args.list) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#"):
                header = header or line[1:].split(";")[0].strip()
                continue
            fields = line.split()
            if not fields:
                continue
            try:
                slack = float(fields[0])
                start, end, group = fields[1], fields[2], fields[3]
            except (ValueError, IndexError):
                sys.exit(f"path_classes: unparsed line {number}: {line.rstrip()}")
            for name, rule in CLASSES:
                if rule(start, end, group):
                    row = rows[name]
                    row[1] += 1
                    if slack < 0:
                        row[0] += 1
                        total_fail += 1
                    row[2] = slack if row[2] is None else min(row[2], slack)
                    break
            else:
                unclassified.append(line.strip())
    if not header:
        sys.exit("path_classes: the list has no header line")
    if unclassified:
        sys.exit("path_classes: no class takes these endpoints:\n  " + "\n  ".join(unclassified[:20]))

    width = max(len(name) for name, _ in CLASSES)
    table = ["=" * width + " ========= ======== ===========",
             f"{'Path class':<{width}} Failing   Listed   Worst (ns)",
             "=" * width + " ========= ======== ==========="]
    for name, _ in CLASSES:
        failing, listed, worst = rows[name]
        table.append(f"{name:<{width}} {failing:<9} {listed:<8} {'-' if worst is None else f'{worst:+.3f}'}")
    table.append(f"{'all':<{width}} {total_fail:<9} {sum(r[1] for r in rows.values()):<8} "
                 f"{min((r[2] for r in rows.values() if r[2] is not None), default=0):+.3f}")
    table.append(table[0])
    if args.gates:
        table += ["", ""] + gate_table(args.gates)
    text = "\n".join(([args.title, ""] if args.title else []) + [f"From: {header}", ""] + table)
    print(text)
    if args.rst:
        with open(args.rst, "w") as out:
            out.write(text + "\n")


if __name__ == "__main__":
    main()
